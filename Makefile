TOP = rrg

# INSTALLED FLOW AND KITS
# CI may start with a bare environment, so the install locations have defaults.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
DESIGN_JSON = design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FUNC_SDC = constraints/rrg_func.sdc
SHIFT_SDC = constraints/rrg_shift.sdc
GRADE = constraints/grade.tcl
SIGNOFF_CONFIG = signoff/$(TOP).toml

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQ_DIR = build/eq/synth
EQ_NETLIST = $(SYNTH_NETLIST)

PLACED_DEF = build/flow/results/asap7/$(TOP)/base/3_place.def
PLACED_ODB = $(PLACED_DEF:.def=.odb)
PLACED_NETLIST = $(PLACED_DEF:.def=.v)
EARLY_DIR = build/signoff/$(TOP).early
SIGNOFF_BUILD = synth equivalence place cts final
CI_DIR = build/ci
CLEAN_DIRS = $(SYNTH_DIR) build/eq build/signoff $(CI_DIR)

# CONTENT STAMPS
# Synthesis, equivalence and each stage of the layout run again when the content of their inputs changes, not
# their dates. Each stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they
# differ. Inputs that other stages make are built before they are hashed. Settings are written without quotes.
define stamp-rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(subst ',,$(subst ",,$(3)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk
-include flow/place.mk
-include flow/finish.mk
-include flow/handoff.mk

.PHONY: all synth equivalence equivalence-placed early bench model signoff ci clean handoff FORCE
all: synth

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

# The placed netlist holds the scan flops and the stitched chains, and is proved against the same RTL.
equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=build/eq/placed

$(PLACED_NETLIST): $(PLACED_DEF)
	$(write-placed-netlist)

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

# FORMAL PROOFS
-include tb/proofs/proofs.mk

# PROTOCOL MODELS
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model/murphi/model.mk does not exist yet"; exit 1
endif

# SIGN-OFF
# The command judges the layout, and the own layout checks run whatever its verdict; a miss in either fails
# the target. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

signoff: $(SIGNOFF_BUILD)
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k finish-checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every step runs that can, and a step whose input failed counts as failed. Each passed step leaves a file in
# CI_DIR, so the summary also counts the steps that never started. The function checks, whose mutants are the
# longest step, run beside synthesis and placement with ten jobs, and the three checks of the placed design
# run side by side once it is placed.
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
CI_FUNCTION_JOBS = 10
CI_STEPS = function synth place equivalence early floorplan
CI_JOBS = 4

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@-$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(CI_STEPS:%=ci-%)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if test -f $(CI_DIR)/$$step; then echo "PASS  $$step"; passed=$$((passed + 1)); \
	    else echo "FAIL  $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(CI_STEPS:%=ci-%)
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function -j $(CI_FUNCTION_JOBS)
	@touch $(CI_DIR)/function

ci-synth: $(SYNTH_NETLIST)
	@touch $(CI_DIR)/synth

# The flow's own make runs its stages as separate goals, which must not start together.
ci-place: ci-synth
	$(MAKE) --no-print-directory -j 1 -S place
	@touch $(CI_DIR)/place

ci-equivalence: ci-place
	$(MAKE) --no-print-directory equivalence-placed
	@touch $(CI_DIR)/equivalence

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci-early -j 4
	@touch $(CI_DIR)/early

ci-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan
	@touch $(CI_DIR)/floorplan

clean:
	rm -rf $(CLEAN_DIRS)
