# ============================================================
# Makefile
# Implementation, checks and sign-off of the ofe block
# ============================================================
# The tools behind each step are named in tools/flow.mk.

include tools/flow.mk

# A configuration is a design description, a sign-off configuration, a build
# folder and a views' folder: ofe is the three-lane block, ofe4 the four-lane
# derivative. The lane count comes only from the design description.
CONFIG    ?= ofe
DESIGN    := $(if $(filter ofe,$(CONFIG)),design.json,design_$(CONFIG).json)
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
LANES     := $(shell scripts/design_info.py $(DESIGN) lanes)
ifeq ($(LANES),)
$(error $(DESIGN) gives no lane count)
endif

BUILD     ?= build/$(CONFIG)
KIT_DIR   := build/kit/asap7
SYNTH_DIR := $(BUILD)/synth
SYNTH_VT  := RVT LVT SLVT
BENCH_CHECKS := lock,design,bench,coverage,mutants

RTL_FILES := $(shell scripts/design_info.py $(DESIGN) files)
LIBERTY_LIST = $(foreach vt,$(SYNTH_VT),$(foreach part,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,'$(realpath $(KIT_DIR))/lib/NLDM/asap7sc7p5t_$(part)',)) '$(realpath $(KIT_DIR))/lib/NLDM/fakeram_256x128.lib', '$(realpath $(KIT_DIR))/lib/NLDM/fakeram_256x64.lib'

LAYOUT_LEFS = $(realpath $(KIT_DIR))/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,R L SL,$(realpath $(KIT_DIR))/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(realpath $(KIT_DIR))/lef/fakeram_256x128.lef $(realpath $(KIT_DIR))/lef/fakeram_256x64.lef

STAGE_INPUTS := flow/setup.tcl flow/spare_record.tcl constraints/func.sdc constraints/scan.sdc $(KIT_DIR)/.ready

# Each stage depends only on the sections of flow/settings.tcl that it reads,
# so that a changed setting restarts the flow at the first stage that uses it.
SECTIONS_floorplan := Setup|Floorplan|Scan
SECTIONS_grid      := Setup|Floorplan|Power grid
SECTIONS_scan      := Setup|Scan
SECTIONS_place     := Setup|Scan|Placement|Spare cells|Routing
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

.PHONY: all kit synth unit-area floorplan grid scan place cts route eco final \
        prove early check-floorplan check-vt check-final check-fourstate-rtl check-scan check-project picture views bench ci signoff signoff-run clean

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

# The file list and the defines are the design description's; the netlist
# depends on both, so one configuration never takes the other's. They are
# replaced only when they change, so that a new bench run in the design
# description does not start the layout again.
$(SYNTH_DIR)/files.txt $(SYNTH_DIR)/defines.txt &: $(DESIGN) scripts/design_info.py
	mkdir -p $(SYNTH_DIR)
	scripts/design_info.py $(DESIGN) files > $(SYNTH_DIR)/files.txt.new
	scripts/design_info.py $(DESIGN) defines > $(SYNTH_DIR)/defines.txt.new
	for list in files defines; do \
	    if cmp -s $(SYNTH_DIR)/$$list.txt.new $(SYNTH_DIR)/$$list.txt; then rm $(SYNTH_DIR)/$$list.txt.new; \
	    else mv $(SYNTH_DIR)/$$list.txt.new $(SYNTH_DIR)/$$list.txt; fi; \
	done

$(BUILD)/1_synth.v: $(SYNTH_DIR)/files.txt $(SYNTH_DIR)/defines.txt $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(KIT_DIR)/.ready
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/files.txt,$(SYNTH_DIR)/defines.txt)
	cp $(SYNTH_DIR)/ofe.v $@
	scripts/count_cells.tcl $@ > $(BUILD)/1_synth.cells

# ------------------------------------------------------------
# Area by unit
# ------------------------------------------------------------

# A counting run keeps the modules of the unit list apart, whose lane rows
# stand for every lane of the configuration. The table must also fail on a
# copy of the netlist without the background detector, on one with a line
# that it cannot parse, and when it is told of one lane more than the netlist
# holds.
UNIT_AREA_DIR ?= $(BUILD)/unit_area
UNIT_LIST     ?= scripts/unit_area.units
UNIT_MODULES   = $(shell awk '!/^\#/ && NF { print $$2 }' $(UNIT_LIST) | sort -u)
UNIT_AREA      = KIT_DIR=$(KIT_DIR) python3 scripts/unit_area.py

unit-area: $(UNIT_AREA_DIR)/unit_area.txt

$(UNIT_AREA_DIR)/ofe.v: $(DESIGN) scripts/design_info.py $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(UNIT_LIST) $(KIT_DIR)/.ready
	mkdir -p $(UNIT_AREA_DIR)
	scripts/design_info.py $(DESIGN) files > $(UNIT_AREA_DIR)/files.txt
	scripts/design_info.py $(DESIGN) defines > $(UNIT_AREA_DIR)/defines.txt
	$(call synthesize_units,$(UNIT_AREA_DIR),$(UNIT_AREA_DIR)/files.txt,$(UNIT_AREA_DIR)/defines.txt,$(UNIT_MODULES))

