#==============================================================================
# hold.mk  --  ORFS settings of the hold stage after the tree
#==============================================================================

# The margin covers the step from placement parasitics to extraction
HOLD_SETTINGS = TIEQ_SDC=$(TIEQ_ROOT)/constraints/tieq.sdc \
                HOLD_SLACK_MARGIN=8
