#==============================================================================
# eco.mk  --  ORFS settings of the hold ECO on the routed database
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# Margin over sign-off's extraction, which reads the same rules. Hold cells
# go in at the endpoints that still miss on the extracted routed database,
# and their nets are routed again incrementally. The new nets are timed on
# estimates until routed: at 3 ps, route-eighth's sign-off found one ECO
# cell's path (residual store we[14] into its SRAM) 3.2 ps short at FF, so
# the margin is the hold stage's 8 ps.
ECO_SETTINGS = TIEQ_SDC=$(TIEQ_ROOT)/constraints/tieq.sdc \
               HOLD_SLACK_MARGIN=8 \
               TIEQ_ECO_REPAIR=1
