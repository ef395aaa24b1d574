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
# Slacks and delays in ps
set margin    $::env(HOLD_SLACK_MARGIN)
set setup_fee 60
set rounds    8
set budget_file $::env(RESULTS_DIR)/4_2_hold_setup.tsv

# Cell by missing hold, slowest first, with its delay at this corner and at
# the slow corner (20 ps slew, 1.4 fF)
if {$corner eq "slow"} {
    set cells {{HB4xp67_ASAP7_75t_L 66 66} {HB2xp67_ASAP7_75t_L 42 42} {BUFx2_ASAP7_75t_L 35 35}}
} else {
    set cells {{HB4xp67_ASAP7_75t_L 38 66} {HB2xp67_ASAP7_75t_L 24 42} {BUFx2_ASAP7_75t_L 19 35}}
}

proc hold_cell {cells missing} {
    foreach entry $cells {
        if {$missing >= [lindex $entry 1] * 0.8} {
            return $entry
        }
    }
    return [lindex $cells end]
}

# Setup slack that a buffer may still take, by endpoint
set budget [dict create]
if {$corner ne "slow"} {
    set stream [open $budget_file r]
    while {[gets $stream line] >= 0} {
        dict set budget [lindex $line 0] [expr {[lindex $line 1] - $setup_fee}]
    }
    close $stream
}

set added 0
for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 1]
    set skipped_setup 0
    set skipped_port 0
    set loads [dict create]
    set missing [dict create]

    # Path ends die with the next timing query, so the pins are taken first
    set endpoints {}
    foreach path $paths {
        lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    foreach entry $endpoints {
        lassign $entry pin slack
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            incr skipped_port
            continue
        }
        set need [expr {$margin - $slack}]
        if {$corner eq "slow"} {
            set setup [get_property $pin slack_max]
            set room [expr {$setup eq "INF" ? 1e9 : $setup - $setup_fee}]
        } else {
            set room [expr {[dict exists $budget $name] ? [dict get $budget $name] : 1e9}]
        }
        if {$room < [lindex [hold_cell $cells $need] 2]} {
            incr skipped_setup
            continue
        }
        set net [get_name [get_nets -of_objects $pin]]
        dict lappend loads $net $pin
        if {![dict exists $missing $net] || [dict get $missing $net] < $need} {
            dict set missing $net $need
        }
    }

    # Failing loads of one net share their cell
    set fixed 0
    dict for {net pins} $loads {
        set entry [hold_cell $cells [dict get $missing $net]]
        insert_buffer -buffer_cell [lindex $entry 0] -net $net -load_pins $pins \
            -buffer_name holdfix_${corner}_${round}_$fixed \
            -net_name holdfixnet_${corner}_${round}_$fixed
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $budget $name]} {
                dict set budget $name [expr {[dict get $budget $name] - [lindex $entry 2]}]
            }
        }
        incr fixed
    }
    incr added $fixed
    utl::info FLW 930 "hold_fix.tcl: $corner round $round, [llength $endpoints] endpoints under the margin,\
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
    set stream [open $budget_file w]
    foreach path [find_timing_paths -path_delay max -slack_max 400 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        puts $stream "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
    close $stream
}

orfs_write_db $::env(RESULTS_DIR)/$::env(TIEQ_HOLD_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/4_2_hold.sdc
