#==============================================================================
# droute.mk  --  ORFS settings of detailed routing
#==============================================================================

# With the flat 0.25 capacities the router's first pass over 86,000
# instances took 59 minutes and left 29,496 violations, 17,051 of them on
# M2. Global routing now keeps M2 to M4 lighter (flow/fastroute_layers.tcl):
# 20,585 after the first pass in 50 minutes, 10,613 at 60% of the second
# after 58 more. The router runs to its own end (64 passes at most, or none
# left). Each pass leaves a database (flow/droute_snapshot.tcl), so that a
# run stopped for time still has its last complete pass. ASAP7 has no
# antenna diode, so the repair after routing is left out: it would only
# start the router again. The router writes its markers after every pass,
# so that a stopped run still has the map of its last pass.
DROUTE_SETTINGS = PRE_DETAIL_ROUTE_TCL=$(TIEQ_ROOT)/flow/droute_snapshot.tcl \
                  SKIP_ANTENNA_REPAIR_POST_DRT=1 \
                  DETAILED_ROUTE_ARGS='-droute_end_iter 64 -verbose 1 -drc_report_iter_step 1'
