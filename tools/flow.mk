# ============================================================
# flow.mk
# Tool commands behind the make targets
# ============================================================
# Synthesis is gatesyn, layout is laypnr, equivalence is eqcheck and the
# simulator is poppy. Nothing outside tools/ names them.

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
PROOF_TOOL   := eqcheck

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# SYNTH_THREADS, where set, caps the threads of a run.
# DEFINES is a file of NAME=VALUE lines, the design description's defines.
# $(call synthesize,OUT_DIR,FILE_LIST,DEFINES)
define synthesize
	KIT_DIR=$(KIT_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_SDC=constraints/func.sdc \
	    $(if $(SYNTH_THREADS),SYNTH_THREADS=$(SYNTH_THREADS)) \
	    $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
endef

# Counting run: the same script with the named modules kept apart, so that
# every made-up cell name begins with its unit's path.
# $(call synthesize_units,OUT_DIR,FILE_LIST,DEFINES,MODULES)
define synthesize_units
	KIT_DIR=$(KIT_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_SDC=constraints/func.sdc SYNTH_KEEP="$(4)" \
	    $(if $(SYNTH_THREADS),SYNTH_THREADS=$(SYNTH_THREADS)) \
	    $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
endef

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# A constraint that names nothing, or does nothing, fails the stage.
# $(call layout,SCRIPT,INPUT_VARIABLE=INPUT,OUTPUT,LOG)
define layout
	KIT_DIR=$(KIT_DIR) $(2) FLOW_OUTPUT=$(3) \
	    $(LAYOUT_TOOL) -exit $(1) > $(4) 2>&1 \
	    || { grep -E 'ERROR|Error' $(4) | tail -20; exit 1; }
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(4)
endef

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

# The prover refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one level below.
# The reference reads the same defines as the netlist's synthesis; STAGES
# holds the hints of the synthesis that made the netlist.
# $(call prove,WORK_DIR,NETLIST,FILE_LIST,DEFINES,STAGES)
define prove
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH_TOOL) ref --top ofe $$(sed -e 's/^/-D/' $(4)) --lib $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	    --lib $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
	    --lib $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib --remove-port scan_out \
	    -o $(1)/inputs/reference.v $$(cat $(3)) > $(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
	tools/strip_scan_outputs.tcl $(2) $(1)/inputs/netlist.v
	sed -e 's|@STAGES@|$(5)|' -e 's|@LIBS@|$(LIBERTY_LIST)|' \
	    tools/equivalence.yaml > $(1)/job.yaml
	cd $(1) && $(PROOF_TOOL) --config job.yaml > proof.log 2>&1 \
	    || { tail -30 proof.log; exit 1; }
	tail -3 $(1)/proof.log
endef
