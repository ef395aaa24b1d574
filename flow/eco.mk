#==============================================================================
# eco.mk  --  ORFS settings of the hold ECO on the routed database
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# Margin over sign-off's extraction, which reads the same rules. While the
# routed database still holds the first pass's violations, the ECO's own
# detailed route would start on all of them, so the stage only extracts,
# measures each corner and connects the supplies (TIEQ_ECO_REPAIR=0).
ECO_SETTINGS = TIEQ_SDC=$(TIEQ_ROOT)/constraints/tieq.sdc \
               HOLD_SLACK_MARGIN=3 \
               TIEQ_ECO_REPAIR=0
