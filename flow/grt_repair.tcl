#==============================================================================
# grt_repair.tcl  --  slew and setup repair on global-route parasitics
#==============================================================================

#------------------------------------------------------------------------------
# Slew and load
#------------------------------------------------------------------------------

# The placement estimate missed long nets that the router then stretched
# (a NAND2x1 with 26 fF and 429 ps at SS on the extracted database of run
# route-third). They are repaired on the router's own layers, with margin
# for extraction.
repair_design -slew_margin 20 -cap_margin 20 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

#------------------------------------------------------------------------------
# Clock window on the global route's wiring
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] grt_clock.tcl]

#------------------------------------------------------------------------------
# Setup
#------------------------------------------------------------------------------

# The shadow bank's clock-gate enables missed by up to 82 ps at SS here,
# through placement buffers too weak for their routed loads. Hold was
# repaired after the tree and is left to the ECO stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -verbose
global_route -start_incremental
detailed_placement
# The last incremental route may keep a few gcells one track over, which
# the detailed router clears. Run route-seventh stopped here on four such
# gcells over the shadow bank.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_setup.rpt

#------------------------------------------------------------------------------
# Slew and load again
#------------------------------------------------------------------------------

# After the clock padding and the setup repair, a trial on route-tenth's
# placement left a placement buffer (BUFx6f) driving eight shadow-bank
# pins 110 um away, 492 ps of slew at SS. The slew repair runs once more on
# the final global route.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_final.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
