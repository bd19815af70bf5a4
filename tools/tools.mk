# TOOLS
SYNTH_TOOL = gatesyn
EQUIV_TOOL = eqcheck
SIM_TOOL = poppy
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# SS LIBRARIES
# Run-time copies without gzip. The standard cells come first and set ps and fF, the SRAM views last.
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_DIR = build/synth/lib
KIT_LIB_NAMES = \
    $(foreach vt,LVT RVT SLVT, \
        asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123 \
        asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
        asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 \
        asap7sc7p5t_AO_$(vt)_SS_nldm_211120 \
        asap7sc7p5t_OA_$(vt)_SS_nldm_211120) \
    fakeram_256x64 \
    fakeram_256x128
SYNTH_LIBS = $(KIT_LIB_NAMES:%=$(SYNTH_LIB_DIR)/%.lib)

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
# The netlist, its reports and the inner stages for the equivalence check go to SYNTH_DIR.
SYNTH_THREADS = 8
SYNTH_PARAMETERS =
SYNTH_SETTINGS = $(TOOL_VERSIONS) $(SYNTH_PARAMETERS)

define run-synthesis
@rm -rf $(SYNTH_DIR)/stages
@echo "synthesis of $(TOP) into $(SYNTH_DIR), log in $(SYNTH_DIR)/synth.log"
@SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=$(FUNC_SDC) \
SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
    $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
@awk -f tools/cell_counts.awk $@ > $(SYNTH_DIR)/units.txt
@cat $(SYNTH_DIR)/units.txt
endef

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with its inputs in in/. Scan outputs leave both sides, since the chains are stitched only in the layout.
EQ_THREADS = 8
EQ_BUDGET_S = 1200
EQ_SETTINGS = $(TOOL_VERSIONS) $(SYNTH_PARAMETERS) $(EQ_BUDGET_S)
EQ_REMOVED_PORTS = scan_out

define run-equivalence
rm -rf $(EQ_DIR)/in $(EQ_DIR)/equivalent
mkdir -p $(EQ_DIR)/in
$(SYNTH_TOOL) ref --top $(TOP) $(SYNTH_LIBS:%=--lib %) $(SYNTH_PARAMETERS:%=-G %) \
    $(EQ_REMOVED_PORTS:%=--remove-port %) --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
    > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
TOP=$(TOP) PORTS="$(EQ_REMOVED_PORTS)" perl -0777 -p tools/remove_ports.pl \
    $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
{ cat tools/equivalence.yaml; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "threads: $(EQ_THREADS)"; \
  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))]"; \
} > $(EQ_DIR)/job.yaml
cd "$$(realpath $(EQ_DIR))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.txt 2>&1; \
    status=$$?; grep -E "Verdict|diagnosis" eqcheck.txt; exit $$status
touch $(EQ_DIR)/equivalent
endef

# PLACED NETLIST
# Only the router reads its own database, so it writes the placed netlist. Tap cells have no function and no
# Liberty view, and stay out of it.
PLACED_NETLIST_DROPPED = TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

define write-placed-netlist
printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(abspath $(PLACED_ODB)) "$(PLACED_NETLIST_DROPPED)" \
    $(abspath $@) > $@.tcl
$(PNR_EXE) -no_init -no_splash -exit $@.tcl > $@.log 2>&1 || { rm -f $@; cat $@.log; exit 1; }
test -s $@
endef

comma = ,
space = $(subst x,,x x)

# SIMULATOR
SIM_RUN = $(SIM_TOOL) sim
SIM_VERILATE = $(SIM_TOOL) verilate
