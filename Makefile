# ============================================================================
# Makefile : implementation flow of the ofmt block
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
ENGINES      ?=

# Speed grade, by clk frequency in MHz (constraints/grade.sdc): 800 is
# release 1.0's, and GRADE=900 builds and signs off the 900 MHz grade. Each
# grade has its own flow variant, build folders, functional constraints and
# sign-off configuration, so the two never share a database.
GRADE        ?= 800
GRADE_SUFFIX := $(if $(filter 800,$(GRADE)),,_$(GRADE))
FLOW_VARIANT ?= $(if $(ENGINES),engines$(ENGINES),$(if $(GRADE_SUFFIX),g$(GRADE),base))
FUNC_SDC     := constraints/func$(GRADE_SUFFIX).sdc
SIGNOFF_NAME := ofmt$(GRADE_SUFFIX)

export TMPDIR := /tmp

WORK_HOME    := $(CURDIR)/build/flow$(GRADE_SUFFIX)
RESULTS      := $(WORK_HOME)/results/asap7/ofmt/$(FLOW_VARIANT)
REPORTS      := $(WORK_HOME)/reports/asap7/ofmt/$(FLOW_VARIANT)
LOGS         := $(WORK_HOME)/logs/asap7/ofmt/$(FLOW_VARIANT)
STAMPS       := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
OPENROAD     := openroad -no_init -threads $(NUM_CORES) -exit

# The platform's config.mk overwrites DONT_USE_CELLS, so it goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
                WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) GRADE=$(GRADE) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

RTL          := $(or $(VERILOG_FILES),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
SDC          := $(or $(SDC_FILE),$(FUNC_SDC) constraints/func.sdc constraints/grade.sdc)
PLACED       := $(RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan global-place place cts route final gds handoff signoff signoff-checks ci-flow check-placed \
        check-floorplan figures print-placed clean-flow model-check-SS model-check-FF FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes: the previous
# stage's database, the flow files it reads, its section of config.mk and the
# command-line settings. The stamp is rewritten only when the hash differs,
# so make sees it as new only then.

config_section = awk '/^\# -+$$/ { rule = 1; next } \
                       rule && /^\# [A-Z]/ { keep = ($$0 == "\# $(1)") } { rule = 0 } keep' flow/config.mk

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(call config_section,Design); $(call config_section,$(2)); \
	   echo "$(NUM_CORES) $(ENGINES) $(GRADE) $(DONT_USE) $(FLOW_HOME) $(SDC_FILE) $(VERILOG_FILES)"; \
	} | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs ORFS steps and forgets the stamp if they fail, so the stage runs again.
define run_orfs
	$(ORFS) $(1) || { rm -f $(STAMPS)/$(2); exit 1; }
endef

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(RTL) $(SDC),Synthesis)

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call write_stamp,$< flow/setup.tcl flow/rc.tcl flow/floorplan.tcl flow/scan.tcl \
	  flow/macros.tcl flow/pdn.tcl flow/feed_points.tcl,Floorplan)

$(STAMPS)/global_place: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,$< flow/pins.tcl flow/place.tcl flow/scan.tcl,Placement)

