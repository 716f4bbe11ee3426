# ============================================================
# eco1.mk
# Metal revision 1 of the released bases
# ============================================================

# The revision is made on each block's base database. Its RTL, bench
# and model changes are patches, applied to a copy below build/, so that no
# file that the base reads changes and make rebuilds the base as released.
ECO_PATCHES := eco/metal1/rtl.patch eco/metal1/model.patch eco/metal1/bench.patch eco/metal1/checks.patch
ECO_SOURCES := $(shell git ls-files rtl tb model checks/ofe_fourstate_tb.sv 2>/dev/null)
ECO_COPY    := build/eco1/src

REVISION       := $(CONFIG)_eco1
REVISION_BUILD := build/$(REVISION)
REVISION_CONFIG := signoff/$(REVISION).toml
REVISION_DESIGN := $(REVISION_BUILD)/design.json

# ------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------

$(ECO_COPY)/.ready: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_COPY) $(ECO_COPY).partial
	mkdir -p $(ECO_COPY).partial
	cp --parents $(ECO_SOURCES) $(ECO_COPY).partial
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_COPY).partial -p1 --no-backup-if-mismatch -s -F0 < $$patch || exit 1; \
	done
	mv $(ECO_COPY).partial $(ECO_COPY)
	touch $@

$(REVISION_DESIGN): $(DESIGN) $(ECO_COPY)/.ready eco/design_copy.py
	mkdir -p $(REVISION_BUILD)
	eco/design_copy.py $(DESIGN) $(ECO_COPY) $@

eco-source: $(REVISION_DESIGN)

eco-bench: $(REVISION_DESIGN)
	signoff run $(REVISION_CONFIG) --only $(BENCH_CHECKS)

# ------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------

# The released synthesis script builds the patched RTL. A two-line change
# rebuilt 1,133 cells elsewhere in ofe4's netlist, and the proof of the
# revision's layout against that netlist left 51 multiplier registers
# undecided. The reference for the proof is therefore the base netlist with
# the changed registers' fan-in cones taken from the patched netlist.
REVISION_SYNTH := $(REVISION_BUILD)/synth
ECO_REGISTERS  := u_regs.irq_level u_ctrl.bad_packet u_reg_port.reg_rdata[0]

$(REVISION_BUILD)/1_synth_patched.v: $(REVISION_DESIGN) tools/synth.tcl constraints/func.sdc $(KIT_DIR)/.ready
	mkdir -p $(REVISION_SYNTH)
	scripts/design_info.py $(REVISION_DESIGN) files > $(REVISION_SYNTH)/files.txt
	scripts/design_info.py $(REVISION_DESIGN) defines > $(REVISION_SYNTH)/defines.txt
	$(call synthesize,$(REVISION_SYNTH),$(REVISION_SYNTH)/files.txt,$(REVISION_SYNTH)/defines.txt)
	cp $(REVISION_SYNTH)/ofe.v $@

$(REVISION_BUILD)/1_synth.v: $(BUILD)/1_synth.v $(REVISION_BUILD)/1_synth_patched.v eco/transplant.py
	eco/transplant.py $(BUILD)/1_synth.v $(REVISION_BUILD)/1_synth_patched.v $(KIT_DIR)/lef $@.new $(foreach register,$(ECO_REGISTERS),'$(register)')
	mv $@.new $@

eco-synth: $(REVISION_BUILD)/1_synth.v

.PHONY: eco-source eco-bench eco-synth

# ------------------------------------------------------------
# ECO on the released database
# ------------------------------------------------------------

# The script edits the base's final database, routes the touched nets in
# scratch sessions that hold every other net, splices their wiring into the
# edited DEF and makes the revision's database from it. New wiring stays on
# M2 to M4, so that the upper masks keep the base's.
ECO_SCRIPT    := eco/metal1/eco.tcl
ECO_TOP_LAYER := M4
ECO_SESSION    = ECO_DIR=$(REVISION_BUILD) ECO_TOP_LAYER=$(ECO_TOP_LAYER)

$(REVISION_BUILD)/eco1_edit.def: $(BUILD)/6_final.def $(ECO_SCRIPT) $(STAGE_INPUTS)
	mkdir -p $(REVISION_BUILD)
	$(call layout,$(ECO_SCRIPT),ECO_STEP=edit $(ECO_SESSION) FLOW_INPUT=$(BUILD)/6_final.odb,$@,$(REVISION_BUILD)/eco1_edit.log)

$(REVISION_BUILD)/eco1_route.def: $(REVISION_BUILD)/eco1_edit.def
	$(call layout,$(ECO_SCRIPT),ECO_STEP=route $(ECO_SESSION),$@,$(REVISION_BUILD)/eco1_route.log)

$(REVISION_BUILD)/eco1_routed.def: $(REVISION_BUILD)/eco1_route.def eco/splice_def.py
	eco/splice_def.py $(REVISION_BUILD)/eco1_edit.def $< $(REVISION_BUILD)/eco1.rerouted $@