$(UNIT_AREA_DIR)/unit_area.txt: $(UNIT_AREA_DIR)/ofe.v scripts/unit_area.py $(UNIT_LIST)
	awk '/^ +[A-Za-z][A-Za-z0-9_]* +\\u_background[.]/ { skip = 1 } !skip { print } skip && /^ *\);$$/ { skip = 0 }' \
	    $< > $(UNIT_AREA_DIR)/missing_unit.v
	! UNIT_LANES=$(LANES) $(UNIT_AREA) $(UNIT_AREA_DIR)/missing_unit.v $(UNIT_LIST) > $(UNIT_AREA_DIR)/missing_unit.log 2>&1
	grep -q 'missing from the netlist: u_background$$' $(UNIT_AREA_DIR)/missing_unit.log
	sed -e '0,/^  wire /s//  tri /' $< > $(UNIT_AREA_DIR)/unparsed_line.v
	! UNIT_LANES=$(LANES) $(UNIT_AREA) $(UNIT_AREA_DIR)/unparsed_line.v $(UNIT_LIST) > $(UNIT_AREA_DIR)/unparsed_line.log 2>&1
	grep -q 'cannot parse .tri ' $(UNIT_AREA_DIR)/unparsed_line.log
	! UNIT_LANES=$(shell expr $(LANES) + 1) $(UNIT_AREA) $< $(UNIT_LIST) > $(UNIT_AREA_DIR)/extra_lane.log 2>&1
	grep -q 'missing from the netlist: g_lane\[$(LANES)\][.]u_lane, ' $(UNIT_AREA_DIR)/extra_lane.log
	@echo "unit_area: a netlist without the background detector, with an unknown line, or with one lane fewer than the list, fails as it should"
	UNIT_LANES=$(LANES) $(UNIT_AREA) $< $(UNIT_LIST) $(UNIT_AREA_DIR)/unit_area.csv $(UNIT_AREA_DIR)/unit_registers.txt > $@.new
	mv $@.new $@
	cat $@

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

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/clock_site_blockage.tcl $(BUILD)/settings_floorplan.tcl $(STAGE_INPUTS)
	$(call layout,flow/floorplan.tcl,FLOW_NETLIST=$<,$@,$(BUILD)/2_1_floorplan.log)

$(BUILD)/2_2_grid.odb: $(BUILD)/2_1_floorplan.odb flow/power_grid.tcl $(BUILD)/settings_grid.tcl $(STAGE_INPUTS)
	$(call layout,flow/power_grid.tcl,FLOW_INPUT=$<,$@,$(BUILD)/2_2_grid.log)

$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_grid.odb flow/scan_insert.tcl $(BUILD)/settings_scan.tcl $(STAGE_INPUTS)
	$(call layout,flow/scan_insert.tcl,FLOW_INPUT=$<,$@,$(BUILD)/2_3_scan.log)

$(BUILD)/3_place.def: $(BUILD)/2_3_scan.odb flow/place.tcl flow/regions.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_record.tcl $(BUILD)/settings_place.tcl $(STAGE_INPUTS)
	$(call layout,flow/place.tcl,FLOW_INPUT=$<,$(BUILD)/3_place.odb,$(BUILD)/3_place.log)

$(BUILD)/4_cts.def: $(BUILD)/3_place.def flow/clock_tree.tcl flow/macro_clock_sites.tcl flow/clock_site_blockage.tcl \
        flow/scan_restitch.tcl flow/scan_record.tcl tools/views_timer.tcl $(BUILD)/settings_cts.tcl $(STAGE_INPUTS)
	$(call layout,flow/clock_tree.tcl,FLOW_INPUT=$(BUILD)/3_place.odb,$(BUILD)/4_cts.odb,$(BUILD)/4_cts.log)

$(BUILD)/5_route.def: $(BUILD)/4_cts.def flow/route.tcl tools/views_timer.tcl $(BUILD)/settings_route.tcl $(STAGE_INPUTS)
	$(call layout,flow/route.tcl,FLOW_INPUT=$(BUILD)/4_cts.odb,$(BUILD)/5_route.odb,$(BUILD)/5_route.log)

SECTIONS_eco := Setup|Routing|Timing repair

$(BUILD)/5_1_eco.def: $(BUILD)/5_route.def flow/eco.tcl flow/extract.tcl tools/views_timer.tcl $(BUILD)/settings_eco.tcl $(STAGE_INPUTS)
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
	$(call prove,$(realpath $(BUILD))/proof,$(BUILD)/3_place.v,$(SYNTH_DIR)/files.txt,$(SYNTH_DIR)/defines.txt,$(realpath $(SYNTH_DIR))/stages)

# A netlist of one lane fewer, synthesized from the same files, must fail the
# configuration's proof.
LANE_FAULT_DIR := $(BUILD)/lane_fault

$(LANE_FAULT_DIR)/1_synth.v: $(SYNTH_DIR)/files.txt $(SYNTH_DIR)/defines.txt $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(KIT_DIR)/.ready
	mkdir -p $(LANE_FAULT_DIR)
	sed -e 's/^OFE_LANES=.*/OFE_LANES=$(shell expr $(LANES) - 1)/' $(SYNTH_DIR)/defines.txt > $(LANE_FAULT_DIR)/defines.txt
	! cmp -s $(SYNTH_DIR)/defines.txt $(LANE_FAULT_DIR)/defines.txt
	$(call synthesize,$(LANE_FAULT_DIR),$(SYNTH_DIR)/files.txt,$(LANE_FAULT_DIR)/defines.txt)
	cp $(LANE_FAULT_DIR)/ofe.v $@

prove-lane-fault: $(LANE_FAULT_DIR)/1_synth.v
	$(call prove,$(realpath $(LANE_FAULT_DIR))/proof,$<,$(SYNTH_DIR)/files.txt,$(SYNTH_DIR)/defines.txt,$(realpath $(LANE_FAULT_DIR))/stages)

