#==============================================================================
# eco.tcl  --  hold ECO on the routed database, one corner a session
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set corner [lindex $::env(CORNERS) 0]
load_design $::env(TIEQ_ECO_IN) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]

set block       [ord::get_db_block]
set eco_spef    $::env(RESULTS_DIR)/5_4_eco.spef
set budget_file $::env(RESULTS_DIR)/5_4_eco_setup.tsv
set change_file $::env(RESULTS_DIR)/5_4_eco_changes.tsv
set repair      [expr {![env_var_equals TIEQ_ECO_REPAIR 0]}]

# Slacks and delays in ps
set margin    $::env(HOLD_SLACK_MARGIN)
set setup_fee 40
set rounds    4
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

proc report_corner {corner label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 920 "eco.tcl: $corner $label, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    report_tns -digits 1
}

proc eco_cells {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match *holdeco_* [$inst getName]]} {
            lappend names $inst
        }
    }
    return $names
}

#------------------------------------------------------------------------------
# Extraction, in a session of its own
#------------------------------------------------------------------------------

# extract_parasitics drops the router's patches (its min-area and corner
# fixes) from the database it runs on. Run route-fourth extracted in the
# slow session and carried on from that database, and its GDS lost all
# 140,256 patches: 27,179 V1 enclosures and 7,966 corner-spacing misses at
# sign-off. This session writes the SPEF only, and its database is never
# read again.
if {[env_var_equals TIEQ_ECO_STEP extract]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $eco_spef
    exit
}

if {$corner eq "slow"} {
    # Hold cells added after the tree reach the rails by abutment but are on
    # no supply net until connected
    global_connect
    set stream [open $change_file w]
    close $stream
}
read_spef $eco_spef
report_corner $corner routed

#------------------------------------------------------------------------------
# Hold cells at failing endpoints
#------------------------------------------------------------------------------

# Endpoint setup slack that a cell may still take; the slow session measures
# it, the fast session charges its cells against it
set budget [dict create]
if {$corner ne "slow"} {
    set stream [open $budget_file r]
    while {[gets $stream line] >= 0} {
        dict set budget [lindex $line 0] [expr {[lindex $line 1] - $setup_fee}]
    }
    close $stream
}

# The fast session keeps the routed database when neither corner fails
if {$corner ne "slow"} {
    set stream [open $change_file r]
    set slow_changes [string trim [read $stream]]
    close $stream
    set fast_misses [llength [find_timing_paths -path_delay min -slack_max $margin \
                                  -group_path_count 100000 -endpoint_path_count 1]]
    if {!$repair || ($slow_changes eq "" && !$fast_misses)} {
        utl::info FLW 921 "eco.tcl: no hold cells, database kept as routed"
        orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
        exit
    }
    remove_fillers
    global_route -start_incremental
}

set changes {}
set added 0
for {set round 1} {$repair && $round <= $rounds} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    set loads [dict create]
    set missing [dict create]
    set skipped 0
    foreach entry $endpoints {
        lassign $entry pin slack
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            incr skipped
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
            incr skipped
            continue
        }
        set net [get_name [get_nets -of_objects $pin]]
        dict lappend loads $net $pin
        if {![dict exists $missing $net] || [dict get $missing $net] < $need} {
            dict set missing $net $need
        }
    }

    set fixed 0
    dict for {net pins} $loads {
        set entry [hold_cell $cells [dict get $missing $net]]
        set cell_name holdeco_${corner}_${round}_$fixed
        insert_buffer -buffer_cell [lindex $entry 0] -net $net -load_pins $pins \
            -buffer_name $cell_name -net_name holdeconet_${corner}_${round}_$fixed
        lappend changes $cell_name
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $budget $name]} {
                dict set budget $name [expr {[dict get $budget $name] - [lindex $entry 2]}]
            }
        }
        incr fixed
    }
    incr added $fixed
    utl::info FLW 930 "eco.tcl: $corner round $round, [llength $endpoints] endpoints under the margin,\
        $fixed cells, $skipped skipped (port or setup)"
    if {!$fixed} {
        break
    }
}
utl::info FLW 931 "eco.tcl: $corner, $added hold cells"

#------------------------------------------------------------------------------
# Slow session: hand the cells and setup slack to the fast session
#------------------------------------------------------------------------------

if {$corner eq "slow"} {
    set stream [open $change_file w]
    foreach name $changes {
        puts $stream $name
    }
    close $stream
    set stream [open $budget_file w]
    foreach path [find_timing_paths -path_delay max -slack_max 400 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        puts $stream "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
    close $stream
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_slow.odb
    exit
}

#------------------------------------------------------------------------------
# Fast session: place and route the cells of both sessions
#------------------------------------------------------------------------------

# Only the new cells of both sessions move
set changes [eco_cells $block]
set moving [dict create]
foreach inst $changes {
    dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock] && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Every net on a new cell is routed again
set rerouted 0
foreach inst $changes {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::info FLW 922 "eco.tcl: [llength $changes] hold cells placed, wires of $rerouted nets removed"

global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 8 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
