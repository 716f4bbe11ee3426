# ============================================================
# Makefile
# Implementation, checks and sign-off of the ofe block
# ============================================================
# The tools behind each step are named in tools/flow.mk.

include tools/flow.mk

BUILD     ?= build/flow
KIT_DIR   := build/kit/asap7
SYNTH_DIR := $(BUILD)/synth
SYNTH_VT  := RVT LVT SLVT
LANES     ?=
BENCH_CHECKS := lock,design,bench,coverage,mutants

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
LIBERTY_LIST = $(foreach vt,$(SYNTH_VT),$(foreach part,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,'$(realpath $(KIT_DIR))/lib/NLDM/asap7sc7p5t_$(part)',)) '$(realpath $(KIT_DIR))/lib/NLDM/fakeram_256x128.lib', '$(realpath $(KIT_DIR))/lib/NLDM/fakeram_256x64.lib'

LAYOUT_LEFS = $(realpath $(KIT_DIR))/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,R L SL,$(realpath $(KIT_DIR))/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(realpath $(KIT_DIR))/lef/fakeram_256x128.lef $(realpath $(KIT_DIR))/lef/fakeram_256x64.lef

STAGE_INPUTS := flow/setup.tcl constraints/func.sdc constraints/scan.sdc $(KIT_DIR)/.ready

# Each stage depends only on the sections of flow/settings.tcl that it reads,
# so that a changed setting restarts the flow at the first stage that uses it.
SECTIONS_floorplan := Setup|Floorplan|Scan
SECTIONS_grid      := Setup|Floorplan|Power grid
SECTIONS_scan      := Setup|Scan
SECTIONS_place     := Setup|Scan|Placement|Routing
SECTIONS_cts       := Setup|Clock tree
SECTIONS_route     := Setup|Clock tree|Routing
SECTIONS_final     := Setup|Finish

$(BUILD)/settings_%.tcl: flow/settings.tcl FORCE
	@mkdir -p $(BUILD)
	@awk -v want='^($(SECTIONS_$*))$$' '/^# [A-Z][a-z]+( [a-z]+)?$$/ { section = substr($$0, 3) } section ~ want' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# A stage that fails after writing its output must not leave it for the next run.
.DELETE_ON_ERROR:

.PHONY: all kit synth floorplan grid scan place cts route eco final \
        prove early check-floorplan check-vt check-final check-fourstate-rtl check-scan check-project picture views bench ci signoff clean

all: final views

# ------------------------------------------------------------
# Kit
# ------------------------------------------------------------

kit: $(KIT_DIR)/.ready

$(KIT_DIR)/.ready: scripts/setup_kit.sh
	scripts/setup_kit.sh $(KIT_DIR)
	touch $@

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(SYNTH_DIR)/files.txt: design.json
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(BUILD)/1_synth.v: $(SYNTH_DIR)/files.txt $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(KIT_DIR)/.ready
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/files.txt,$(LANES))
	cp $(SYNTH_DIR)/ofe.v $@
	scripts/count_cells.tcl $@ > $(BUILD)/1_synth.cells

# ------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------

floorplan: $(BUILD)/2_1_floorplan.odb
grid:      $(BUILD)/2_2_grid.odb
scan:      $(BUILD)/2_3_scan.odb
place:     $(BUILD)/3_place.def
cts:       $(BUILD)/4_cts.def
route:     $(BUILD)/5_route.def
eco:       $(BUILD)/5_1_eco.def
final:     $(BUILD)/6_final.gds

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(BUILD)/settings_floorplan.tcl $(STAGE_INPUTS)
	$(call layout,flow/floorplan.tcl,FLOW_NETLIST=$<,$@,$(BUILD)/2_1_floorplan.log)

$(BUILD)/2_2_grid.odb: $(BUILD)/2_1_floorplan.odb flow/power_grid.tcl $(BUILD)/settings_grid.tcl $(STAGE_INPUTS)
	$(call layout,flow/power_grid.tcl,FLOW_INPUT=$<,$@,$(BUILD)/2_2_grid.log)

$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_grid.odb flow/scan_insert.tcl $(BUILD)/settings_scan.tcl $(STAGE_INPUTS)
	$(call layout,flow/scan_insert.tcl,FLOW_INPUT=$<,$@,$(BUILD)/2_3_scan.log)

$(BUILD)/3_place.def: $(BUILD)/2_3_scan.odb flow/place.tcl flow/scan_stitch.tcl $(BUILD)/settings_place.tcl $(STAGE_INPUTS)
	$(call layout,flow/place.tcl,FLOW_INPUT=$<,$(BUILD)/3_place.odb,$(BUILD)/3_place.log)

$(BUILD)/4_cts.def: $(BUILD)/3_place.def flow/clock_tree.tcl $(BUILD)/settings_cts.tcl $(STAGE_INPUTS)
	$(call layout,flow/clock_tree.tcl,FLOW_INPUT=$(BUILD)/3_place.odb,$(BUILD)/4_cts.odb,$(BUILD)/4_cts.log)

$(BUILD)/5_route.def: $(BUILD)/4_cts.def flow/route.tcl $(BUILD)/settings_route.tcl $(STAGE_INPUTS)
	$(call layout,flow/route.tcl,FLOW_INPUT=$(BUILD)/4_cts.odb,$(BUILD)/5_route.odb,$(BUILD)/5_route.log)

SECTIONS_eco := Setup|Routing|Timing repair