check-lane-count: $(LANE_FAULT_DIR)/1_synth.v
	! $(MAKE) --no-print-directory prove-lane-fault > $(LANE_FAULT_DIR)/prove.log 2>&1
	grep -q 'Verdict: .* g_lane\[$(shell expr $(LANES) - 1)\][.].* has no partner' $(LANE_FAULT_DIR)/proof/proof.log
	@echo "check-lane-count: a netlist of $(shell expr $(LANES) - 1) lanes fails the $(LANES)-lane proof as it should"

# Constraints and taps of the placed design
early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# Floorplan and scan targets of the placed design, for exactly the lanes of
# the configuration. The check must also fail on a copy whose first
# right-hand lane macro is mirrored, on a copy without the last lane's two
# macros, which holds one lane fewer than the configuration, and on a copy
# with a logic cell moved onto the first kept clock site.
CHECK_FLOORPLAN = KIT_DIR=$(KIT_DIR) CHECK_LANES=$(LANES) openroad -exit scripts/check_floorplan.tcl
LAST_LANE_MACRO = g_lane\\\[$(shell expr $(LANES) - 1)\\\]\.u_lane\.u_tile_mem\.u_(left|right)\.u_macro

check-floorplan: $(BUILD)/3_place.def
	CHECK_DEF=$< $(CHECK_FLOORPLAN) \
	    > $(BUILD)/check_floorplan.log 2>&1 || { grep -E 'FAIL|Error' $(BUILD)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|passed' $(BUILD)/check_floorplan.log
	sed -e '0,/u_right[.]u_macro fakeram_256x128 + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//u_right.u_macro fakeram_256x128 + FIXED ( \1 \2 ) FN ;/' \
	    $< > $(BUILD)/check_floorplan_fault.def
	! CHECK_DEF=$(BUILD)/check_floorplan_fault.def $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_fault.log 2>&1
	grep -q '^FAIL  sram/orientation' $(BUILD)/check_floorplan_fault.log
	echo "check_floorplan: a mirrored lane macro fails as it should"
	perl -ne 'next if /^    - $(LAST_LANE_MACRO) /; s/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 - 2) . " ;"/e; s/ \( $(LAST_LANE_MACRO) \S+ \)//g; print' \
	    $< > $(BUILD)/check_floorplan_lanes.def
	! CHECK_DEF=$(BUILD)/check_floorplan_lanes.def $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_lanes.log 2>&1
	grep -q '^FAIL  sram/count' $(BUILD)/check_floorplan_lanes.log
	echo "check_floorplan: a layout with one lane fewer fails as it should"
	perl -ne '$$site = "( $$1 $$2 ) N" if /^ROW clock_site_0 \S+ (\d+) (\d+) /; $$moved = s/\+ PLACED \( \d+ \d+ \) \w+ ;/+ PLACED $$site ;/ if $$site && !$$moved; print' \
	    $< > $(BUILD)/check_floorplan_site.def
	! cmp -s $< $(BUILD)/check_floorplan_site.def
	! CHECK_DEF=$(BUILD)/check_floorplan_site.def $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_site.log 2>&1
	grep -q '^FAIL  keepout/cells .* in a channel' $(BUILD)/check_floorplan_site.log
	echo "check_floorplan: another cell at a kept clock site fails as it should"
	$(call unit_placement,$<,$(BUILD)/lane_timing_place.txt,$(BUILD)/unit_placement.log)
	sed -e '/+ FIXED/{s/g_lane\\\[0\\\]\.u_lane\.u_tile_mem/SWAPPED_LANE/;s/g_lane\\\[2\\\]\.u_lane\.u_tile_mem/g_lane\\[0\\].u_lane.u_tile_mem/;s/SWAPPED_LANE/g_lane\\[2\\].u_lane.u_tile_mem/}' \
	    $< > $(BUILD)/unit_placement_fault.def
	! KIT_DIR=$(KIT_DIR) python3 scripts/unit_placement.py $(BUILD)/unit_placement_fault.def $(BUILD)/lane_timing_place.txt \
	    > $(BUILD)/unit_placement_fault.log 2>&1
	grep -q '^FAIL  lane 2/centroid' $(BUILD)/unit_placement_fault.log
	echo "unit_placement: lane 2 away from its memories fails as it should"

# Each unit's cells against its memories and pins, with each lane's read and
# write timing. The check must also fail on a copy whose lane 0 and lane 2
# memories trade places.
# $(call unit_placement,DEF,LANE_TIMING,LOG)
define unit_placement
	KIT_DIR=$(KIT_DIR) python3 scripts/unit_placement.py $(1) $(2) > $(3) 2>&1 \
	    || { cat $(3); exit 1; }
	cat $(3)
endef

check-floorplan: $(BUILD)/lane_timing_place.txt

$(BUILD)/lane_timing_place.txt: $(BUILD)/3_place.def scripts/lane_timing.tcl $(STAGE_INPUTS)
	$(call layout,scripts/lane_timing.tcl,FLOW_INPUT=$(BUILD)/3_place.odb,$@,$(BUILD)/lane_timing_place.log)

# Clock and hold at the SRAM inputs after the tree, ahead of its repair (run r30)
sram-trace: $(BUILD)/sram_clock_trace.txt

$(BUILD)/sram_clock_trace.txt: $(BUILD)/3_place.def scripts/sram_clock_trace.tcl flow/macro_clock_sites.tcl flow/clock_site_blockage.tcl $(STAGE_INPUTS)
	$(call layout,scripts/sram_clock_trace.tcl,FLOW_INPUT=$(BUILD)/3_place.odb,$@,$(BUILD)/sram_clock_trace.log)

# Clock arrival at each SRAM against the median of its unit's registers at
# FF, on the tree's placement estimates and on the routed extraction
macro-arrival: $(BUILD)/macro_clock_arrival_tree.txt $(BUILD)/macro_clock_arrival_routed.txt

$(BUILD)/macro_clock_arrival_tree.txt: $(BUILD)/4_cts.def scripts/macro_clock_arrival.tcl tools/views_timer.tcl $(STAGE_INPUTS)
	$(call layout,scripts/macro_clock_arrival.tcl,FLOW_INPUT=$(BUILD)/4_cts.odb,$@,$(BUILD)/macro_clock_arrival_tree.log)
	cat $@

$(BUILD)/macro_clock_arrival_routed.txt: $(BUILD)/6_final.def $(BUILD)/6_final.spef scripts/macro_clock_arrival.tcl tools/views_timer.tcl $(STAGE_INPUTS)
	$(call layout,scripts/macro_clock_arrival.tcl,FLOW_INPUT=$(BUILD)/6_final.odb MACRO_SPEF=$(BUILD)/6_final.spef,$@,$(BUILD)/macro_clock_arrival_routed.log)
	cat $@

$(BUILD)/6_final.spef: $(BUILD)/6_final.def flow/extract.tcl $(KIT_DIR)/.ready
	KIT_DIR=$(KIT_DIR) EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit -no_init flow/extract.tcl > $(BUILD)/6_final_spef.log 2>&1

# Core clock arrival at SS along the tree, cell by cell, on the tree's
# placement estimates, the routed extraction and the final extraction. The
# comparison must also fail on a trace with a line that it cannot parse and
# on one cut short. LATENCY_REFERENCE may name another build folder, whose
# traces are then compared stage by stage with this one's.
LATENCY_STAGES := tree route final
LATENCY_TRACES  = $(foreach stage,$(LATENCY_STAGES),$(BUILD)/clock_latency_$(stage).txt)
LATENCY_COMPARE = python3 scripts/clock_latency.py

# $(call latency_reference,STAGE)
latency_reference = $(if $(LATENCY_REFERENCE),$(LATENCY_COMPARE) reference=$(LATENCY_REFERENCE)/clock_latency_$(1).txt \
                        $(1)=$(BUILD)/clock_latency_$(1).txt >> $(BUILD)/clock_latency.txt)

latency-trace: $(LATENCY_TRACES) scripts/clock_latency.py
	sed -e '0,/^sink \([^ ]*\) register /s//sink \1 flop /' $(BUILD)/clock_latency_final.txt > $(BUILD)/clock_latency_fault.txt
	! $(LATENCY_COMPARE) final=$(BUILD)/clock_latency_final.txt fault=$(BUILD)/clock_latency_fault.txt \
	    > $(BUILD)/clock_latency_fault.log 2>&1
	grep -q "cannot parse line [0-9]* of $(BUILD)/clock_latency_fault.txt: 'sink [^ ]* flop " $(BUILD)/clock_latency_fault.log
	@echo "clock_latency: a trace with a line that it cannot parse fails as it should"
	sed -e '$$d' $(BUILD)/clock_latency_final.txt > $(BUILD)/clock_latency_cut.txt
	! $(LATENCY_COMPARE) final=$(BUILD)/clock_latency_final.txt cut=$(BUILD)/clock_latency_cut.txt \
	    > $(BUILD)/clock_latency_cut.log 2>&1
	grep -q "$(BUILD)/clock_latency_cut.txt has no end section" $(BUILD)/clock_latency_cut.log
	@echo "clock_latency: a trace cut short fails as it should"
	$(LATENCY_COMPARE) $(foreach stage,$(LATENCY_STAGES),$(stage)=$(BUILD)/clock_latency_$(stage).txt) > $(BUILD)/clock_latency.txt
	$(call latency_reference,tree)
	$(call latency_reference,route)
	$(call latency_reference,final)
	cat $(BUILD)/clock_latency.txt

$(BUILD)/clock_latency_tree.txt: $(BUILD)/4_cts.def scripts/clock_latency_trace.tcl tools/views_timer.tcl $(STAGE_INPUTS)
	$(call layout,scripts/clock_latency_trace.tcl,FLOW_INPUT=$(BUILD)/4_cts.odb,$@,$(BUILD)/clock_latency_tree.log)

$(BUILD)/clock_latency_route.txt: $(BUILD)/5_route.def $(BUILD)/5_route.spef scripts/clock_latency_trace.tcl tools/views_timer.tcl $(STAGE_INPUTS)
	$(call layout,scripts/clock_latency_trace.tcl,FLOW_INPUT=$(BUILD)/5_route.odb TRACE_SPEF=$(BUILD)/5_route.spef,$@,$(BUILD)/clock_latency_route.log)

$(BUILD)/clock_latency_final.txt: $(BUILD)/6_final.def $(BUILD)/6_final.spef scripts/clock_latency_trace.tcl tools/views_timer.tcl $(STAGE_INPUTS)
	$(call layout,scripts/clock_latency_trace.tcl,FLOW_INPUT=$(BUILD)/6_final.odb TRACE_SPEF=$(BUILD)/6_final.spef,$@,$(BUILD)/clock_latency_final.log)

$(BUILD)/5_route.spef: $(BUILD)/5_route.def flow/extract.tcl $(KIT_DIR)/.ready
	KIT_DIR=$(KIT_DIR) EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit -no_init flow/extract.tcl > $(BUILD)/5_route_spef.log 2>&1

.PHONY: latency-trace

# Spare groups of each stage database against the placement's record, with
# the chains of the placement or, from the tree on, of the restitch. The
# check must also fail on the placed database with one spare gate removed
# and with one gate input off its tie net.
SPARE_STAGES  := 3_place 4_cts 5_route 5_1_eco 6_final
SPARE_REPORTS  = $(foreach stage,$(SPARE_STAGES),$(BUILD)/spare_check_$(stage).txt)
SPARE_PLACED   = FLOW_INPUT=$(BUILD)/3_place.odb SPARE_RECORD=$(BUILD)/3_place.spares SCAN_RECORD=$(BUILD)/3_place.chains

check-spares: $(SPARE_REPORTS)
	tail -qn 1 $(SPARE_REPORTS)

check-spares-placed: $(BUILD)/spare_check_3_place.txt
	tail -n 1 $<

$(BUILD)/spare_check_%.txt: $(BUILD)/%.def scripts/spare_check.tcl $(STAGE_INPUTS) | $(BUILD)/spare_faults.txt
	$(call layout,scripts/spare_check.tcl,FLOW_INPUT=$(BUILD)/$*.odb SPARE_RECORD=$(BUILD)/3_place.spares SCAN_RECORD=$(BUILD)/$(if $(filter 3_place,$*),3_place,4_cts).chains,$@,$(BUILD)/spare_check_$*.log)

# A fault run must fail. Negated, the layout call passes over its error
# listing when the run fails and stops the rule when it passes.
$(BUILD)/spare_faults.txt: $(BUILD)/3_place.def scripts/spare_check.tcl $(STAGE_INPUTS)
	rm -f $(BUILD)/spare_fault_remove.txt $(BUILD)/spare_fault_untie.txt
	! $(call layout,scripts/spare_check.tcl,SPARE_FAULT=remove $(SPARE_PLACED),$(BUILD)/spare_fault_remove.txt,$(BUILD)/spare_fault_remove.log)
	grep -q '^FAIL  spare_[0-9]*_[0-9]*_NAND1 *missing from the database$$' $(BUILD)/spare_fault_remove.txt
	echo "spare_check: a placed layout without one spare NAND fails as it should"
	! $(call layout,scripts/spare_check.tcl,SPARE_FAULT=untie $(SPARE_PLACED),$(BUILD)/spare_fault_untie.txt,$(BUILD)/spare_fault_untie.log)
	grep -q '^FAIL  spare_[0-9]*_[0-9]*_INV0 *input A is open' $(BUILD)/spare_fault_untie.txt
	echo "spare_check: a spare inverter off its tie net fails as it should"
	grep -h '^FAIL  spare_' $(BUILD)/spare_fault_remove.txt $(BUILD)/spare_fault_untie.txt > $@

.PHONY: check-spares check-spares-placed

# Hold buffers in each stage database by the class of the pins that their
# chains end on, with those that each stage added. The table must also fail
# on a stage list with a line that it cannot parse, and under a limit below
# its count.
HOLD_STAGES := 3_place 4_cts 5_route 5_1_eco 6_final

# Bounds on the final database, buffers by class or pins served, about 5%
# over release 2.4's layouts (2,170 and 1,425 buffers). The ofe layout's ECO
# stage gives 422 scan pins a hold buffer, against 263 in release 2.2.
HOLD_LIMITS_ofe  := all=2280 scan_pins=445
HOLD_LIMITS_ofe4 := all=1500 scan_pins=305 sram_pins=230
HOLD_LISTS   = $(foreach stage,$(HOLD_STAGES),$(BUILD)/hold_buffers_$(stage).txt)

hold-count: $(BUILD)/hold_buffers.txt

$(BUILD)/hold_buffers_%.txt: $(BUILD)/%.def scripts/hold_buffers.tcl $(STAGE_INPUTS)
	$(call layout,scripts/hold_buffers.tcl,FLOW_INPUT=$(BUILD)/$*.odb,$@,$(BUILD)/hold_buffers_$*.log)

$(BUILD)/hold_buffers.txt: $(HOLD_LISTS) scripts/hold_buffers.py
	sed -e '0,/^hold[0-9]* *[a-z]* /s//&class /' $(BUILD)/hold_buffers_5_1_eco.txt > $(BUILD)/hold_buffers_fault.txt
	! python3 scripts/hold_buffers.py $(CONFIG) $(wordlist 1,3,$(HOLD_LISTS)) $(BUILD)/hold_buffers_fault.txt $(BUILD)/hold_buffers_6_final.txt \
	    > $(BUILD)/hold_buffers_fault.log 2>&1
	grep -q "cannot parse line [0-9]* of $(BUILD)/hold_buffers_fault.txt: 'hold[0-9]* *[a-z]* class " $(BUILD)/hold_buffers_fault.log
	@echo "hold_buffers: a stage list with a line that it cannot parse fails as it should"
	! python3 scripts/hold_buffers.py $(CONFIG) $(HOLD_LISTS) all=0 > $(BUILD)/hold_buffers_limit.log 2>&1
	grep -q 'over the limit: all ' $(BUILD)/hold_buffers_limit.log
	@echo "hold_buffers: a limit under the count fails as it should"
	python3 scripts/hold_buffers.py $(CONFIG) $(HOLD_LISTS) $(HOLD_LIMITS_$(CONFIG)) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Endpoint hold slack of each stage's parasitics against a sign-off run's on
# the routed layout (run r31). SIGNOFF_OUT names that run's folder.
SIGNOFF_OUT ?= build/signoff/$(CONFIG)

hold-residual: $(BUILD)/hold_residual.txt
	python3 scripts/hold_residual.py $< $(SIGNOFF_OUT)

$(BUILD)/hold_residual.txt: $(BUILD)/6_final.def scripts/hold_residual.tcl tools/views_timer.tcl $(STAGE_INPUTS)
	$(call layout,scripts/hold_residual.tcl,FLOW_INPUT=$(BUILD)/6_final.odb HOLD_SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef,$@,$(BUILD)/hold_residual.log)

$(BUILD)/lane_timing_final.txt: $(BUILD)/6_final.def scripts/lane_timing.tcl $(STAGE_INPUTS)
	$(call layout,scripts/lane_timing.tcl,FLOW_INPUT=$(BUILD)/6_final.odb UNIT_STAGE=routed,$@,$(BUILD)/lane_timing_final.log)

# SLVT share of the placed netlist; a limit of 1% must fail
check-vt: $(BUILD)/3_place.def
	scripts/count_vt.tcl $(BUILD)/3_place.v
	! scripts/count_vt.tcl $(BUILD)/3_place.v 1 > /dev/null

# The same targets on the routed design
check-final: $(BUILD)/6_final.gds $(BUILD)/lane_timing_final.txt check-output-loads hold-count check-spares
	CHECK_DEF=$(BUILD)/6_final.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/check_final.log 2>&1 || { grep -E 'FAIL|Error' $(BUILD)/check_final.log; exit 1; }
	grep -E '^(PASS|FAIL)|passed' $(BUILD)/check_final.log
	$(call unit_placement,$(BUILD)/6_final.def,$(BUILD)/lane_timing_final.txt,$(BUILD)/unit_final.log)
	scripts/count_vt.tcl $(BUILD)/6_final.v

# The project's own checks: power-up with unknown state, scan shift through
# every chain, SLVT share and idle power. The idle power simulation takes
# about 40 minutes, so CI runs only the first two, on the RTL and the placed
# netlist.
CHECK_DIR := $(BUILD)/checks

check-fourstate-rtl:
	DESIGN=$(DESIGN) tools/checks/fourstate.sh rtl $(CHECK_DIR)/fourstate_rtl

# Stitching records of placement and of the restitch after the clock tree
PLACED_CHAINS ?= $(BUILD)/3_place.chains
FINAL_CHAINS  ?= $(BUILD)/4_cts.chains

check-scan: $(BUILD)/3_place.def
	SCAN_RECORD=$(PLACED_CHAINS) tools/checks/scan_shift.sh $(BUILD)/3_place.v $(CHECK_DIR)/scan_placed

check-project: $(BUILD)/6_final.gds check-fourstate-rtl check-scan-swap
	DESIGN=$(DESIGN) tools/checks/fourstate.sh $(BUILD)/6_final.v $(CHECK_DIR)/fourstate_final
	SCAN_RECORD=$(FINAL_CHAINS) tools/checks/scan_shift.sh $(BUILD)/6_final.v $(CHECK_DIR)/scan_final
	checks/slvt_share.tcl $(BUILD)/6_final.def
	tools/checks/idle_power.sh $(BUILD)/6_final.def $(CHECK_DIR)/power

# The first flops of chains 0 and 1 trade names, which keeps every length, so
# only the record's flop order can catch it.
SWAP_FLOPS = BEGIN { %swap = ($$ENV{FIRST} => $$ENV{SECOND}, $$ENV{SECOND} => $$ENV{FIRST}) } \
    if (/^(\s*SDF\w+\s+)\\?(\S+)(\s.*)/s && exists $$swap{$$2}) { $$_ = "$$1\\$$swap{$$2}$$3"; $$swapped++ } \
    print; END { exit($$swapped != 2) }

check-scan-swap: $(BUILD)/6_final.gds
	mkdir -p $(CHECK_DIR)
	FIRST=$$(awk '$$1 == 0 && $$2 == 0 { print $$3 }' $(FINAL_CHAINS)) \
	SECOND=$$(awk '$$1 == 1 && $$2 == 0 { print $$3 }' $(FINAL_CHAINS)) \
	perl -ne '$(SWAP_FLOPS)' $(BUILD)/6_final.v > $(CHECK_DIR)/scan_swap.v
	! SCAN_RECORD=$(FINAL_CHAINS) tools/checks/scan_shift.sh $(CHECK_DIR)/scan_swap.v $(CHECK_DIR)/scan_swap \
	    > $(CHECK_DIR)/scan_swap.log 2>&1
	grep -q '^scan_chains: chain 0 position 0: traced ' $(CHECK_DIR)/scan_swap.log
	echo "scan_shift: two flops swapped between chains 0 and 1 fail as they should"

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# Every view but the GDS is written from the final database, each corner's
# timing model in a session of its own. The parasitics are sign-off's
# extraction (flow/extract.tcl), which serves every corner.
VIEW_DIR     := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func scan
VIEW_THREADS := 4
VIEW_SPEF    := $(BUILD)/6_final.spef
VIEW_SESSION  = FLOW_INPUT=$(BUILD)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_THREADS=$(VIEW_THREADS) VIEW_SPEF=$(VIEW_SPEF)

views: $(VIEW_DIR)/ofe.gds $(VIEW_DIR)/ofe.lef $(VIEW_DIR)/ofe.v $(VIEW_DIR)/ofe.spef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ofe_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/ofe_$(mode).sdc)

