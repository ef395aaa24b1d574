#==============================================================================
# hold_fix.tcl  --  hold buffers at failing endpoints, one corner a session
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set corner [lindex $::env(CORNERS) 0]
load_design $::env(TIEQ_HOLD_IN) 4_cts.sdc

set ::clock_tree_built 1
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners in one session a divided clock took the slow latency up
# to its divider at the fast corner too, and 4,690 endpoints failed where
# a session with the fast corner alone found 2,566. So the slow session runs first,
# repairs its own misses and writes each endpoint's setup slack. The fast
# session charges each buffer's slow delay to that slack.
source [file join [file dirname [info script]] hold_procs.tcl]

# Slacks and delays in ps. Scan hops between two clock nets take a margin
# of their own: in route-sixth the shadow-bank hops between gated leaves
# read -9.7 ps at FF here and up to 30 ps less on the extracted route. A
# 25 ps margin on every scan input took 9,391 cells at FF against 4,020.
set margin      $::env(HOLD_SLACK_MARGIN)
set scan_margin $::env(TIEQ_SCAN_HOLD_MARGIN)
set setup_fee   60
set rounds      8
set budget_file $::env(RESULTS_DIR)/4_2_hold_setup.tsv

set budget [dict create]
if {$corner ne "slow"} {
    set budget [hold_read_budget $budget_file $setup_fee]
}

set added 0
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [hold_round $corner $margin $scan_margin $setup_fee budget holdfix_${corner}_$round] \
        under fixed skipped_setup skipped_port
    incr added $fixed
    utl::info FLW 930 "hold_fix.tcl: $corner round $round, $under endpoints under the margin,\
        $fixed buffered, $skipped_setup without setup slack, $skipped_port ports"
    if {!$fixed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 931 "hold_fix.tcl: $corner, $added hold cells"

check_placement -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Setup slack of every endpoint within reach, for the fast session
if {$corner eq "slow"} {
    hold_write_budget $budget_file
}

orfs_write_db $::env(RESULTS_DIR)/$::env(TIEQ_HOLD_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/4_2_hold.sdc
