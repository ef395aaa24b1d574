#==============================================================================
# eco.mk  --  ORFS settings of the timing ECO
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# The hold margin of the tree stage, and a cap of half its buffers. With the
# detailed route stopped after one iteration, the ECO's own detailed route
# would start from thousands of violations, so this pass only measures.
ECO_SETTINGS = TIEQ_SDC=$(TIEQ_ROOT)/constraints/tieq.sdc \
               HOLD_SLACK_MARGIN=5 \
               TIEQ_HOLD_BUFFER_CAP='-max_buffer_percent 3' \
               TIEQ_ECO_REPAIR=0
