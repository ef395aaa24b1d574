#==============================================================================
# route.mk  --  ORFS settings of global and detailed routing
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# Hold is repaired after the tree (flow/hold_fix.tcl) and again in the ECO
# stage on extracted parasitics. The resizer's timing repair on global-route
# parasitics took 10 minutes for 300 of 4,047 endpoints, so it is left out;
# slew and load repair runs after global routing (flow/grt_repair.tcl).
# The router's threads are the flow's NUM_CORES.
#
# Layer capacities come in before global routing only, because the placer
# reads the floorplan's FASTROUTE_TCL too and would inflate cells by them.
ROUTE_SETTINGS = SKIP_INCREMENTAL_REPAIR=1 \
                 PRE_GLOBAL_ROUTE_TCL=$(TIEQ_ROOT)/flow/fastroute_layers.tcl \
                 POST_GLOBAL_ROUTE_TCL=$(TIEQ_ROOT)/flow/grt_repair.tcl
