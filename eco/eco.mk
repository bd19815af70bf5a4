# FUNCTIONAL ECO 1
# The released sources stay as they are. The patches apply to a copy under build/eco/src, and the patched
# design description names that copy.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN_JSON = $(ECO_DIR)/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
# The released files are read from design.json itself: in a sub-make that is given the patched description,
# RTL_FILES names the patched copy, and the copy's stamp would then change at every call and remake the copy
# under a run that reads it.
ECO_RELEASED_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_SOURCES = design.json $(ECO_RELEASED_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*) $(wildcard model/*.sv) \
              $(ECO_PATCHES) eco/eco.mk eco/design_json.py

.PHONY: eco-src
eco-src: $(ECO_DESIGN_JSON)

$(eval $(call stamp-rule,$(ECO_DIR)/src.sha,$(ECO_SOURCES),))

$(ECO_DESIGN_JSON): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	python3 eco/design_json.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# PATCHED SYNTHESIS
ECO_NETLIST = $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-synth
eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_DESIGN_JSON)

# The sub-make decides whether synthesis runs again, by content. Inside it the netlist is the synthesis
# target itself.
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_NETLIST): eco-synth ;
endif

# CONES
# The owner flops are new. The stage 2 entry and the read-end flag of stage 3 keep their flops and take new
# inputs. Every other register keeps its released logic. The tag map's check bits (write data bits 57 to 63)
# are parities of unchanged fields that synthesis built another way in the patched netlist, and sign-off's
# equivalence proof left one or another of the released cones against them undecided (bits 59 and 60 in two
# runs), so those macro inputs take the patched cones too.
ECO_PREFIX = eco1_
ECO_CHANGED = u_cmp_ingress.s2_entry* u_hdr_build.s3_ends_read*
ECO_CHANGED_PINS = $(foreach bit,57 58 59 60 61 62 63,u_cmp_ingress.u_tag_map.u_macro/wd_in[$(bit)])
ECO_CONES = $(ECO_DIR)/cones.tcl
ECO_LEFS = $(filter-out %asap7_tech_1x_201209.lef,$(FINISH_LEFS))

$(eval $(call stamp-rule,$(ECO_DIR)/cones.sha,$(SYNTH_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py,$(ECO_CHANGED) $(ECO_CHANGED_PINS) $(ECO_PREFIX)))
$(ECO_DIR)/cones.sha: eco-synth $(SYNTH_NETLIST)

$(ECO_CONES): $(ECO_DIR)/cones.sha
	python3 scripts/eco_cones.py --released $(SYNTH_NETLIST) --patched $(ECO_NETLIST) $(ECO_LEFS:%=--lef %) \
	  $(ECO_CHANGED:%=--changed '%') $(ECO_CHANGED_PINS:%=--changed-pin '%') --prefix $(ECO_PREFIX) --tcl $@.new \
	  | tee $(ECO_DIR)/cones.txt
	mv $@.new $@

# LAYOUT STAGES
# The final views take their constraints from the routing stage's file, under the flow's name for it.
# The ECO is a variant of the clock tree and routing flow that starts from the released routed database. Its
# own stages patch the netlist and place the new cells, repair the new logic and route the changed nets; the
# routed mend, the routed repair, the second mend and the final views are the release's stages.
ECO_VARIANT = eco1
ECO_RESULTS = $(FINISH_WORK)/results/asap7/rrg/$(ECO_VARIANT)
ECO_REPORTS = $(FINISH_WORK)/reports/asap7/rrg/$(ECO_VARIANT)
ECO_LOGS = $(FINISH_WORK)/logs/asap7/rrg/$(ECO_VARIANT)
ECO_STAMPS = $(ECO_RESULTS)/stamps
RELEASE_RESULTS = $(FINISH_WORK)/results/asap7/rrg/$(FLOW_VARIANT)

# New cells are placed at the density of the released placement. Leaf buffers take 24 flops, as the scan
# enable tree does, and one of six sizes. They hang from branches whose leaves arrive within 25 ps of the mean,
# at most two on one branch and none over 30 um from it; the others go four to a copy of a branch driver, at
# most two copies on one net, so that no clock pin's transition passes 80 ps. Setup is repaired 20 ps beyond zero before routing.
ECO_SETTINGS = \
  ECO_CONES_TCL=$(abspath $(ECO_CONES)) \
  ECO_TIMING_REPAIR_TCL=$(ECO_TIMING_REPAIR_TCL) \
  ECO_PREFIX=$(ECO_PREFIX) \
  ECO_PLACE_DENSITY=0.7 \
  ECO_LEAF_BUFFER=BUFx6f_ASAP7_75t_L \
  ECO_LEAF_FANOUT=24 \
  ECO_LEAF_WINDOW=25 \
  ECO_LEAF_SHARE=2 \
  ECO_LEAF_REACH=30 \
  ECO_COPY_LEAVES=4 \
  ECO_COPY_SHARE=2 \
  ECO_LEAF_SIZES="BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  ECO_SETUP_MARGIN=20

ECO_ORFS = $(MAKE) --no-print-directory -C $(FINISH_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FINISH_ROOT)/flow/config.mk WORK_HOME=$(FINISH_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(PNR_EXE) \
  $(FINISH_SETTINGS) $(ECO_SETTINGS)

.PHONY: eco-start eco-patch eco-repair eco-route eco-final
eco-start: $(ECO_RESULTS)/7_0_start.odb

$(eval $(call stamp-rule,$(ECO_STAMPS)/eco_start.sha,$(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc,))
$(ECO_STAMPS)/eco_start.sha: $(RELEASE_RESULTS)/6_final.def

$(ECO_RESULTS)/7_0_start.odb: $(ECO_STAMPS)/eco_start.sha
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/7_0_start.sdc
	cp $(RELEASE_RESULTS)/6_final.odb $@

eco-patch: $(ECO_RESULTS)/7_1_patch.odb

$(eval $(call stamp-rule,$(ECO_STAMPS)/eco_patch.sha,$(ECO_RESULTS)/7_0_start.odb $(ECO_CONES) flow/eco1_patch.tcl flow/scan.tcl \
  $(FINISH_CONFIG),$(FINISH_SETTINGS) $(ECO_SETTINGS)))
$(ECO_RESULTS)/7_1_patch.odb: $(ECO_STAMPS)/eco_patch.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(FINISH_ROOT)/flow/eco1_patch.tcl RUN_LOG_NAME_STEM=7_1_patch

eco-repair: $(ECO_RESULTS)/7_2_repair.odb

$(eval $(call stamp-rule,$(ECO_STAMPS)/eco_repair.sha,$(ECO_RESULTS)/7_1_patch.odb flow/eco1_repair.tcl flow/scan_enable.tcl $(ECO_TIMING_REPAIR_TCL) \
  $(FINISH_CONFIG),$(FINISH_SETTINGS) $(ECO_SETTINGS)))
$(ECO_RESULTS)/7_2_repair.odb: $(ECO_STAMPS)/eco_repair.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(FINISH_ROOT)/flow/eco1_repair.tcl RUN_LOG_NAME_STEM=7_2_repair

eco-route: $(ECO_RESULTS)/7_3_route.odb

$(eval $(call stamp-rule,$(ECO_STAMPS)/eco_route.sha,$(ECO_RESULTS)/7_2_repair.odb flow/eco1_route.tcl flow/route.tcl \
  $(ROUTE_FINISH_TCL) $(FINISH_CONFIG),$(FINISH_SETTINGS) $(ECO_SETTINGS)))
$(ECO_RESULTS)/7_3_route.odb: $(ECO_STAMPS)/eco_route.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(FINISH_ROOT)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=7_3_route \
	  ROUTE_DRC_REPORT=$(ECO_REPORTS)/7_3_route_drc.rpt
	cp $(ECO_RESULTS)/7_3_route.sdc $(ECO_RESULTS)/5_route.sdc

# The release's later stages, run on the ECO's variant.
ECO_FINISH = $(MAKE) --no-print-directory FINISH_VARIANT=$(ECO_VARIANT) ROUTED_STEM=7_3_route \
  ROUTED_DRC=$(ECO_REPORTS)/7_3_route_drc.rpt GLOBAL_ROUTE_LOG=$(ECO_LOGS)/7_3_route.log

eco-final: $(ECO_RESULTS)/7_3_route.odb
	$(ECO_FINISH) final

# OWN CHECKS ON THE ECO'S LAYOUT
# The release's routed checks, and the floorplan check with the routed ECO in place of the placement, which
# holds the scan chains to their ports, domains and balance. The ECO adds about 1,800 um2 of cells to the
# released outline, whose routed layout already stood at 63.2%, so its utilization is held to 70% in place of
# the 65% that the release's placement keeps; its routing is judged by the routing check.
ECO_UTILIZATION_LIMIT = 70
.PHONY: eco-finish-checks eco-check-floorplan
eco-finish-checks: eco-final
	@status=0; $(ECO_FINISH) -k finish-checks || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	exit $$status

eco-check-floorplan: eco-final
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(ECO_RESULTS)/6_final.def FLOW_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  PLACED_UTILIZATION_LIMIT=$(ECO_UTILIZATION_LIMIT) \
	  openroad -exit -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# HAND-OFF VIEWS OF THE ECO
# make handoff writes the views of both layouts, the ECO's into their own folder.
ECO_HANDOFF_DIR = $(abspath build/handoff-eco1)

.PHONY: eco-handoff
eco-handoff: eco-final
	$(ECO_FINISH) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR)

ifeq ($(FINISH_VARIANT),$(FLOW_VARIANT))
handoff: eco-handoff
endif

# FROZEN TABLE
# The sign-off level's [frozen] table lists by name each released cell that the ECO removed, moved or resized.
# It is generated from the routed DEFs and committed; make eco-frozen writes it again, and make
# eco-frozen-check fails where the committed table differs from the built layout's.
ECO_FROZEN = signoff/rrg_eco1.frozen.toml
ECO_ADDED_PATTERNS = eco1_* u_read_issue.owner* u_read_issue.issued_generation* u_cmp_ingress.s2_owner_generation*
ECO_START_DEF = build/flow_cts/results/asap7/rrg/$(FLOW_VARIANT)/6_final.def

define run-eco-frozen
python3 scripts/eco_frozen.py --start $(ECO_START_DEF) --final $(ECO_RESULTS)/6_final.def \
  --start-name $(ECO_START_DEF) --removed $(ECO_REPORTS)/eco1_removed.txt $(ECO_ADDED_PATTERNS:%=--added-pattern '%')
endef

.PHONY: eco-frozen eco-frozen-check
eco-frozen: eco-final
	$(run-eco-frozen) > $(ECO_FROZEN).new
	mv $(ECO_FROZEN).new $(ECO_FROZEN)

eco-frozen-check: eco-final
	$(run-eco-frozen) > $(ECO_DIR)/frozen.toml
	diff $(ECO_FROZEN) $(ECO_DIR)/frozen.toml

# PICTURE
# The routed picture of the ECO's layout, drawn as the release's is; doc/layout_routed_eco1.png is a copy.
.PHONY: eco-picture
eco-picture: eco-final
	$(ECO_FINISH) routed-picture
	cp $(ECO_RESULTS)/6_final.png doc/layout_routed_eco1.png
