#==============================================================================
# hold_procs.tcl  --  hold cells at failing endpoints
#==============================================================================

# Cells by missing hold, slowest first: master, delay at this corner and at
# the slow corner in ps (20 ps slew, 1.4 fF)
proc hold_cell_list {corner} {
    if {$corner eq "slow"} {
        return {{HB4xp67_ASAP7_75t_L 66 66} {HB2xp67_ASAP7_75t_L 42 42} {BUFx2_ASAP7_75t_L 35 35}}
    }
    return {{HB4xp67_ASAP7_75t_L 38 66} {HB2xp67_ASAP7_75t_L 24 42} {BUFx2_ASAP7_75t_L 19 35}}
}

proc hold_cell {cells missing} {
    foreach entry $cells {
        if {$missing >= [lindex $entry 1] * 0.8} {
            return $entry
        }
    }
    return [lindex $cells end]
}

# Setup slack by endpoint, as the slow session wrote it, less a fee
proc hold_read_budget {file fee} {
    set budget [dict create]
    set stream [open $file r]
    while {[gets $stream line] >= 0} {
        dict set budget [lindex $line 0] [expr {[lindex $line 1] - $fee}]
    }
    close $stream
    return $budget
}

proc hold_write_budget {file} {
    set stream [open $file w]
    foreach path [find_timing_paths -path_delay max -slack_max 400 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        puts $stream "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
    close $stream
}

# One round of hold cells. A scan input (SI) whose launching register hangs
# on another clock net takes its own margin. An endpoint is skipped when the
# cell would take more than its setup slack less the fee: measured here at
# the slow corner, read from the budget at the fast one. The failing loads of one net share their cell. Returns the
# endpoints under the margin, the cells added, the endpoints skipped for
# setup and for being ports, and the names of the new cells.
proc hold_round {corner margin scan_margin setup_fee budget_name prefix} {
    upvar 1 $budget_name budget
    set cells [hold_cell_list $corner]

    # Path ends die with the next timing query, so the pins are taken first
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {max($margin, $scan_margin)}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set start [expr {$start eq "NULL" ? "NULL" : [sta::sta_to_db_pin $start]}]
        set start_clock [expr {$start eq "NULL" ? "NULL" : [[$start getInst] findITerm CLK]}]
        set start_net [expr {$start_clock eq "NULL" ? "" : [[$start_clock getNet] getName]}]
        lappend endpoints [list [get_property $path endpoint] [get_property $path slack] $start_net]
    }

    set loads [dict create]
    set missing [dict create]
    set skipped_setup 0
    set skipped_port 0
    set under 0
    foreach entry $endpoints {
        lassign $entry pin slack start_net
        set name [get_full_name $pin]
        set endpoint_margin $margin
        if {[string match */SI $name]} {
            set capture [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
            if {$capture ne "NULL" && [[$capture getNet] getName] ne $start_net} {
                set endpoint_margin $scan_margin
            }
        }
        set need [expr {$endpoint_margin - $slack}]
        if {$need <= 0} {
            continue
        }
        incr under
        if {[string first / $name] < 0} {
            incr skipped_port
            continue
        }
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

    set names {}
    dict for {net pins} $loads {
        set entry [hold_cell $cells [dict get $missing $net]]
        set index [llength $names]
        set cell_name ${prefix}_$index
        insert_buffer -buffer_cell [lindex $entry 0] -net $net -load_pins $pins \
            -buffer_name $cell_name -net_name ${prefix}net_$index
        lappend names $cell_name
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $budget $name]} {
                dict set budget $name [expr {[dict get $budget $name] - [lindex $entry 2]}]
            }
        }
    }
    return [list $under [llength $names] $skipped_setup $skipped_port $names]
}
