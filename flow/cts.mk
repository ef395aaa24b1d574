#==============================================================================
# cts.mk  --  ORFS settings of the clock tree stage
#==============================================================================

# These settings reach ORFS on the command line of this stage only, so that
# a change here reruns this stage and the ones after it.

# SLVT buffers, and sink clusters of at most 16 within 25 um. With the
# stock LVT list and clusters, the clk_dsp tree's latest register sat 508
# ps after the pin at SS on placement parasitics, against the 350 ps of the
# specification. The root buffer (BUFx16f, SLVT) stays out of this list, or
# the tree builder would skip the clk_dsp net.
#
# No non-default rule on the tree's nets. The builder's double spacing on
# 790 nets took two tracks each on M4 to M7, where the clock routes, and
# the global route sent the clock gates' output nets 1.92 times their
# pins' box against 1.56 without it, with 73,000 um more wiring in all.
# The SRAM feeds keep their own wide rule (post_cts.tcl).

CTS_SETTINGS = PRE_CTS_TCL=$(TIEQ_ROOT)/flow/cts.tcl \
               CTS_ARGS='-apply_ndr none -sink_clustering_enable -sink_clustering_max_diameter 25 -sink_clustering_size 16 -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}'

