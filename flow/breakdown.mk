# AREA BREAKDOWN OF A STAGE
# The cell area of a stage's database by cause, to be compared between attempts at the area
# goal: make area-breakdown BREAKDOWN_STAGE=5_1_grt. The layout tool writes its facts at SS
# (groups, repair buffers and their smallest sizes) and at FF (hold buffers), and the tables
# are printed from both. BREAKDOWN_SPEF replaces the extraction by a SPEF of the same layout.
BREAKDOWN_STAGE ?= 6_final
BREAKDOWN_LAYOUT ?= $(FINISH_RESULTS)/$(BREAKDOWN_STAGE).odb
BREAKDOWN_SPEF ?=
BREAKDOWN_OUT = $(FINISH_CHECKS)/area_breakdown_$(BREAKDOWN_STAGE)
BREAKDOWN_RUN = BREAKDOWN_LAYOUT=$(BREAKDOWN_LAYOUT) BREAKDOWN_LEFS="$(FINISH_LEFS)" BREAKDOWN_SDC=$(FLOW_SDC) \
  BREAKDOWN_RCX=$(ASAP7_DIR)/rcx_patterns.rules BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) \
  $(PNR_EXE) -threads $(CHECK_THREADS) -exit -no_init $(FINISH_ROOT)/scripts/area_breakdown.tcl

.PHONY: area-breakdown
area-breakdown:
	mkdir -p $(FINISH_CHECKS)
	BREAKDOWN_ROLE=slow BREAKDOWN_LIBS="$(FINISH_SLOW_LIBS)" BREAKDOWN_FACTS=$(BREAKDOWN_OUT)_slow.tsv $(BREAKDOWN_RUN) \
	  > $(BREAKDOWN_OUT)_slow.log 2>&1 || { tail -20 $(BREAKDOWN_OUT)_slow.log; exit 1; }
	BREAKDOWN_ROLE=fast BREAKDOWN_LIBS="$(FINISH_FAST_LIBS)" BREAKDOWN_FACTS=$(BREAKDOWN_OUT)_fast.tsv $(BREAKDOWN_RUN) \
	  > $(BREAKDOWN_OUT)_fast.log 2>&1 || { tail -20 $(BREAKDOWN_OUT)_fast.log; exit 1; }
	python3 $(FINISH_ROOT)/scripts/area_breakdown.py $(BREAKDOWN_OUT)_slow.tsv $(BREAKDOWN_OUT)_fast.tsv \
	  > $(BREAKDOWN_OUT).txt || { rm -f $(BREAKDOWN_OUT).txt; exit 1; }
	cat $(BREAKDOWN_OUT).txt
