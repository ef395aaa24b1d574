#==============================================================================
# cts.mk  --  ORFS settings of the clock tree stage
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# LVT buffers, like the flops. The root buffer (BUFx4f, RVT) stays out of
# this list, or the tree builder would skip the clk_dsp net.
# Hold is repaired to 5 ps here, not the placement's 15 ps: in one session
# with both corners the divided clocks carry the slow corner's latency up to
# their root gate at the fast corner too, which already overstates hold.
CTS_SETTINGS = PRE_CTS_TCL=$(TIEQ_ROOT)/flow/cts.tcl \
               HOLD_SLACK_MARGIN=5 \
               TIEQ_HOLD_BUFFER_CAP='-max_buffer_percent 6' \
               CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}'

