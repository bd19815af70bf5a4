# HAND-OFF VIEWS
# The routed database is taken as make finish left it and never rebuilt here, so that a copy
# elsewhere (FINISH_WORK) serves as well.
HANDOFF_DIR ?= $(FINISH_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(FINISH_RESULTS)/6_final.odb
HANDOFF_INPUTS = $(HANDOFF_DB) $(FINAL_DEF) $(FINAL_GDS)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_LAYOUT = $(PNR_EXE) -threads $(CHECK_THREADS) -no_init -exit

HANDOFF_VIEWS = rrg.gds rrg.v rrg_physical.v $(HANDOFF_CORNERS:%=rrg_%.spef) $(HANDOFF_MODES:%=rrg_%.sdc) \
  $(HANDOFF_CORNERS:%=rrg_%.lib) rrg.lef rrg_pin_order.csv
HANDOFF_READBACKS = timing_func_ss timing_shift_ff timing_func_tt $(HANDOFF_CORNERS:%=liberty_%) physical_netlist layout

# The manifest goes first and is written last, so that one stands only beside views that were all
# read back.
.PHONY: handoff
handoff:
	rm -f $(HANDOFF_DIR)/manifest.txt
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/manifest.txt

# ROUTED DATABASE
# Its content, not its date, decides what is written again. Nothing here rebuilds it.
$(HANDOFF_WORK)/routed.sha: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: no $$file, run make finish first"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
# The layout as sign-off judged it. The kit has no layout of the SRAMs, so their cells are empty.
$(HANDOFF_DIR)/rrg.gds: $(HANDOFF_WORK)/routed.sha
	cp $(FINAL_GDS) $@

# NETLISTS
$(HANDOFF_DIR)/rrg.v $(HANDOFF_DIR)/rrg_physical.v &: $(HANDOFF_WORK)/routed.sha $(FINISH_ROOT)/flow/netlists.tcl
	VIEW_DB=$(HANDOFF_DB) VIEW_OUT=$(HANDOFF_DIR) \
	  $(HANDOFF_LAYOUT) $(FINISH_ROOT)/flow/netlists.tcl > $(HANDOFF_WORK)/netlists.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlists.log; exit 1; }

# PARASITICS
# One run a corner. The kit has one set of extraction rules, so the three files agree.
HANDOFF_RULES = $(ASAP7_DIR)/rcx_patterns.rules

$(HANDOFF_DIR)/rrg_%.spef: $(HANDOFF_WORK)/routed.sha $(FINISH_ROOT)/flow/extract.tcl
	VIEW_DB=$(HANDOFF_DB) VIEW_RULES=$(HANDOFF_RULES) VIEW_SPEF=$@ \
	  $(HANDOFF_LAYOUT) $(FINISH_ROOT)/flow/extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1; }

# CONSTRAINTS
# Each mode is written flat with its grade settings, and a copy without driving cells serves the
# Liberty views.
$(HANDOFF_DIR)/rrg_%.sdc $(HANDOFF_WORK)/rrg_%_undriven.sdc: $(HANDOFF_DIR)/rrg_ss.spef $(HANDOFF_DIR)/rrg_ff.spef \
  $(FINISH_ROOT)/constraints/rrg_%.sdc $(FINISH_ROOT)/constraints/grade.tcl $(FINISH_ROOT)/flow/flatten_sdc.tcl
	VIEW_SLOW_LIBS="$(FINISH_SLOW_LIBS)" VIEW_FAST_LIBS="$(FINISH_FAST_LIBS)" VIEW_DB=$(HANDOFF_DB) \
	  VIEW_SLOW_SPEF=$(HANDOFF_DIR)/rrg_ss.spef VIEW_FAST_SPEF=$(HANDOFF_DIR)/rrg_ff.spef \
	  VIEW_MODE_SDC=$(FINISH_ROOT)/constraints/rrg_$*.sdc VIEW_GRADE=$(FINISH_ROOT)/constraints/grade.tcl \
	  VIEW_OUT=$(HANDOFF_DIR)/rrg_$*.sdc VIEW_OUT_UNDRIVEN=$(HANDOFF_WORK)/rrg_$*_undriven.sdc \
	  $(HANDOFF_LAYOUT) $(FINISH_ROOT)/flow/flatten_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/rrg_$*.sdc; tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# LIBERTY AND ABSTRACT
# One run a corner, from the functional constraints. The abstract comes with the SS view.
define write-liberty
VIEW_LIBS="$(2)" VIEW_ROLE=$(3) VIEW_CORNER=$(1) VIEW_DB=$(HANDOFF_DB) \
  VIEW_SDC=$(HANDOFF_WORK)/rrg_func_undriven.sdc VIEW_SPEF=$(HANDOFF_DIR)/rrg_$(1).spef VIEW_OUT=$(HANDOFF_DIR) \
  $(HANDOFF_LAYOUT) $(FINISH_ROOT)/flow/views.tcl > $(HANDOFF_WORK)/liberty_$(1).log 2>&1 \
  || { rm -f $(HANDOFF_DIR)/rrg_$(1).lib; tail -20 $(HANDOFF_WORK)/liberty_$(1).log; exit 1; }
endef

LIBERTY_INPUTS = $(HANDOFF_WORK)/rrg_func_undriven.sdc $(FINISH_ROOT)/flow/views.tcl
HANDOFF_TYPICAL_LIBS = $(wildcard $(foreach vt,LVT RVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*)) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