$(VIEW_DIR)/ofe.gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/ofe.spef: $(VIEW_SPEF)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# The timing models are written without the input drivers, which they would
# otherwise count into every arc.
$(VIEW_DIR)/func_views.sdc: constraints/func.sdc
	mkdir -p $(VIEW_DIR)
	sed -e '/^set_driving_cell/d' $< > $@

$(VIEW_DIR)/ofe_%.lib: $(BUILD)/6_final.def $(VIEW_SPEF) $(VIEW_DIR)/func_views.sdc flow/views.tcl tools/views_timer.tcl
	$(call layout,flow/views.tcl,$(VIEW_SESSION) VIEW_SET=timing VIEW_EXTRACTION=signoff VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/func_views.sdc,$(VIEW_DIR)/ofe_$*.lib,$(VIEW_DIR)/ofe_$*.log)

$(VIEW_DIR)/ofe.lef $(VIEW_DIR)/ofe.v $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/ofe_$(mode).sdc) &: \
        $(BUILD)/6_final.def $(VIEW_SPEF) $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) flow/views.tcl
	$(call layout,flow/views.tcl,$(VIEW_SESSION) VIEW_SET=layout VIEW_CORNER=SS,$(VIEW_DIR)/ofe.lef,$(VIEW_DIR)/layout.log)

