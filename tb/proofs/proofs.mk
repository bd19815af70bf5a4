# SOURCES
# The proof reads the RTL list of synthesis. A stand-in of tb/proofs takes the place of the RTL file that defines
# the same module, and the clock gate cell comes from its simulation model.
PROOF_DIR = build/proofs
PROOF_STANDINS = tb/proofs/gated_register.sv tb/proofs/memories.sv
PROOF_CELLS = tb/models/ICGx2_ASAP7_75t_L.sv
CLEAN_DIRS += $(PROOF_DIR)

# A pass takes about 30 minutes, so the limit leaves room for a slower machine.
PROOF_TIMEOUT = 5400

.PHONY: proof-tick-reset

# TICK RESET
TICK_RESET_SBY = $(PROOF_DIR)/tick_reset.sby
TICK_RESET_SOURCES = $(PROOF_CELLS) $(PROOF_STANDINS) tb/proofs/tick_reset.sv

$(TICK_RESET_SBY): $(DESIGN_JSON) $(RTL_FILES) $(TICK_RESET_SOURCES) FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(PROOF_STANDINS) | paste -sd '|'); \
	test -n "$$modules" || { echo "no module found in $(PROOF_STANDINS)"; exit 1; }; \
	files="$$(grep -LE "^module ($$modules)\b" $(abspath $(RTL_FILES))) $(abspath $(TICK_RESET_SOURCES))"; \
	{ printf '[options]\nmode prove\ndepth 3\ntimeout %s\n\n' $(PROOF_TIMEOUT); \
	  printf '[engines]\nsmtbmc yices\n\n'; \
	  printf '[script]\nread_slang'; \
	  for file in $$files; do printf ' %s' $$(basename $$file); done; \
	  printf ' --top tick_reset_proof\nprep -top tick_reset_proof\n\n'; \
	  printf '[files]\n'; \
	  printf '%s\n' $$files; } > $@

# Only a PASS in the status file counts. A missing tool, an error, a timeout or an unknown result fails.
proof-tick-reset: $(TICK_RESET_SBY)
	@rm -rf $(PROOF_DIR)/tick_reset
	@status=0; sby -f -d $(PROOF_DIR)/tick_reset $< || status=$$?; \
	result=$$(cut -d ' ' -f 1 $(PROOF_DIR)/tick_reset/status 2>/dev/null); \
	echo "tick reset proof: $${result:-no result}, sby exit code $$status"; \
	test $$status -eq 0 && test "$$result" = PASS
