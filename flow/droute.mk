#==============================================================================
# droute.mk  --  ORFS settings of detailed routing
#==============================================================================

# With the flat 0.25 capacities the router's first pass over 86,000
# instances took 59 minutes and left 29,496 violations, 17,051 of them on
# M2. Global routing now keeps M2 to M4 lighter (flow/fastroute_layers.tcl)
# and the hold stage adds about half the cells. The pass count is capped so
# that a routed database exists for the ECO stage even if the last
# violations do not clear; those then stand in the pending list.
DROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=20
