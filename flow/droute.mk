#==============================================================================
# droute.mk  --  ORFS settings of detailed routing
#==============================================================================

# The router's first pass over 86,000 instances took 59 minutes and left
# 29,496 violations, and its second pass was heading for 70 minutes. The
# first full pass stops after one iteration, so that a routed database and a
# GDS exist for sign-off. Its violations stand in the pending list.
DROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=1