# The timing model at each corner against the routed netlist on sign-off's
# extraction, and the abstract's pins against the layout's. Each check must
# also fail on a copy with one arc or one pin changed, and the timing check
# on a model written from the router's own extraction.
VIEW_CHECK_DIR := $(VIEW_DIR)/check
VIEW_TIMING     = KIT_DIR=$(KIT_DIR) CHECK_NETLIST=$(VIEW_DIR)/ofe.v CHECK_SDC=$(VIEW_DIR)/func_views.sdc

$(VIEW_CHECK_DIR)/block_%.txt: $(VIEW_SPEF) $(VIEW_DIR)/ofe.v $(VIEW_DIR)/func_views.sdc checks/port_timing.tcl
	mkdir -p $(VIEW_CHECK_DIR)
	$(VIEW_TIMING) VIEW_CORNER=$* CHECK_SPEF=$(VIEW_SPEF) CHECK_OUT=$@.new \
	    sta -no_init -exit checks/port_timing.tcl > $(VIEW_CHECK_DIR)/block_$*.log 2>&1 \
	    || { grep -E 'Error|port_timing' $(VIEW_CHECK_DIR)/block_$*.log; exit 1; }
	mv $@.new $@

$(VIEW_CHECK_DIR)/model_%.txt: $(VIEW_DIR)/ofe_%.lib $(VIEW_DIR)/ofe.v $(VIEW_DIR)/func_views.sdc checks/port_timing.tcl
	mkdir -p $(VIEW_CHECK_DIR)
	$(VIEW_TIMING) VIEW_CORNER=$* CHECK_MODEL=$< CHECK_OUT=$@.new \
	    sta -no_init -exit checks/port_timing.tcl > $(VIEW_CHECK_DIR)/model_$*.log 2>&1 \
	    || { grep -E 'Error|port_timing' $(VIEW_CHECK_DIR)/model_$*.log; exit 1; }
	mv $@.new $@

$(VIEW_CHECK_DIR)/ofe_fault_SS.lib: $(VIEW_DIR)/ofe_SS.lib
	mkdir -p $(VIEW_CHECK_DIR)
	perl -0pe 's/(pin\("s_axis_tdata\[0\]"\).*?setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")([-\d.]+)/$$1 . ($$2 + 20)/se' $< > $@
	! cmp -s $< $@

$(VIEW_CHECK_DIR)/model_fault_SS.txt: $(VIEW_CHECK_DIR)/ofe_fault_SS.lib $(VIEW_DIR)/ofe.v $(VIEW_DIR)/func_views.sdc checks/port_timing.tcl
	$(VIEW_TIMING) VIEW_CORNER=SS CHECK_MODEL=$< CHECK_OUT=$@.new \
	    sta -no_init -exit checks/port_timing.tcl > $(VIEW_CHECK_DIR)/model_fault_SS.log 2>&1 \
	    || { grep -E 'Error|port_timing' $(VIEW_CHECK_DIR)/model_fault_SS.log; exit 1; }
	mv $@.new $@

VIEW_ROUTER_DIR := $(VIEW_CHECK_DIR)/router

$(VIEW_ROUTER_DIR)/ofe_SS.lib: $(BUILD)/6_final.def $(VIEW_DIR)/func_views.sdc flow/views.tcl tools/views_timer.tcl
	mkdir -p $(VIEW_ROUTER_DIR)
	$(call layout,flow/views.tcl,$(VIEW_SESSION) VIEW_DIR=$(VIEW_ROUTER_DIR) VIEW_SET=timing VIEW_EXTRACTION=router VIEW_CORNER=SS VIEW_SDC=$(VIEW_DIR)/func_views.sdc,$@,$(VIEW_ROUTER_DIR)/ofe_SS.log)

