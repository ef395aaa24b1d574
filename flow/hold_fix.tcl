#==============================================================================
# hold_fix.tcl  --  hold buffers at failing endpoints after the tree
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ::clock_tree_built 1
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The resizer's hold repair took about a minute for every 65 endpoints, and
# 3,850 failed after the tree. Here each round puts one buffer in front of
# every failing endpoint whose setup slack can pay for it, and times once.
# Slacks in ps
set margin    $::env(HOLD_SLACK_MARGIN)
set setup_fee 60
set cell      BUFx2_ASAP7_75t_L
set rounds    8

set block [ord::get_db_block]
set added 0
for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 1]
    set fixed 0
    set skipped_setup 0
    set skipped_port 0
    set loads {}

    # Path ends die with the next timing query, so the pins are taken first
    set endpoints {}
    foreach path $paths {
        lappend endpoints [get_property $path endpoint]
    }
    foreach pin $endpoints {
        if {[string first / [get_full_name $pin]] < 0} {
            incr skipped_port
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $setup_fee} {
            incr skipped_setup
            continue
        }
        dict lappend loads [get_name [get_nets -of_objects $pin]] $pin
    }

    # Failing loads of one net share their buffer
    dict for {net pins} $loads {
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
            -buffer_name holdfix_${round}_$fixed -net_name holdfixnet_${round}_$fixed
        incr fixed
    }
    incr added $fixed
    utl::info FLW 930 "hold_fix.tcl: round $round, [llength $endpoints] endpoints under the margin,\
        $fixed buffered, $skipped_setup without setup slack, $skipped_port ports"
    if {!$fixed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 931 "hold_fix.tcl: $added hold buffers"

check_placement -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_hold.sdc