$(HANDOFF_DIR)/rrg_ss.lib $(HANDOFF_DIR)/rrg.lef &: $(HANDOFF_DIR)/rrg_ss.spef $(LIBERTY_INPUTS)
	$(call write-liberty,ss,$(FINISH_SLOW_LIBS),slow)

$(HANDOFF_DIR)/rrg_tt.lib: $(HANDOFF_DIR)/rrg_tt.spef $(LIBERTY_INPUTS)
	$(call write-liberty,tt,$(HANDOFF_TYPICAL_LIBS),typical)

$(HANDOFF_DIR)/rrg_ff.lib: $(HANDOFF_DIR)/rrg_ff.spef $(LIBERTY_INPUTS)
	$(call write-liberty,ff,$(FINISH_FAST_LIBS),fast)

# PIN ORDER
$(HANDOFF_DIR)/rrg_pin_order.csv: $(HANDOFF_WORK)/routed.sha $(FINISH_ROOT)/scripts/pin_order.py
	python3 $(FINISH_ROOT)/scripts/pin_order.py $(FINAL_DEF) --out $@.new
	mv $@.new $@

# READBACK
# Netlist, constraints and parasitics are read by the open timer, each constraint file and each
# parasitics file once, and each Liberty view with a wrapper around the block. The open layout tool
# reads the physical netlist, and KLayout the GDS and the abstract.
HANDOFF_TIMER = sta -no_init -no_splash -exit
HANDOFF_READER = openroad -no_init -no_splash -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

define read-timing
READBACK_LIBS="$(4)" READBACK_NETLIST=$(HANDOFF_DIR)/rrg.v READBACK_SDC=$(HANDOFF_DIR)/rrg_$(1).sdc \
  READBACK_SPEF=$(HANDOFF_DIR)/rrg_$(2).spef READBACK_ROLE=$(3) \
  $(HANDOFF_TIMER) $(FINISH_ROOT)/scripts/readback_timing.tcl > $@.log 2>&1 \
  || { tail -20 $@.log; exit 1; }
grep "^readback_timing" $@.log | tee $@
endef

$(HANDOFF_WORK)/timing_func_ss.txt: $(HANDOFF_DIR)/rrg.v $(HANDOFF_DIR)/rrg_func.sdc $(HANDOFF_DIR)/rrg_ss.spef \
  $(FINISH_ROOT)/scripts/readback_timing.tcl
	$(call read-timing,func,ss,slow,$(FINISH_SLOW_LIBS))

$(HANDOFF_WORK)/timing_func_tt.txt: $(HANDOFF_DIR)/rrg.v $(HANDOFF_DIR)/rrg_func.sdc $(HANDOFF_DIR)/rrg_tt.spef \
  $(FINISH_ROOT)/scripts/readback_timing.tcl
	$(call read-timing,func,tt,typical,$(HANDOFF_TYPICAL_LIBS))

$(HANDOFF_WORK)/timing_shift_ff.txt: $(HANDOFF_DIR)/rrg.v $(HANDOFF_DIR)/rrg_shift.sdc $(HANDOFF_DIR)/rrg_ff.spef \
  $(FINISH_ROOT)/scripts/readback_timing.tcl
	$(call read-timing,shift,ff,fast,$(FINISH_FAST_LIBS))

$(HANDOFF_WORK)/liberty_%.txt: $(HANDOFF_DIR)/rrg_%.lib $(HANDOFF_DIR)/rrg.v $(FINISH_ROOT)/scripts/readback_liberty.tcl
	READBACK_LIBERTY=$< READBACK_NETLIST=$(HANDOFF_DIR)/rrg.v READBACK_WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_TIMER) $(FINISH_ROOT)/scripts/readback_liberty.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep "^readback_liberty" $@.log | tee $@

$(HANDOFF_WORK)/physical_netlist.txt: $(HANDOFF_DIR)/rrg_physical.v $(FINISH_ROOT)/scripts/readback_netlist.tcl
	READBACK_LEFS="$(FINISH_LEFS)" READBACK_NETLIST=$< READBACK_DEF=$(FINAL_DEF) \
	  $(HANDOFF_READER) $(FINISH_ROOT)/scripts/readback_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep "^readback_netlist" $@.log | tee $@

$(HANDOFF_WORK)/layout.txt: $(HANDOFF_DIR)/rrg.gds $(HANDOFF_DIR)/rrg.lef $(HANDOFF_DIR)/rrg.v \
  $(HANDOFF_DIR)/rrg_physical.v $(FINISH_ROOT)/scripts/readback_layout.py
	$(HANDOFF_PYTHON) $(FINISH_ROOT)/scripts/readback_layout.py --gds $(HANDOFF_DIR)/rrg.gds --lef $(HANDOFF_DIR)/rrg.lef \
	  --netlist $(HANDOFF_DIR)/rrg.v --physical $(HANDOFF_DIR)/rrg_physical.v > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	cp $@.log $@

# MANIFEST
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%) $(HANDOFF_READBACKS:%=$(HANDOFF_WORK)/%.txt)
	{ echo "commit $$(git -C $(FINISH_ROOT) rev-parse HEAD 2>/dev/null || echo unknown)"; \
	  if test -n "$$(git -C $(FINISH_ROOT) --no-optional-locks status --porcelain)"; then \
	    echo "tree dirty: the views come from uncommitted changes"; else echo "tree clean"; fi; \
	  sed 's/^/routed /' $(HANDOFF_WORK)/routed.sha; \
	  echo; \
	  cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	    printf '%-22s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	  done; \
	} > $@.new
	mv $@.new $@
	cat $@
