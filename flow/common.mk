# Kantele-ACL flow settings for both levels

export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

# Synthesis
# Synthesis maps at the slow corner. An empty adder map and -noabc keep the
# stock FAx1/HAxp5 chains out of the netlist, which otherwise set the clock.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYPICAL_BLOCK_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 2 2
# Margins are in the Liberty's time unit (ps). Hold keeps 15 ps, since flat
# timing reads a block's hold a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands, and only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Repair after routing
# flow/post_route_repair.tcl reads the routed layout, repairs it on the
# extracted parasitics and routes the changed nets again, in rounds. The
# global route's estimate read the two worst nets of slice run 8 at 308
# and 319 ps, the extraction at 361 and 368 ps, against a limit of 320 ps.
# The slew margin (%) covers the new nets, which the placement estimate
# alone sees before they are routed. The slack margins are in ps. The
# buffer budget is a share of the cells for each repair of a round.
export ROUTE_REPAIR_ROUNDS = 2
export ROUTE_REPAIR_SLEW_MARGIN = 10
export ROUTE_SETUP_MARGIN = 10
export ROUTE_HOLD_MARGIN = 10
export ROUTE_REPAIR_BUFFER_PERCENT = 1
# The nets of the cells that abut a changed cell stay routed. On the
# slice of the revision 2 pass they added 537 nets to the 443 that round
# 1 changed, its first detailed route iteration met 27,555 violations, and
# the router stopped on no pin of theirs. A route that stops on a pin
# without access point (DRT-1231), or that the machine ends, starts again
# at most this many times in a round.
export ROUTE_REPAIR_NEIGHBOURS = 0
export ROUTE_REPAIR_ATTEMPTS = 6

# Constraint and layout checks
export CHECK_TCL = $(FLOW_SCRIPTS)/checks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/post_macro_place.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
