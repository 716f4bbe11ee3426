# ============================================================
# eco1.mk
# Metal revision 1 of the released bases
# ============================================================

# The revision is made on each block's release 2.2 database. Its RTL, bench
# and model changes are patches, applied to a copy below build/, so that no
# file that the base reads changes and make rebuilds the base as released.
ECO_PATCHES := eco/metal1/rtl.patch eco/metal1/model.patch eco/metal1/bench.patch
ECO_SOURCES := $(shell git ls-files rtl tb model 2>/dev/null)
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

# The released synthesis script on the patched copy; the netlist is the
# revision's reference for the equivalence proof.
REVISION_SYNTH := $(REVISION_BUILD)/synth

$(REVISION_BUILD)/1_synth.v: $(REVISION_DESIGN) tools/synth.tcl constraints/func.sdc $(KIT_DIR)/.ready
	mkdir -p $(REVISION_SYNTH)
	scripts/design_info.py $(REVISION_DESIGN) files > $(REVISION_SYNTH)/files.txt
	scripts/design_info.py $(REVISION_DESIGN) defines > $(REVISION_SYNTH)/defines.txt
	$(call synthesize,$(REVISION_SYNTH),$(REVISION_SYNTH)/files.txt,$(REVISION_SYNTH)/defines.txt)
	cp $(REVISION_SYNTH)/ofe.v $@

eco-synth: $(REVISION_BUILD)/1_synth.v

.PHONY: eco-source eco-bench eco-synth
