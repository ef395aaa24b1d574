#==============================================================================
# droute.mk  --  ORFS settings of detailed routing
#==============================================================================

# With the flat 0.25 capacities the router's first pass over 86,000
# instances took 59 minutes and left 29,496 violations, 17,051 of them on
# M2. Global routing now keeps M2 to M4 lighter (flow/fastroute_layers.tcl)
# and the hold stage adds about half the cells: 20,585 after the first pass
# in 50 minutes, 10,613 at 60% of the second after 58 more. This pass of the
# flow stops after the first pass (pass 0), so that a routed database, its
# GDS and a whole sign-off run exist; the violations stand in the pending
# list. Each pass leaves a database (flow/droute_snapshot.tcl), from which a
# longer run can go on. ASAP7 has no antenna diode, so the repair after
# routing is left out: it would only start the router again.
DROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=0 \
                  PRE_DETAIL_ROUTE_TCL=$(TIEQ_ROOT)/flow/droute_snapshot.tcl \
                  SKIP_ANTENNA_REPAIR_POST_DRT=1
