#==============================================================================
# hold.mk  --  ORFS settings of the hold stage after the tree
#==============================================================================

# The margins cover the step from placement parasitics to extraction, which
# was largest on scan hops between gated leaves
HOLD_SETTINGS = TIEQ_SDC=$(TIEQ_ROOT)/constraints/tieq.sdc \
                HOLD_SLACK_MARGIN=8 \
                TIEQ_SCAN_HOLD_MARGIN=15
