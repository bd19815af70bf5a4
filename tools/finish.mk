# CLOCK TREE
# laypnr's tree builder gives every gated net its own subtree and balances it against the
# free-running branches. It spends skew on timing unless -max_skew is 0, which also keeps
# the tree out of later timing repair, and it copies clock gates unless told not to.
# Leaf clusters of up to 32 sinks within 50 um: at global route of the gated netlist the tree took
# 1,472 buffers against 1,492, the standard cells' estimate at the workload fell by 0.63 mW and the
# design area by 137 um2, for a skew of 50 ps against 31 ps when built (80 ps allowed).
CTS_TOOL_ARGS = -no_gate_clones -max_skew 0 -sink_clustering_size 32 -sink_clustering_max_diameter 50
CLOCK_BALANCE_TCL = $(FINISH_ROOT)/tools/balance_clock_tree.tcl

# ROUTER CLOSING PASS
# After detailed routing and after the routed ECO, the router's closing pass mends the
# markers left, and the marker report is written again.
ROUTE_FINISH_TCL = $(FINISH_ROOT)/tools/route_finish.tcl

# ROUTED REPAIR
# The router's own repair reroutes and extracts after each round of the ECO.
ECO_REPAIR_TCL = $(FINISH_ROOT)/tools/eco_repair.tcl

# OWN CHECKS IN THE LAYOUT TOOL
# Each reads a layout in a fresh session: $(1) is the .odb or .def, $(2) the parasitics.
CHECK_THREADS = 4

define run-clock-skew
CHECK_LAYOUT=$(1) CHECK_PARASITICS=$(2) CHECK_LIBS="$(FINISH_SLOW_LIBS)" CHECK_LEFS="$(FINISH_LEFS)" \
  CHECK_SDC=$(FLOW_SDC) CHECK_RC=$(ASAP7_DIR)/setRC.tcl CHECK_RCX=$(ASAP7_DIR)/rcx_patterns.rules \
  $(PNR_EXE) -threads $(CHECK_THREADS) -exit $(FINISH_ROOT)/scripts/clock_skew.tcl
endef

define run-slvt-share
CHECK_LAYOUT=$(1) CHECK_LIBS="$(FINISH_SLOW_LIBS)" CHECK_LEFS="$(FINISH_LEFS)" \
  $(PNR_EXE) -threads $(CHECK_THREADS) -exit $(FINISH_ROOT)/scripts/slvt_share.tcl
endef

# SIMULATIONS OF THE FINAL NETLIST
# Poppy runs the kit's cell models from X with their timing left out. The scan test
# generator and the simulator both run, so that a broken chain is reported by both.
define run-scan-shift
python3 $(FINISH_ROOT)/scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_REPORT) \
  --out $(FINISH_CHECKS)/scan; structure=$$?; \
poppy sim -f $(FINISH_CHECKS)/scan/files.f --top scan_shift_sim -nospecify --threads $(CHECK_THREADS); \
simulation=$$?; test $$structure -eq 0 -a $$simulation -eq 0
endef

define run-four-state-reset
poppy sim -f $(FINISH_CHECKS)/reset/files.f --top four_state_reset -nospecify --threads $(CHECK_THREADS)
endef

# ROUTING FIGURES
# Overflow is read from the router's messages after its last global route, which is a full
# one: GRT-9010 gives the edges over the capacity left after the reserve for detailed
# routing, and says whether all of them still have free tracks. Edges over the reserve pass
# only if every one has free tracks and the detailed router's last report has no marker,
# which shows that the reserve was not needed there. An edge without a free track fails.
define run-routing-check
awk '/^global_route( |$$)/ { seen = 1; edges = 0; spare = 1 } \
  seen && /GRT-9010/ { edges = $$3; spare = /all have free tracks/ } \
  END { if (!seen) { print "routing: FAIL: no global route in $(1)"; exit 1 } \
        print "overflow " edges " gcell edges over the reserve" (edges > 0 ? (spare ? ", all with free tracks" : ", some without a free track") : ""); \
        exit edges == 0 ? 0 : (spare ? 2 : 1) }' $(1); overflow=$$?; \
test -f $(2) || { echo "routing: FAIL: no report $(2)"; exit 1; }; \
markers=$$(grep -c "violation type" $(2)); \
echo "router markers $$markers"; grep "violation type" $(2) | sort | uniq -c; \
test $$markers -eq 0 -a \( $$overflow -eq 0 -o $$overflow -eq 2 \) && echo "routing: PASS" || { echo "routing: FAIL"; exit 1; }
endef
