# ============================================================================
# config.mk : OpenROAD flow settings of the ofmt block
# ============================================================================

# The root Makefile hashes each section below for the stage of the same name,
# so a setting belongs in the section of the first stage that reads it.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Speed grade, by clk frequency in MHz: 800 (release 1.0) or 900. The root
# Makefile passes it, and gives each grade its own build folder.
GRADE                  ?= 800
GRADE_SUFFIX            = $(if $(filter 800,$(GRADE)),,_$(GRADE))

export DESIGN_NAME      = ofmt
export DESIGN_NICKNAME  = ofmt
export PLATFORM         = asap7

PROJECT_DIR            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR         = $(PROJECT_DIR)/flow

DESIGN_FIELD            = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json')).get('$(1)', [])))")
export VERILOG_FILES   := $(addprefix $(PROJECT_DIR)/,$(call DESIGN_FIELD,files))
export SDC_FILE         = $(PROJECT_DIR)/constraints/func$(GRADE_SUFFIX).sdc
export MACRO_NAMES     := $(call DESIGN_FIELD,macros)

export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# Vt flavours. The first gives the flops at synthesis and the tie, tap and
# fill cells. The clock tree takes SLVT buffers, set with the tree below.
export ASAP7_USE_VT     = LVT RVT SLVT

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                 = WC
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
# The grade's clk period from the table in constraints/grade.sdc
GRADE_PERIOD_PS              := $(shell awk '/^set ofmt_grades/ { on = 1; next } on && /^}/ { on = 0 } \
                                  on && $$1 == "$(GRADE)" { print $$2 }' $(PROJECT_DIR)/constraints/grade.sdc)
$(if $(GRADE_PERIOD_PS),,$(error speed grade $(GRADE) is not in constraints/grade.sdc))
export ABC_CLOCK_PERIOD_IN_PS = $(GRADE_PERIOD_PS)
export SYNTH_REPEATABLE_BUILD = 1
export VERILOG_TOP_PARAMS     = $(if $(ENGINES),ENGINES $(ENGINES))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core size and macro row, read by floorplan.tcl, macros.tcl and the
# floorplan check
export CORE_UTILIZATION_TARGET    = 53
export CORE_ASPECT_BAND           = 1.0 1.3
export CORE_EDGE_MARGIN           = 2.16
export MACRO_CHANNEL              = 9
export MACRO_HALO                 = 2
export SIDE_BAND_MIN              = 16
export CHANNEL_DENSITY            = 0.3
export FLOORPLAN_UTILIZATION_BAND = 52 54
export PLACED_UTILIZATION_BAND    = 50 58

export PRE_FLOORPLAN_TCL          = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL        = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X          = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y          = $(MACRO_HALO)

# Power grid. The chip's bumps are assumed at FEED_POINT_PITCH on each rail,
# which is also the M9 strap pitch.
export PDN_TCL                    = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL               = $(FLOW_DIR)/feed_points.tcl
export FEED_POINT_PITCH           = 40

export MIN_ROUTING_LAYER          = M2
export MAX_ROUTING_LAYER          = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL    = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL         = $(FLOW_DIR)/connect.tcl
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5
export SCAN_CHAINS             = 8

export PLACE_DENSITY           = 0.55
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree step repairs no timing of its own: POST_CTS_TCL reads the
# constraints again once the tree exists, because the port delays count from
# the mean clock arrival, and repairs both corners. SDC_FILE is unset by
# then, so the path goes under a name of its own.
export PRE_CTS_TCL             = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/post_cts.tcl
export CTS_SDC                 = $(PROJECT_DIR)/constraints/func$(GRADE_SUFFIX).sdc
export SKIP_CTS_REPAIR_TIMING  = 1

# Strong SLVT buffers throughout. Trunk rules are assigned after repair.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL \
                                 -sink_clustering_size 30 -sink_clustering_max_diameter 35 \
                                 -apply_ndr none

# Clock plan: root cells near the clk pin (um), macro clock pins from
# MACRO_CLOCK_LEAD ahead of their registers to MACRO_CLOCK_LAG behind (a pin
# further ahead gets MACRO_DELAY_CELL delays), divided trees behind clk at
# crossings (ps)
export CLOCK_ROOT_RADIUS       = 10
export MACRO_CLOCK_LEAD        = 40
export MACRO_CLOCK_LAG         = 0
export MACRO_DELAY_CELL        = BUFx2_ASAP7_75t_SL
export CROSSING_OFFSET         = 30
export CROSSING_TOLERANCE      = 10
export CLOCK_ROOT_CELL         = BUFx16f_ASAP7_75t_SL
export MACRO_BUFFER_CELL       = BUFx12f_ASAP7_75t_SL
export LEAF_BUFFER_CELL        = BUFx12f_ASAP7_75t_SL
export CLOCK_PIN_SLEW          = 50
export CLOCK_DELAY_CELL        = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_LIMIT       = 16

# Port buffers, and the slew margin of the scan enable tree (%)
export PORT_BUFFER_CELL        = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_SLEW_MARGIN = 30

# Hold repair margins in ps, the Liberty unit: sign-off's 10 ps and the
# error of each stage's estimate against extraction (specification 15).
# Mode shift is repaired once, after the tree.
export TREE_HOLD_MARGIN        = 13.4
export SHIFT_HOLD_MARGIN       = 13.9

# Mode shift (flow/shift_mode.tcl): hold margins from the scan inputs and
# from the functional inputs at the tester (ps), and the delay cell that
# gives them
export SCAN_IN_HOLD_MARGIN     = 45.2
export TESTER_IN_HOLD_MARGIN   = 18.2
export SCAN_IN_DELAY_CELL      = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock nets are routed on the layers whose RC the tree was built with.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_gate.tcl
export CLOCK_ROUTING_LAYERS    = M5-M7
export M2_ROUTING_ADJUSTMENT   = 0.5
export ROUTE_SLEW_MARGIN       = 15

# Detailed routing starts only from a global route without overflow whose
# setup slack at the slow corner is at least ROUTE_GATE_SLACK (ps).
export ROUTE_GATE_SLACK        = -20

# Rounds of driver swaps on the routed database (flow/eco.tcl)
export ECO_ROUNDS              = 3

# Hold misses of each mode on the extracted layout get delay cells until
# they reach ROUTE_HOLD_MARGIN (ps) at the fast corner (flow/hold_eco.tcl)
export ROUTE_HOLD_MARGIN       = 13.3
export ROUTE_HOLD_ROUNDS       = 6
export ROUTE_HOLD_CELL         = BUFx2_ASAP7_75t_R

# A clock leaf with a register clock pin over this slew at TT (ps) is split
# on the routed database (flow/route_eco.tcl). Sign-off allows 60 ps.
export CLOCK_SINK_SLEW_LIMIT   = 55

# ----------------------------------------------------------------------------
# Hold trim
# ----------------------------------------------------------------------------

# After the routed hold stage's new route, hold misses of each mode under
# ROUTE_TRIM_MARGIN (ps) at FF, SS and TT get delay cells
# (flow/hold_trim.tcl), and only their nets lose their wires
# (flow/trim_route.tcl). Its view gives sign-off's hold to 0.02 ps, but its
# route moves other endpoints too: the router also clears the markers that
# it finds in any routed database, and on run F31 that took an endpoint on
# an untouched clock leaf from +12.1 to +9.7 ps. The trim therefore acts
# only where sign-off would fail: the margin is sign-off's 10 ps and 0.1 ps
# for the view.
export ROUTE_TRIM_MARGIN       = 10.1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL   = $(FLOW_DIR)/final.tcl