$(REVISION_BUILD)/eco1_branch.def: $(REVISION_BUILD)/eco1_routed.def
	$(call layout,$(ECO_SCRIPT),ECO_STEP=branch $(ECO_SESSION),$@,$(REVISION_BUILD)/eco1_branch.log)

# A pass can move the wiring of the nets that the passes before it laid, so
# those are spliced again with its own.
$(REVISION_BUILD)/eco1_branched.def: $(REVISION_BUILD)/eco1_branch.def eco/splice_def.py
	cat $(REVISION_BUILD)/eco1.rerouted $(REVISION_BUILD)/eco1.branched > $(REVISION_BUILD)/eco1.branch_open
	eco/splice_def.py $(REVISION_BUILD)/eco1_routed.def $< $(REVISION_BUILD)/eco1.branch_open $@

$(REVISION_BUILD)/eco1_branch_high.def: $(REVISION_BUILD)/eco1_branched.def
	$(call layout,$(ECO_SCRIPT),ECO_STEP=branch_high $(ECO_SESSION),$@,$(REVISION_BUILD)/eco1_branch_high.log)

$(REVISION_BUILD)/eco1_spliced.def: $(REVISION_BUILD)/eco1_branch_high.def eco/splice_def.py
	cat $(REVISION_BUILD)/eco1.rerouted $(REVISION_BUILD)/eco1.branched $(REVISION_BUILD)/eco1.branched_high \
	    > $(REVISION_BUILD)/eco1.branch_high_open
	eco/splice_def.py $(REVISION_BUILD)/eco1_branched.def $< $(REVISION_BUILD)/eco1.branch_high_open $@

$(REVISION_BUILD)/6_final.def: $(REVISION_BUILD)/eco1_spliced.def
	$(call layout,$(ECO_SCRIPT),ECO_STEP=finish $(ECO_SESSION) SPARE_RECORD=$(BUILD)/3_place.spares,$(REVISION_BUILD)/6_final.odb,$(REVISION_BUILD)/6_final.log)

$(REVISION_BUILD)/6_final.gds: $(REVISION_BUILD)/6_final.def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(REVISION_BUILD)/ofe.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=ofe -rd in_def=$< \
	    -rd in_files="$(foreach flavour,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REVISION_BUILD)/ofe.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(REVISION_BUILD)/6_final.gds.log 2>&1 \
	    || { tail -20 $(REVISION_BUILD)/6_final.gds.log; exit 1; }

# Timing of the base and of the revision, with the same extraction and the
# same registers
ECO_TIMING = ECO_STEP=timing $(ECO_SESSION) ECO_GOALS=$(SIGNOFF_CONFIG)

$(REVISION_BUILD)/eco1_timing_base.txt: $(BUILD)/6_final.def $(REVISION_BUILD)/eco1_edit.def flow/extract.tcl tools/views_timer.tcl
	$(call layout,$(ECO_SCRIPT),$(ECO_TIMING) ECO_TITLE=base FLOW_INPUT=$(BUILD)/6_final.odb,$@,$(REVISION_BUILD)/eco1_timing_base.log)

$(REVISION_BUILD)/eco1_timing.txt: $(REVISION_BUILD)/6_final.def flow/extract.tcl tools/views_timer.tcl
	$(call layout,$(ECO_SCRIPT),$(ECO_TIMING) ECO_TITLE=revision FLOW_INPUT=$(REVISION_BUILD)/6_final.odb,$@,$(REVISION_BUILD)/eco1_timing.log)

revision: $(REVISION_BUILD)/1_synth.v $(REVISION_BUILD)/6_final.gds $(REVISION_BUILD)/eco1_timing_base.txt $(REVISION_BUILD)/eco1_timing.txt $(REVISION_BUILD)/eco1_layers.txt
	cat $(REVISION_BUILD)/eco1.groups $(REVISION_BUILD)/eco1_timing_base.txt $(REVISION_BUILD)/eco1_timing.txt

.PHONY: revision

# Layers of each touched net before and after, which the frozen table's
# layer list follows. The listing must also fail on a DEF whose via it
# cannot read.
$(REVISION_BUILD)/eco1_layers.txt: $(BUILD)/6_final.def $(REVISION_BUILD)/6_final.def eco/net_layers.py
	sed -e 's/ VIA12$$/ VIAX12/' $(REVISION_BUILD)/6_final.def > $(REVISION_BUILD)/eco1_layers_fault.def
	! eco/net_layers.py $(BUILD)/6_final.def $(REVISION_BUILD)/eco1_layers_fault.def $(REVISION_BUILD)/eco1.touched \
	    > $(REVISION_BUILD)/eco1_layers_fault.log 2>&1
	grep -q "cannot parse 'VIAX12'" $(REVISION_BUILD)/eco1_layers_fault.log
	@echo "net_layers: a via that it cannot read fails as it should"
	rm $(REVISION_BUILD)/eco1_layers_fault.def
	eco/net_layers.py $(BUILD)/6_final.def $(REVISION_BUILD)/6_final.def $(REVISION_BUILD)/eco1.touched > $@.new
	mv $@.new $@
	cat $@

# ------------------------------------------------------------
# Spare check of the revision
# ------------------------------------------------------------

# Unused spares are held to the base's record and used ones to the ECO's.
# Both faults must fail: a used input back on its tie net, and an unused
# spare inverter untied.
REVISION_SPARES = FLOW_INPUT=$(REVISION_BUILD)/6_final.odb SPARE_RECORD=$(BUILD)/3_place.spares \
                  SCAN_RECORD=$(BUILD)/4_cts.chains ECO_RECORD=$(REVISION_BUILD)/eco1.record

eco-spares: $(REVISION_BUILD)/spare_check.txt
	tail -n 1 $<

$(REVISION_BUILD)/spare_check.txt: $(REVISION_BUILD)/6_final.def $(BUILD)/4_cts.def \
        scripts/spare_check.tcl $(STAGE_INPUTS) | $(REVISION_BUILD)/spare_faults.txt
	$(call layout,scripts/spare_check.tcl,$(REVISION_SPARES),$@,$(REVISION_BUILD)/spare_check.log)

$(REVISION_BUILD)/spare_faults.txt: $(REVISION_BUILD)/6_final.def $(BUILD)/4_cts.def \
        scripts/spare_check.tcl $(STAGE_INPUTS)
	rm -f $(REVISION_BUILD)/spare_fault_used_tied.txt $(REVISION_BUILD)/spare_fault_untie.txt
	! $(call layout,scripts/spare_check.tcl,SPARE_FAULT=used_tied $(REVISION_SPARES),$(REVISION_BUILD)/spare_fault_used_tied.txt,$(REVISION_BUILD)/spare_fault_used_tied.log)
	grep -q '^FAIL  spare_[0-9]*_[0-9]*_[A-Z]*[0-9] *input [A-Z0-9]* is on spare_[0-9]*_[0-9]*_\(low\|high\), not on .* of the ECO record$$' $(REVISION_BUILD)/spare_fault_used_tied.txt
	echo "spare_check: a used spare input back on its tie net fails as it should"
	! $(call layout,scripts/spare_check.tcl,SPARE_FAULT=untie $(REVISION_SPARES),$(REVISION_BUILD)/spare_fault_untie.txt,$(REVISION_BUILD)/spare_fault_untie.log)
	grep -q '^FAIL  spare_[0-9]*_[0-9]*_INV0 *input A is open' $(REVISION_BUILD)/spare_fault_untie.txt
	echo "spare_check: an unused spare inverter off its tie net fails as it should"
	grep -h '^FAIL  spare_' $(REVISION_BUILD)/spare_fault_used_tied.txt $(REVISION_BUILD)/spare_fault_untie.txt > $@

# ------------------------------------------------------------
# Views and checks of the revision
# ------------------------------------------------------------

# The base's rules, run on the revision's build folder. Its chains are the
# base's, since no flop moved, and its RTL is the patched copy.
REVISION_MAKE = FOURSTATE_BENCH=$(ECO_COPY)/checks/ofe_fourstate_tb.sv $(MAKE) BUILD=$(REVISION_BUILD) DESIGN=$(REVISION_DESIGN) FINAL_CHAINS=$(BUILD)/4_cts.chains \
                -o $(REVISION_BUILD)/6_final.def -o $(REVISION_BUILD)/6_final.gds

revision-views: $(REVISION_BUILD)/6_final.gds $(REVISION_DESIGN)
	$(REVISION_MAKE) views

revision-checks: revision $(REVISION_BUILD)/spare_check.txt revision-views $(REVISION_DESIGN)
	tail -n 1 $(REVISION_BUILD)/spare_check.txt
	$(REVISION_MAKE) check-project check-views

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

REVISION_PICTURE = $(REVISION_BUILD)/ofe_layout.png

revision-picture: $(REVISION_BUILD)/6_final.gds
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(REVISION_BUILD)/6_final.def PICTURE_PNG=$(REVISION_PICTURE) \
	    PICTURE_ECO_RECORD=$(REVISION_BUILD)/eco1.record PICTURE_ECO_NETS=$(REVISION_BUILD)/eco1.touched \
	    $(or $(PYTHON_EXE),python3) scripts/layout_picture.py > $(REVISION_BUILD)/picture.log 2>&1

.PHONY: eco-spares revision-views revision-checks revision-picture

# CI applies the patches and runs the revision's bench on RTL, so that a
# patch that no longer applies fails at once.
eco-ci: $(REVISION_DESIGN)
	signoff run $(REVISION_CONFIG) --only lock,design,bench

.PHONY: eco-ci