$(VIEW_CHECK_DIR)/model_router_SS.txt: $(VIEW_ROUTER_DIR)/ofe_SS.lib $(VIEW_DIR)/ofe.v $(VIEW_DIR)/func_views.sdc checks/port_timing.tcl
	$(VIEW_TIMING) VIEW_CORNER=SS CHECK_MODEL=$< CHECK_OUT=$@.new \
	    sta -no_init -exit checks/port_timing.tcl > $(VIEW_CHECK_DIR)/model_router_SS.log 2>&1 \
	    || { grep -E 'Error|port_timing' $(VIEW_CHECK_DIR)/model_router_SS.log; exit 1; }
	mv $@.new $@

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/block_$(corner).txt $(VIEW_CHECK_DIR)/model_$(corner).txt) \
             $(VIEW_CHECK_DIR)/model_fault_SS.txt $(VIEW_CHECK_DIR)/model_router_SS.txt $(VIEW_DIR)/ofe.lef $(BUILD)/6_final.def
	! python3 checks/timing_model.py $(VIEW_CHECK_DIR)/model_fault_SS.txt $(VIEW_CHECK_DIR)/block_SS.txt --corner SS \
	    > $(VIEW_CHECK_DIR)/model_fault_SS.check
	grep -q '^  FAIL s_axis_tdata\[0\] setup rise' $(VIEW_CHECK_DIR)/model_fault_SS.check
	@echo "check-views: a model with one setup arc 20 ps off fails as it should"
	! python3 checks/timing_model.py $(VIEW_CHECK_DIR)/model_router_SS.txt $(VIEW_CHECK_DIR)/block_SS.txt --corner SS \
	    > $(VIEW_CHECK_DIR)/model_router_SS.check
	grep -q '^  FAIL ' $(VIEW_CHECK_DIR)/model_router_SS.check
	@echo "check-views: a model written from the router's own extraction fails as it should"
	perl -pe 's/RECT  ([\d.]+) 0 ([\d.]+)/sprintf("RECT  %g 0 %g", $$1 + 0.048, $$2 + 0.048)/e if /^  PIN clk$$/ .. /^  END clk$$/' \
	    $(VIEW_DIR)/ofe.lef > $(VIEW_CHECK_DIR)/moved_pin.lef
	! python3 checks/abstract_pins.py $(VIEW_CHECK_DIR)/moved_pin.lef $(BUILD)/6_final.def > $(VIEW_CHECK_DIR)/moved_pin.check
	grep -q '^  FAIL clk: ' $(VIEW_CHECK_DIR)/moved_pin.check
	sed -e '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER M9/LAYER M8/' $(VIEW_DIR)/ofe.lef > $(VIEW_CHECK_DIR)/supply_layer.lef
	! python3 checks/abstract_pins.py $(VIEW_CHECK_DIR)/supply_layer.lef $(BUILD)/6_final.def > $(VIEW_CHECK_DIR)/supply_layer.check
	grep -q '^  FAIL VDD: supply shapes on M8' $(VIEW_CHECK_DIR)/supply_layer.check
	@echo "check-views: an abstract with a moved pin or a supply off M9 fails as it should"
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    python3 checks/timing_model.py $(VIEW_CHECK_DIR)/model_$$corner.txt $(VIEW_CHECK_DIR)/block_$$corner.txt --corner $$corner || status=1; \
	done; \
	python3 checks/abstract_pins.py $(VIEW_DIR)/ofe.lef $(BUILD)/6_final.def || status=1; \
	exit $$status

# A netlist that names a memory which the kit set-up withdrew must stop the
# flow with a plain line.
KIT_GUARD_DIR := $(BUILD)/kit_guard

check-kit-guard: $(BUILD)/1_synth.v flow/setup.tcl $(KIT_DIR)/.ready
	mkdir -p $(KIT_GUARD_DIR)
	sed -e '0,/^\( *\)fakeram_256x128 /s//\1fakeram7_256x256 /' $< > $(KIT_GUARD_DIR)/withdrawn.v
	! KIT_DIR=$(KIT_DIR) FLOW_NETLIST=$(KIT_GUARD_DIR)/withdrawn.v $(LAYOUT_TOOL) -exit flow/setup.tcl \
	    > $(KIT_GUARD_DIR)/withdrawn.log 2>&1
	grep 'netlist names fakeram7_256x256, which the platform does not hold' $(KIT_GUARD_DIR)/withdrawn.log

.PHONY: check-views check-kit-guard check-lane-count prove-lane-fault sram-trace macro-arrival check-scan-swap hold-count check-output-loads hold-residual

# ------------------------------------------------------------
# Checks of the routed design
# ------------------------------------------------------------

# The restitch ends on a check of unloaded outputs, which must fail on the
# tree stage's database once a scan input buffer has lost its loads.
check-output-loads: $(BUILD)/4_cts.def scripts/output_loads_fault.tcl
	! KIT_DIR=$(KIT_DIR) FLOW_INPUT=$(BUILD)/4_cts.odb $(LAYOUT_TOOL) -exit scripts/output_loads_fault.tcl \
	    > $(BUILD)/output_loads_fault.log 2>&1
	grep -q 'output_loads_fault: .* left without loads' $(BUILD)/output_loads_fault.log
	grep -q 'output_loads_fault: cells whose outputs reach no load and no port (1): ' $(BUILD)/output_loads_fault.log
	echo "output_loads: a scan input buffer without loads fails as it should"

# Floorplan picture of the routed layout
picture: $(BUILD)/6_final.gds
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/ofe_layout.png \
	    $(or $(PYTHON_EXE),python3) scripts/layout_picture.py > $(BUILD)/picture.log 2>&1

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)

ci: bench place prove check-spares-placed check-lane-count early check-floorplan check-vt check-fourstate-rtl check-scan check-kit-guard

# The sign-off command and the project's own checks run side by side once the
# layouts and their views exist, the base's and the metal revision's. The
# command judges the base and then the revision, one run at a time. Each
# reports on its own, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run: final views revision revision-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); base=$$?; \
	signoff run $(REVISION_CONFIG) $(SIGNOFF_FLAGS); revision=$$?; \
	exit $$((base | revision))

signoff: final views revision revision-views
	$(MAKE) -k -j4 signoff-run check-final check-project check-views revision-checks

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------
# Metal revision 1
# ------------------------------------------------------------

include eco/eco1.mk
