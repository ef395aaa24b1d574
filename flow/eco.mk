#==============================================================================
# eco.mk  --  ORFS settings of the hold ECO on the routed database
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# Margin over sign-off's extraction, which reads the same rules. Hold cells
# go in at the endpoints that still miss on the extracted routed database,
# and their nets are routed again incrementally.
ECO_SETTINGS = TIEQ_SDC=$(TIEQ_ROOT)/constraints/tieq.sdc \
               HOLD_SLACK_MARGIN=3 \
               TIEQ_ECO_REPAIR=1
