# Slice trial of runs/leaf_pass_build.rst: the slice's flow with the leaf
# balance in the first round of the repair after routing, moving the
# leaves behind each clock gate as one (flow/leaf_balance.tcl), toward
# the latest. Run in a flow variant of its own on the routed slice:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/slice/trial_gate.mk \
#     WORK_HOME=$PWD/build/acl_slice FLOW_VARIANT=gate run \
#     RUN_SCRIPT=$PWD/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
# after copying 5_3_fillcell.odb and the stage SDCs of the base variant.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export ROUTE_LEAF_BALANCE = 1
export LEAF_BALANCE_GROUP = gate
export LEAF_BALANCE_PERCENTILE = 100
export LEAF_BALANCE_ROUNDS = 4