$(BUILD)/5_1_eco.def: $(BUILD)/5_route.def flow/eco.tcl $(BUILD)/settings_eco.tcl $(STAGE_INPUTS)
	$(call layout,flow/eco.tcl,FLOW_INPUT=$(BUILD)/5_route.odb,$(BUILD)/5_1_eco.odb,$(BUILD)/5_1_eco.log)

$(BUILD)/6_final.def: $(BUILD)/5_1_eco.def flow/finish.tcl $(BUILD)/settings_final.tcl $(STAGE_INPUTS)
	$(call layout,flow/finish.tcl,FLOW_INPUT=$(BUILD)/5_1_eco.odb,$(BUILD)/6_final.odb,$(BUILD)/6_final.log)

# The layer map's LEF list is made absolute, so that the stream keeps its vias.
$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(BUILD)/ofe.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=ofe -rd in_def=$< \
	    -rd in_files="$(foreach flavour,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/ofe.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_final.gds.log 2>&1 \
	    || { tail -20 $(BUILD)/6_final.gds.log; exit 1; }

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Placed netlist against the RTL
prove: $(BUILD)/3_place.def
	$(call prove,$(realpath $(BUILD))/proof,$(BUILD)/3_place.v,$(SYNTH_DIR)/files.txt)

# Constraints and taps of the placed design
early: $(BUILD)/3_place.def
	signoff run signoff/ofe.toml --early $(BUILD)/3_place.def

# Floorplan and scan targets of the placed design. The check must also fail
# on a copy whose first right-hand lane macro is mirrored.
check-floorplan: $(BUILD)/3_place.def
	KIT_DIR=$(KIT_DIR) CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan.log 2>&1 || { grep -E 'FAIL|Error' $(BUILD)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|passed' $(BUILD)/check_floorplan.log
	sed -e '0,/u_right[.]u_macro fakeram_256x128 + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//u_right.u_macro fakeram_256x128 + FIXED ( \1 \2 ) FN ;/' \
	    $< > $(BUILD)/check_floorplan_fault.def
	! KIT_DIR=$(KIT_DIR) CHECK_DEF=$(BUILD)/check_floorplan_fault.def openroad -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check_floorplan_fault.log 2>&1
	grep -q '^FAIL  sram/orientation' $(BUILD)/check_floorplan_fault.log
	echo "check_floorplan: a mirrored lane macro fails as it should"

# SLVT share of the placed netlist; a limit of 1% must fail
check-vt: $(BUILD)/3_place.def
	scripts/count_vt.tcl $(BUILD)/3_place.v
	! scripts/count_vt.tcl $(BUILD)/3_place.v 1 > /dev/null

# The same targets on the routed design
check-final: $(BUILD)/6_final.gds
	KIT_DIR=$(KIT_DIR) CHECK_DEF=$(BUILD)/6_final.def openroad -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check_final.log 2>&1 || { grep -E 'FAIL|Error' $(BUILD)/check_final.log; exit 1; }
	grep -E '^(PASS|FAIL)|passed' $(BUILD)/check_final.log
	scripts/count_vt.tcl $(BUILD)/6_final.v

# The project's own checks: power-up with unknown state, scan shift through
# every chain, SLVT share and idle power. The idle power simulation takes
# about 40 minutes, so CI runs only the first two, on the RTL and the placed
# netlist.
CHECK_DIR := build/checks

check-fourstate-rtl:
	tools/checks/fourstate.sh rtl $(CHECK_DIR)/fourstate_rtl

check-scan: $(BUILD)/3_place.def
	SCAN_RECORD=$(BUILD)/3_place.log tools/checks/scan_shift.sh $(BUILD)/3_place.v $(CHECK_DIR)/scan_placed

check-project: $(BUILD)/6_final.gds check-fourstate-rtl
	tools/checks/fourstate.sh $(BUILD)/6_final.v $(CHECK_DIR)/fourstate_final
	SCAN_RECORD=$(BUILD)/3_place.log tools/checks/scan_shift.sh $(BUILD)/6_final.v $(CHECK_DIR)/scan_final
	checks/slvt_share.tcl $(BUILD)/6_final.def
	tools/checks/idle_power.sh $(BUILD)/6_final.def $(CHECK_DIR)/power

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

VIEW_DIR := $(BUILD)/views

views: $(VIEW_DIR)/ofe_SS.lib $(VIEW_DIR)/ofe_TT.lib $(VIEW_DIR)/ofe_FF.lib
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v constraints/func.sdc constraints/scan.sdc $(VIEW_DIR)/

$(VIEW_DIR)/func_views.sdc: constraints/func.sdc
	mkdir -p $(VIEW_DIR)
	sed -e '/^set_driving_cell/d' $< > $@

$(VIEW_DIR)/ofe_%.lib: $(BUILD)/6_final.gds $(VIEW_DIR)/func_views.sdc flow/views.tcl
	$(call layout,flow/views.tcl,FLOW_INPUT=$(BUILD)/6_final.odb VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/func_views.sdc,$@,$(VIEW_DIR)/ofe_$*.log)

# ------------------------------------------------------------
# Checks of the routed design
# ------------------------------------------------------------

# Floorplan picture of the routed layout
picture: $(BUILD)/6_final.gds
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/ofe_layout.png \
	    $(or $(PYTHON_EXE),python3) scripts/layout_picture.py > $(BUILD)/picture.log 2>&1

bench:
	signoff run signoff/ofe.toml --only $(BENCH_CHECKS)

ci: bench place prove early check-floorplan check-vt check-fourstate-rtl check-scan

signoff: final check-final check-project
	signoff run signoff/ofe.toml

clean:
	rm -rf $(BUILD)
