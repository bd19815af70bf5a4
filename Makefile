TOP = rrg
DESIGN_JSON = design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FUNC_SDC = constraints/rrg_func.sdc
SHIFT_SDC = constraints/rrg_shift.sdc
GRADE = constraints/grade.tcl
SIGNOFF_CONFIG = signoff/$(TOP).toml

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQ_DIR = build/eq
EQ_NETLIST = $(SYNTH_NETLIST)

PLACED_DEF = build/flow/results/asap7/$(TOP)/base/3_place.def
EARLY_DIR = build/signoff/$(TOP).early
SIGNOFF_BUILD = synth equivalence
CLEAN_DIRS = $(SYNTH_DIR) $(EQ_DIR) build/signoff

include tools/tools.mk
-include flow/place.mk

.PHONY: all synth equivalence early bench model signoff clean FORCE
all: synth

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Each stamp holds the hashes of
# a stage's inputs and settings, and is rewritten only when they differ. Inputs that other stages make are
# built before they are hashed.
define stamp-rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(GRADE) $(SYNTH_LIBS) tools/synth.tcl tools/tools.mk
$(eval $(call stamp-rule,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	$(run-synthesis)

# EQUIVALENCE
EQ_INPUTS = $(EQ_NETLIST) $(RTL_FILES) $(SYNTH_LIBS) tools/equivalence.yaml tools/tools.mk
$(eval $(call stamp-rule,$(EQ_DIR)/inputs.sha,$(EQ_INPUTS),$(EQ_SETTINGS)))

equivalence: $(EQ_DIR)/equivalent

$(EQ_DIR)/equivalent: $(EQ_DIR)/inputs.sha
	$(run-equivalence)

# EARLY SIGN-OFF
# Constraints are judged on the placed design once it exists, else on the synthesized netlist.
EARLY_INPUT = $(firstword $(wildcard $(PLACED_DEF)) $(SYNTH_NETLIST))

early: $(if $(wildcard $(PLACED_DEF)),,$(SYNTH_NETLIST))
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_DIR) -j 4

# TESTBENCH
ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
bench:
	@test -f scripts/run_bench.sh || { echo "scripts/run_bench.sh does not exist yet"; exit 1; }
	bash scripts/run_bench.sh
endif

# PROTOCOL MODELS
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model/murphi/model.mk does not exist yet"; exit 1
endif

# SIGN-OFF
signoff: $(SIGNOFF_BUILD)
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(CLEAN_DIRS)