$(STAMPS)/detail_place: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call write_stamp,$< flow/connect.tcl,Placement)

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call write_stamp,$< flow/setup.tcl flow/clocks.tcl flow/cts.tcl flow/post_cts.tcl flow/scan.tcl \
	  flow/scan_order.tcl flow/hold_tree.tcl flow/shift_mode.tcl flow/stage_report.tcl flow/rc.tcl $(wildcard constraints/*.sdc),Clock tree)

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call write_stamp,$< flow/route.tcl flow/route_gate.tcl flow/setup.tcl flow/clocks.tcl flow/stage_report.tcl \
	  $(wildcard constraints/*.sdc),Routing)

$(STAMPS)/route_eco: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call write_stamp,$< flow/extract.tcl flow/eco.tcl flow/route_eco.tcl flow/setup.tcl flow/clocks.tcl \
	  flow/stage_report.tcl $(wildcard constraints/*.sdc),Routing)

$(STAMPS)/route_hold: $(RESULTS)/5_5_clock_eco.odb FORCE
	$(call write_stamp,$< $(RESULTS)/5_5_clock_eco.spef flow/hold_eco.tcl flow/budgets.tcl flow/route_eco.tcl flow/setup.tcl \
	  flow/clocks.tcl flow/stage_report.tcl $(wildcard constraints/*.sdc),Routing)

$(STAMPS)/route_trim: $(RESULTS)/5_6_route.odb FORCE
	$(call write_stamp,$< flow/extract.tcl flow/hold_trim.tcl flow/budgets.tcl flow/trim_route.tcl flow/setup.tcl \
	  flow/clocks.tcl $(wildcard constraints/*.sdc),Hold trim)

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call write_stamp,$< flow/final.tcl flow/stage_report.tcl,Finishing)

$(STAMPS)/gds: $(RESULTS)/6_final.odb FORCE
	$(call write_stamp,$< flow/gds_pins.py,Finishing)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(call run_orfs,do-yosys-canonicalize do-yosys do-1_synth,synth)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_orfs,do-floorplan,floorplan)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place
	$(call run_orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global_place)

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place
	$(call run_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,detail_place)

# The tree stage ends with sessions of their own, the hold repair of mode
# func at FF and then at SS (flow/hold_tree.tcl) and mode shift
# (flow/shift_mode.tcl), whose databases each stand as 4_cts.odb in turn.
# ORFS's run target pipes a session through tee, so its result file is the
# sign of success.
TREE_HOLD_ODB  := $(RESULTS)/4_1_hold.odb
SHIFT_MODE_ODB := $(RESULTS)/4_2_shift_mode.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	@rm -f $(TREE_HOLD_ODB) $(SHIFT_MODE_ODB)
	$(call run_orfs,do-cts,cts)
	for corner in FF SS; do \
	  libs="$(FAST_LIBS)"; [ $$corner = SS ] && libs="$(SLOW_LIBS)"; \
	  rm -f $(TREE_HOLD_ODB); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_tree.tcl RUN_LOG_NAME_STEM=4_1_hold_$$corner \
	    TREE_HOLD_CORNER=$$corner TREE_HOLD_LIBS="$$libs" TREE_HOLD_ODB=$(TREE_HOLD_ODB) || { rm -f $@ $(STAMPS)/cts; exit 1; }; \
	  test -s $(TREE_HOLD_ODB) || { echo "hold stage at $$corner wrote no database"; rm -f $@ $(STAMPS)/cts; exit 1; }; \
	  cp $(TREE_HOLD_ODB) $@; \
	done
	$(call run_orfs,run RUN_SCRIPT=$(CURDIR)/flow/shift_mode.tcl RUN_LOG_NAME_STEM=4_2_shift_mode \
	  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc SHIFT_MODE_ODB=$(SHIFT_MODE_ODB),cts)
	@test -s $(SHIFT_MODE_ODB) || { echo "shift mode stage wrote no database"; rm -f $@ $(STAMPS)/cts; exit 1; }
	mv $(SHIFT_MODE_ODB) $@

# Routing runs in three stages, each restarted only when its own inputs
# change. The first routes the placed tree database (5_3_fillcell.odb). The
# second works on the extracted layout, each session on its own: driver swaps
# for slew (flow/eco.tcl), then the split of any clock leaf over the register
# clock slew limit (flow/route_eco.tcl), after which the layout is extracted
# again; it keeps its database and parasitics as 5_5_clock_eco.odb and .spef.
# The third finds the hold misses of each mode at FF, SS and TT, one corner a
# session, with the port budgets counted as sign-off counts them
# (flow/hold_eco.tcl, flow/budgets.tcl), and routes their delay cells
# (flow/route_eco.tcl again); its database stands as 5_6_route.odb. The
# fourth, the trim stage, extracts that layout afresh and finds, in the same
# way, the hold misses under ROUTE_TRIM_MARGIN that the third stage's fresh
# detailed route made (flow/hold_trim.tcl); their delay cells are routed
# with every other wire kept (flow/trim_route.tcl), and its database stands
# as 5_route.odb. A route ECO session leaves a note in place
# of a database when it has nothing to do.
ROUTED_ODB     := $(RESULTS)/5_3_fillcell.odb
ECO_ODB        := $(RESULTS)/5_4_eco.odb
ECO_SPEF       := $(RESULTS)/5_4_eco.spef
CLOCK_ECO_ODB  := $(RESULTS)/5_5_clock_eco.odb
CLOCK_ECO_SPEF := $(RESULTS)/5_5_clock_eco.spef
HOLD_ECO       := $(RESULTS)/5_6_hold
HOLD_ECO_ODB   := $(RESULTS)/5_6_hold_eco.odb
HOLD_ROUTE_ODB := $(RESULTS)/5_6_route.odb
TRIM           := $(RESULTS)/5_7_trim
TRIM_SPEF      := $(RESULTS)/5_7_trim.spef
TRIM_ROUTE_ODB := $(RESULTS)/5_7_trim_route.odb
ROUTE_ECO       = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl CLOCK_ECO_LIBS="$(TYPICAL_LIBS)"

# ORFS's do-route also copies its result to 5_route.odb, which is the trim
# stage's target: it is removed, so that the trim stage always follows.
$(ROUTED_ODB): $(STAMPS)/route
	@rm -f $(RESULTS)/5_route.odb
	$(call run_orfs,do-route,route)
	@rm -f $(RESULTS)/5_route.odb

$(CLOCK_ECO_ODB): $(STAMPS)/route_eco
	@rm -f $(ECO_ODB) $(ECO_SPEF) $(CLOCK_ECO_ODB)* $(CLOCK_ECO_SPEF)
	$(call run_orfs,run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  EXTRACT_ODB=$(ROUTED_ODB) ECO_SPEF=$(ECO_SPEF),route_eco)
	@test -s $(ECO_SPEF) || { echo "extraction wrote no parasitics"; rm -f $(STAMPS)/route_eco; exit 1; }
	$(call run_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ROUTED_ODB=$(ROUTED_ODB) \
	  ECO_ODB=$(ECO_ODB) ECO_SPEF=$(ECO_SPEF),route_eco)
	@test -s $(ECO_ODB) || { echo "ECO stage wrote no database"; rm -f $(STAMPS)/route_eco; exit 1; }
	$(ROUTE_ECO) RUN_LOG_NAME_STEM=5_5_clock_eco ECO_ODB=$(ECO_ODB) ECO_SPEF=$(ECO_SPEF) \
	  ROUTE_ECO_ODB=$(CLOCK_ECO_ODB) HOLD_ECO_LISTS= || { rm -f $(CLOCK_ECO_ODB) $(STAMPS)/route_eco; exit 1; }
	@if [ -s $(CLOCK_ECO_ODB) ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract \
	    EXTRACT_ODB=$(CLOCK_ECO_ODB) ECO_SPEF=$(CLOCK_ECO_SPEF) || { rm -f $@ $(STAMPS)/route_eco; exit 1; }; \
	  test -s $(CLOCK_ECO_SPEF) || { echo "extraction wrote no parasitics"; rm -f $@ $(STAMPS)/route_eco; exit 1; }; \
	elif [ -e $(CLOCK_ECO_ODB).none ]; then cp $(ECO_SPEF) $(CLOCK_ECO_SPEF); cp $(ECO_ODB) $(CLOCK_ECO_ODB); \
	else echo "clock leaf stage wrote neither a database nor its note"; rm -f $(STAMPS)/route_eco; exit 1; fi
	@rm -f $(ECO_ODB)

$(HOLD_ROUTE_ODB): $(STAMPS)/route_hold
	@rm -f $(HOLD_ECO)_*.txt $(HOLD_ECO_ODB)*
	for mode in func shift; do for corner in FF SS TT; do \
	  sdc=$(CURDIR)/constraints/shift.sdc; [ $$mode = func ] && sdc=$(CURDIR)/$(FUNC_SDC); \
	  libs="$(FAST_LIBS)"; [ $$corner = SS ] && libs="$(SLOW_LIBS)"; [ $$corner = TT ] && libs="$(TYPICAL_LIBS)"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_hold_$${mode}_$$corner \
	    HOLD_ECO_MODE=$$mode HOLD_ECO_CORNER=$$corner HOLD_ECO_SDC=$$sdc HOLD_ECO_LIBS="$$libs" \
	    HOLD_ECO_LIST=$(HOLD_ECO)_$${mode}_$$corner.txt ECO_ODB=$(CLOCK_ECO_ODB) ECO_SPEF=$(CLOCK_ECO_SPEF) \
	    || { rm -f $(STAMPS)/route_hold; exit 1; }; \
	  test -e $(HOLD_ECO)_$${mode}_$$corner.txt || { echo "hold stage of $$mode at $$corner wrote no list"; rm -f $(STAMPS)/route_hold; exit 1; }; \
	done; done
	$(ROUTE_ECO) RUN_LOG_NAME_STEM=5_6_hold_eco ECO_ODB=$(CLOCK_ECO_ODB) ECO_SPEF=$(CLOCK_ECO_SPEF) \
	  ROUTE_ECO_ODB=$(HOLD_ECO_ODB) HOLD_ECO_LISTS="$(foreach mode,func shift,$(foreach corner,FF SS TT,$(HOLD_ECO)_$(mode)_$(corner).txt))" || { rm -f $(STAMPS)/route_hold; exit 1; }
	@if [ -s $(HOLD_ECO_ODB) ]; then mv $(HOLD_ECO_ODB) $@; \
	elif [ -e $(HOLD_ECO_ODB).none ]; then cp $(CLOCK_ECO_ODB) $@; \
	else echo "hold ECO stage wrote neither a database nor its note"; rm -f $@ $(STAMPS)/route_hold; exit 1; fi

$(RESULTS)/5_route.odb: $(STAMPS)/route_trim
	@rm -f $(TRIM)_*.txt $(TRIM_SPEF) $(TRIM_ROUTE_ODB)*
	$(call run_orfs,run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_7_extract \
	  EXTRACT_ODB=$(HOLD_ROUTE_ODB) ECO_SPEF=$(TRIM_SPEF),route_trim)
	@test -s $(TRIM_SPEF) || { echo "extraction wrote no parasitics"; rm -f $(STAMPS)/route_trim; exit 1; }
	for mode in func shift; do for corner in FF SS TT; do \
	  sdc=$(CURDIR)/constraints/shift.sdc; [ $$mode = func ] && sdc=$(CURDIR)/$(FUNC_SDC); \
	  libs="$(FAST_LIBS)"; [ $$corner = SS ] && libs="$(SLOW_LIBS)"; [ $$corner = TT ] && libs="$(TYPICAL_LIBS)"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_7_trim_$${mode}_$$corner \
	    TRIM_MODE=$$mode TRIM_CORNER=$$corner TRIM_SDC=$$sdc TRIM_LIBS="$$libs" \
	    TRIM_LIST=$(TRIM)_$${mode}_$$corner.txt TRIM_ODB=$(HOLD_ROUTE_ODB) TRIM_SPEF=$(TRIM_SPEF) \
	    || { rm -f $(STAMPS)/route_trim; exit 1; }; \
	  test -e $(TRIM)_$${mode}_$$corner.txt || { echo "trim stage of $$mode at $$corner wrote no list"; rm -f $(STAMPS)/route_trim; exit 1; }; \
	done; done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trim_route.tcl RUN_LOG_NAME_STEM=5_7_trim_route \
	  TRIM_ODB=$(HOLD_ROUTE_ODB) TRIM_ROUTE_ODB=$(TRIM_ROUTE_ODB) TRIM_ROUTE_LIBS="$(TYPICAL_LIBS)" \
	  TRIM_LISTS="$(foreach mode,func shift,$(foreach corner,FF SS TT,$(TRIM)_$(mode)_$(corner).txt))" || { rm -f $(STAMPS)/route_trim; exit 1; }
	@if [ -s $(TRIM_ROUTE_ODB) ]; then mv $(TRIM_ROUTE_ODB) $@; \
	elif [ -e $(TRIM_ROUTE_ODB).none ]; then cp $(HOLD_ROUTE_ODB) $@; \
	else echo "trim stage wrote neither a database nor its note"; rm -f $@ $(STAMPS)/route_trim; exit 1; fi

$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(call run_orfs,do-finish,final)

$(RESULTS)/6_final.gds: $(STAMPS)/gds
	$(call run_orfs,do-gds,gds)
	klayout -b -r flow/gds_pins.py -rd gds=$@ || { rm -f $@ $(STAMPS)/gds; exit 1; }

synth:        $(RESULTS)/1_synth.odb
floorplan:    $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place:        $(RESULTS)/3_place.odb

cts:          $(RESULTS)/4_cts.odb
route:        $(RESULTS)/5_route.odb
final:        $(RESULTS)/6_final.odb
gds:          $(RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views for chip integration, all from the final database. ASAP7 has one
# extraction rule set, so the SPEF of both corners is the same file. Each
# timing model is written in a session of its own corner.
HANDOFF       := $(CURDIR)/build/handoff$(GRADE_SUFFIX)
FINAL         := $(RESULTS)/6_final
SLOW_LIBS      = $(call ORFS_VAR,SLOW_LIB_FILES)
FAST_LIBS      = $(call ORFS_VAR,FAST_LIB_FILES)
HANDOFF_LOGS  := $(LOGS)/handoff

handoff: $(FINAL).gds $(FINAL).odb
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(FINAL).gds $(HANDOFF)/ofmt.gds
	cp $(FINAL).v $(HANDOFF)/ofmt.v
	cp $(FINAL).spef $(HANDOFF)/ofmt_SS.spef
	cp $(FINAL).spef $(HANDOFF)/ofmt_FF.spef
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc | sed "s/_[0-9]*$$//"); \
	  model=MODEL=none; [ $$mode = func ] && model=MODEL_SDC=$(HANDOFF_LOGS)/model.sdc; \
	  env $$model ODB=$(FINAL).odb LIBS="$(SLOW_LIBS)" SPEF=$(FINAL).spef MODE_SDC=$$sdc OUT=$(HANDOFF) \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	done
	ODB=$(FINAL).odb CORNER=SS LIBS="$(SLOW_LIBS)" SPEF=$(FINAL).spef SDC=$(HANDOFF_LOGS)/model.sdc \
	  OUT=$(HANDOFF) LEF=$(HANDOFF)/ofmt.lef \
	  $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views_SS.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views_SS.log; exit 1; }
	ODB=$(FINAL).odb CORNER=FF LIBS="$(FAST_LIBS)" SPEF=$(FINAL).spef SDC=$(HANDOFF_LOGS)/model.sdc \
	  OUT=$(HANDOFF) $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views_FF.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views_FF.log; exit 1; }
	for corner in SS FF; do \
	  libs="$(SLOW_LIBS)"; delay=max; [ $$corner = FF ] && { libs="$(FAST_LIBS)"; delay=min; }; \
	  arcs=$(HANDOFF_LOGS)/$$corner.arcs; rm -f $$arcs; \
	  env ODB=$(FINAL).odb LIBS="$$libs" SPEF=$(FINAL).spef MODE_SDC=$(FUNC_SDC) \
	    CLOCKS="clk clk_h clk_q" MODEL_DELAY=$$delay OUT=$$arcs \
	    $(OPENROAD) flow/handoff_arcs.tcl > $(HANDOFF_LOGS)/arcs_func_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/arcs_func_$$corner.log; exit 1; }; \
	  env ODB=$(FINAL).odb LIBS="$$libs" SPEF=$(FINAL).spef MODE_SDC=constraints/shift.sdc \
	    CLOCKS=scan_clk PORTS="scan_*" MODEL_DELAY=$$delay OUT=$$arcs \
	    $(OPENROAD) flow/handoff_arcs.tcl > $(HANDOFF_LOGS)/arcs_shift_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/arcs_shift_$$corner.log; exit 1; }; \
	  tclsh flow/handoff_merge.tcl $(HANDOFF)/ofmt_$$corner.lib $$arcs || exit 1; \
	done
	@ls -l $(HANDOFF)

# Each Liberty model in a wrapper against the routed block, port by port,
# in the top's view (scripts/model_check.tcl). The model side runs in sta,
# which links a netlist without a technology.
MODEL_CHECK := $(WORK_HOME)/model_check

model-check-SS model-check-FF: model-check-%:
	@mkdir -p $(MODEL_CHECK)
	@for mode in func shift; do \
	  sdc=constraints/shift.sdc; [ $$mode = func ] && sdc=$(FUNC_SDC); \
	  env SIDE=layout MODE=$$mode MODE_SDC=$$sdc CORNER=$* ODB=$(FINAL).odb SPEF=$(FINAL).spef LIBS="$(call CORNER_LIBS,$*)" \
	    OUT=$(MODEL_CHECK)/layout_$${mode}_$*.tsv $(OPENROAD) scripts/model_check.tcl \
	    > $(MODEL_CHECK)/layout_$${mode}_$*.log 2>&1 || { tail -5 $(MODEL_CHECK)/layout_$${mode}_$*.log; exit 1; }; \
	  env SIDE=model MODE=$$mode GRADE=$(GRADE) CORNER=$* MODEL=$(HANDOFF)/ofmt_$*.lib NETLIST=$(HANDOFF)/ofmt.v \
	    OUT=$(MODEL_CHECK)/model_$${mode}_$*.tsv sta -no_splash -exit scripts/model_check.tcl \
	    > $(MODEL_CHECK)/model_$${mode}_$*.log 2>&1 || { tail -5 $(MODEL_CHECK)/model_$${mode}_$*.log; exit 1; }; \
	done
	@env SIDE=compare CORNER=$* OUT=$(MODEL_CHECK)/compare_$*.txt \
	  LAYOUT_TSV="$(MODEL_CHECK)/layout_func_$*.tsv $(MODEL_CHECK)/layout_shift_$*.tsv" \
	  MODEL_TSV="$(MODEL_CHECK)/model_func_$*.tsv $(MODEL_CHECK)/model_shift_$*.tsv" \
	  tclsh scripts/model_check.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# make signoff rebuilds the flow from an empty build folder to GDS and the
# hand-off views, then runs sign-off and the project's own checks on the
# result. make signoff-checks runs only the checks, on the database as it
# stands. Every check runs even when one before it fails, and the last lines
# give the verdicts.
SIGNOFF_LOGS  := $(WORK_HOME)/signoff
relative       = $(patsubst $(CURDIR)/%,%,$(1))
CORNER_LIBS    = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
TYPICAL_LIBS   = $(call ORFS_VAR,TC_NLDM_LIB_FILES) $(call ORFS_VAR,ADDITIONAL_LIBS)

signoff:
	@rm -rf $(WORK_HOME) $(HANDOFF)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: rebuilding the flow in $(call relative,$(WORK_HOME))"
	@$(MAKE) --no-print-directory gds handoff > $(SIGNOFF_LOGS)/flow.log 2>&1 \
	  && echo "signoff: PASS flow" || { echo "signoff: FAIL flow (log: $(call relative,$(SIGNOFF_LOGS))/flow.log)"; touch $(SIGNOFF_LOGS)/flow.failed; }
	@status=0; $(MAKE) --no-print-directory signoff-checks || status=1; \
	if [ -e $(SIGNOFF_LOGS)/flow.failed ]; then echo "signoff: FAIL, the flow did not reach GDS and hand-off"; exit 1; fi; \
	exit $$status

signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=""; \
	check() { \
	  name=$$1; shift; echo "signoff: running $$name"; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); echo "signoff: PASS $$name: $$(grep -E '^[a-z_]+: (PASS|FAIL)|^SIGNOFF|^FOURSTATE' $(SIGNOFF_LOGS)/$$name.log | tail -1)"; \
	  else \
	    failed="$$failed $$name"; echo "signoff: FAIL $$name (log: $(call relative,$(SIGNOFF_LOGS))/$$name.log)"; \
	    grep -E '^(FAIL|SIGNOFF|Error)|: FAIL' $(SIGNOFF_LOGS)/$$name.log | tail -5 | sed 's/^/  /'; \
	  fi; \
	}; \
	check signoff signoff run signoff/$(SIGNOFF_NAME).toml -D variant=$(FLOW_VARIANT) --out build/signoff/$(SIGNOFF_NAME); \
	check scan_shift scripts/scan_shift.sh $(FINAL).v $(SIGNOFF_LOGS)/scan_shift; \
	check scan_select_proof scripts/scan_select_proof.sh $(FINAL).v $(SIGNOFF_LOGS)/scan_select_proof; \
	check fourstate scripts/sim_fourstate.sh $(SIGNOFF_LOGS)/fourstate; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc | sed "s/_[0-9]*$$//"); \
	  check clock_report_$${mode}_SS env ODB=$(FINAL).odb SDC=$$sdc CORNER=SS LIBS="$(call CORNER_LIBS,SS)" \
	    SPEF=$(FINAL).spef $(OPENROAD) scripts/clock_report.tcl; \
	  check clock_report_$${mode}_FF env ODB=$(FINAL).odb SDC=$$sdc CORNER=FF LIBS="$(call CORNER_LIBS,FF)" \
	    SPEF=$(FINAL).spef $(OPENROAD) scripts/clock_report.tcl; \
	  check clock_report_$${mode}_TT env ODB=$(FINAL).odb SDC=$$sdc CORNER=TT LIBS="$(TYPICAL_LIBS)" \
	    SPEF=$(FINAL).spef $(OPENROAD) scripts/clock_report.tcl; \
	done; \
	check path_groups_SS env ODB=$(FINAL).odb SDC=$(FUNC_SDC) CORNER=SS LIBS="$(call CORNER_LIBS,SS)" SPEF=$(FINAL).spef \
	  $(OPENROAD) scripts/path_groups.tcl; \
	check path_groups_FF env ODB=$(FINAL).odb SDC=$(FUNC_SDC) CORNER=FF LIBS="$(call CORNER_LIBS,FF)" SPEF=$(FINAL).spef \
	  $(OPENROAD) scripts/path_groups.tcl; \
	check path_groups_shift_SS env ODB=$(FINAL).odb SDC=constraints/shift.sdc CORNER=SS LIBS="$(call CORNER_LIBS,SS)" \
	  SPEF=$(FINAL).spef $(OPENROAD) scripts/path_groups.tcl; \
	check path_groups_shift_FF env ODB=$(FINAL).odb SDC=constraints/shift.sdc CORNER=FF LIBS="$(call CORNER_LIBS,FF)" \
	  SPEF=$(FINAL).spef $(OPENROAD) scripts/path_groups.tcl; \
	check slvt_share env ODB=$(FINAL).odb $(OPENROAD) scripts/slvt_share.tcl; \
	check model_check_SS $(MAKE) --no-print-directory model-check-SS; \
	check model_check_FF $(MAKE) --no-print-directory model-check-FF; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL ($$passed passed, failed:$$failed)"; exit 1; fi; \
	echo "signoff-checks: PASS ($$passed passed)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI runs the flow through global placement and holds the placed database to
# its constraints and floorplan. Both checks run even when the first fails,
# and the last line gives the verdict.
ci-flow:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory global-place || failed="flow"; \
	if [ -z "$$failed" ]; then \
	  $(MAKE) --no-print-directory check-placed ODB=$(PLACED) || failed="check-placed"; \
	  $(MAKE) --no-print-directory check-floorplan ODB=$(PLACED) || failed="$$failed check-floorplan"; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then \
	  echo "ci-flow: FAIL ($$failed) after $$seconds s"; exit 1; \
	fi; \
	echo "ci-flow: PASS, $(call relative,$(PLACED)) after $$seconds s"

ODB           ?= $(PLACED)
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
MODE_SDCS     ?= $(FUNC_SDC) constraints/shift.sdc
ORFS_VAR       = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
CHECK_ENV      = ODB=$(ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) LIBS="$(call ORFS_VAR,SLOW_LIB_FILES)" \
                 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORTS_DIR=$(REPORTS)

# The checks build the flow's own databases first, and take others as given.
CHECK_INPUTS   = $(filter $(PLACED) $(RESULTS)/2_floorplan.odb,$(ODB) $(FLOORPLAN_ODB))

check-placed: $(CHECK_INPUTS)
	@mkdir -p $(REPORTS)
	@status=0; for sdc in $(MODE_SDCS); do \
	  $(CHECK_ENV) SDC=$$sdc $(OPENROAD) flow/check_placed.tcl \
	    > $(REPORTS)/check_placed_$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep -E '^(FAIL|note|check_placed|Error|\[ERROR)' $(REPORTS)/check_placed_$$(basename $$sdc .sdc).log || true; \
	done; exit $$status

check-floorplan: $(CHECK_INPUTS)
	@mkdir -p $(REPORTS)
	@$(CHECK_ENV) SDC=$(FUNC_SDC) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(REPORTS)/check_floorplan.log 2>&1 || status=1; \
	grep -E '^(FAIL|check_floorplan|Error|\[ERROR)' $(REPORTS)/check_floorplan.log || true; \
	exit $${status:-0}

# Cell counts, slack by clock and a picture, for the run records. The picture
# needs no display: the GUI renders off screen.
FIGURES := $(WORK_HOME)/figures

figures:
	@mkdir -p $(REPORTS) $(FIGURES) && mkdir -p -m 700 $(WORK_HOME)/runtime
	$(CHECK_ENV) SDC=$(FUNC_SDC) $(OPENROAD) flow/figures.tcl > $(REPORTS)/figures.log 2>&1 \
	  || { tail -20 $(REPORTS)/figures.log; exit 1; }
	@grep '^figures' $(REPORTS)/figures.log
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(WORK_HOME)/runtime ODB=$(ODB) \
	  IMAGE=$(FIGURES)/$(FLOW_VARIANT)_$(basename $(notdir $(ODB))).png $(OPENROAD) flow/image.tcl

# Hold buffers of the routed build by stage, endpoint and scan hop, with the
# hops' fast-corner hold slack in each mode. The two runs share every other
# figure, which must agree when their TSV files are joined.
HOLD_CENSUS    := $(WORK_HOME)/hold_census
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json

.PHONY: hold-census
hold-census:
	@mkdir -p $(HOLD_CENSUS)
	@for mode in func shift; do \
	  env MODE=$$mode RESULTS=$(RESULTS) FAST_LIBS="$(FAST_LIBS)" FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=constraints/shift.sdc \
	    SIGNOFF_REPORT=$(SIGNOFF_REPORT) OUT=$(HOLD_CENSUS)/$$mode.txt \
	    openroad -no_init -threads 4 -exit scripts/hold_census.tcl > $(HOLD_CENSUS)/$$mode.log 2>&1 \
	    || { grep -E '^(FAIL|Error|hold_census)' $(HOLD_CENSUS)/$$mode.log | tail -5; exit 1; }; \
	  grep '^hold_census: PASS' $(HOLD_CENSUS)/$$mode.log; \
	done
	@awk -F'\t' '$$1 in value { if (value[$$1] != $$2) { print "hold_census: FAIL, " $$1 " differs between modes" > "/dev/stderr"; bad = 1 } next } \
	  { value[$$1] = $$2; print } END { exit bad }' $(HOLD_CENSUS)/func.tsv $(HOLD_CENSUS)/shift.tsv > $(HOLD_CENSUS)/hold_census.tsv

print-placed:
	@echo $(PLACED)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command of the repository: model, cases, four-state simulation,
# the function checks of sign-off, the flow to global placement, early
# sign-off of the placed database and the floorplan targets.
.PHONY: ci
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(WORK_HOME)

FORCE:
