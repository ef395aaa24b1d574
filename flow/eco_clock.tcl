#==============================================================================
# eco_clock.tcl  --  clock leaves mended on the extraction of the routed block
#==============================================================================

# Sourced by eco_close.tcl in its slow session, after the SPEF is read. The
# tree is balanced on the placement estimate and padded on the global
# route's parasitics (grt_clock.tcl), and both err once the block is routed.
# Sign-off's extraction of run route-twelfth read, at SS with derates off
# (runs/route_twelfth.rst, sections 4 and 6):
#
#   - clk_div4 skew 89.1 ps: 320.7 ps at an SRAM clock pin against 409.8 ps
#     at the shadow bank's g_path[16] registers; 19 leaves (9 SRAM feeds,
#     10 register leaves) have a sink under 335 ps, which the global route
#     had put later (its wide-rule SRAM feeds above all);
#   - clk_dsp to clk_div4 crossing 88.6 ps: u_clocks.rst_div at 321.2 ps,
#     launching the divided reset to the same late registers;
#   - 16 register clock pins over 60 ps of slew at TT, the far registers of
#     five group buffers (BUFx12f, ten registers over up to 70 um), whose
#     wire the driver cannot hide.
#
# The procedures below measure on the extraction and change only clock
# leaves: a group buffer whose far register is over the slew goal is split
# in two, each half at the centre of its registers (no level added); a leaf
# whose first sink is earlier than the goal before its clock's latest sink
# gets a delay buffer ahead of it; a clk_dsp register that launches to a
# divided clock's register more than the goal earlier gets one at its own
# clock pin. Each returns the database names of the cells that must be
# legalized and whose nets are routed again: the new cells, whose input net
# is the one that they cut, and a split buffer, whose own output net loses
# half its pins. Arrivals are taken with derates off, as the clock
# report reads them, and the SDC's derates are put back afterwards.

# Clock pins of registers and SRAMs that one clock alone reaches, as the
# clock report counts them: a list of {pin_object clock}
proc eco_clock_sinks {clocks} {
    set sinks {}
    set seen [dict create]
    foreach clock $clocks {
        set pins [all_registers -clock_pins -edge_triggered -clock $clock]
        if {$clock eq "clk_div4"} {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[string match fakeram7_* [[$inst getMaster] getName]]} {
                    lappend pins [sta::find_pin "[$inst getName]/clk"]
                }
            }
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $seen $name] || [eco_clock_of $pin] ne $clock} {
                continue
            }
            dict set seen $name 1
            lappend sinks [list $pin $clock]
        }
    }
    return $sinks
}

# Late rising arrival at a clock pin, in ps from the clock's edge, or ""
proc eco_clock_arrival {pin clock} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
}

# The one clock that reaches a pin, or "" (none or several). all_registers
# -clock clk_dsp also returns the divided clocks' registers, whose clock
# network starts at clk_dsp's.
proc eco_clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

# Clock pin of a register (CLK) or SRAM (clk), or NULL
proc eco_clock_pin {inst} {
    set pin [$inst find_pin CLK]
    if {$pin eq "NULL"} {
        set pin [$inst find_pin clk]
    }
    return $pin
}

# Driving instance of the net on a pin (a buffer, a gate or a port: "")
proc eco_clock_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

# The SDC's derates, off for the clock figures and back afterwards
proc eco_clock_derates_off {} {
    unset_timing_derate
}
proc eco_clock_derates_on {} {
    set stream [open $::env(TIEQ_SDC) r]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*set_timing_derate\s} $line]} {
            uplevel #0 $line
        }
    }
    close $stream
}

# Database name of an instance that insert_buffer returned, or of the one
# instance whose name starts with the base name given to it
proc eco_clock_inserted {result base} {
    if {![catch {$result getName} name]} {
        return $name
    }
    if {![catch {get_full_name $result} name] && [[ord::get_db_block] findInst $name] ne "NULL"} {
        return $name
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${base}* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "eco_clock.tcl: inserted buffer $base not found ([llength $found] matches)"
    }
    return [lindex $found 0]
}

#------------------------------------------------------------------------------
# Group buffers split for clock slew
#------------------------------------------------------------------------------

# A buffer whose clock pins reach over goal_ps of slew at this corner, or
# that clocks a sink within late_ps of its clock's latest sink, takes a twin
# of the same cell on the same input net; the loads are halved along the
# longer side of their extent and each buffer stands at the centre of its
# half. On route-twelfth the latest clk_div4 sinks were the far registers
# of two such buffers (clkbuf_grp_69: ten registers from 396.6 to 409.8 ps,
# 67 ps of slew at SS), and they set both the skew and the crossing.
# Only register clock pins count for slew, as sign-off counts them (the SRAM
# feeds drive one SRAM each), and only the clocks in late_clocks for the
# band. Buffers with fewer than min_loads loads are left alone.
proc eco_clock_split {clocks goal_ps late_clocks late_ps prefix {min_loads 4}} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set late [dict create]
    set arrivals {}
    foreach sink [eco_clock_sinks $clocks] {
        lassign $sink pin clock
        set arrival [eco_clock_arrival $pin $clock]
        lappend arrivals [list $pin $clock $arrival]
        if {$arrival ne "" && (![dict exists $late $clock] || [dict get $late $clock] < $arrival)} {
            dict set late $clock $arrival
        }
    }
    set drivers [dict create]
    foreach sink $arrivals {
        lassign $sink pin clock arrival
        set slew [get_property $pin slew_max]
        set is_late [expr {$arrival ne "" && $clock in $late_clocks && $arrival > [dict get $late $clock] - $late_ps}]
        set is_slow [expr {$slew ne "" && $slew ne "INF" && $slew > $goal_ps
                           && [get_property $pin lib_pin_name] eq "CLK"}]
        if {!$is_late && !$is_slow} {
            continue
        }
        set driver [eco_clock_driver $pin]
        if {$driver eq "" || ![string match BUF* [get_name [get_lib_cells -of_objects $driver]]]} {
            utl::warn FLW 961 "eco_clock.tcl: [get_full_name $pin] [format %.1f $slew] ps, not driven by a buffer"
            continue
        }
        set name [[sta::sta_to_db_inst $driver] getName]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
            dict set drivers $name $slew
        }
    }
    set changed {}
    set index 0
    dict for {name slew} $drivers {
        set inst [$block findInst $name]
        set out [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$out getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] < $min_loads} {
            utl::warn FLW 962 "eco_clock.tcl: $name drives [llength $loads] pins at\
                [format %.1f $slew] ps, not split"
            continue
        }
        lassign [tieq_span $loads] dx dy
        set axis [expr {$dx >= $dy ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set twin_name ${prefix}_$index
        set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
        set twin_net [odb::dbNet_create $block ${twin_name}_net]
        $twin_net setSigType [$out getSigType]
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        set side 0
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                incr sum_x $x
                incr sum_y $y
                if {$side} {
                    $iterm disconnect
                    $iterm connect $twin_net
                }
            }
            set cell [expr {$side ? $twin : $inst}]
            set width [[$cell getMaster] getWidth]
            $cell setLocation [expr {$sum_x / [llength $group] - $width / 2}] [expr {$sum_y / [llength $group]}]
            $cell setPlacementStatus PLACED
            incr side
        }
        utl::info FLW 963 "eco_clock.tcl: $name (slew [format %.1f $slew] ps) split, [llength $loads] loads,\
            twin $twin_name"
        lappend changed $name $twin_name
        incr index
    }
    return $changed
}

#------------------------------------------------------------------------------
# Early leaves delayed into the window
#------------------------------------------------------------------------------

# Arrivals of each clock's sinks by leaf: {clock {leaf {arrival ...}}}, and
# each clock's latest sink
proc eco_clock_leaves {clocks} {
    sta::worst_slack_cmd max
    set result [dict create]
    foreach sink [eco_clock_sinks $clocks] {
        lassign $sink pin clock
        set arrival [eco_clock_arrival $pin $clock]
        set driver [eco_clock_driver $pin]
        if {$arrival eq "" || $driver eq ""} {
            continue
        }
        dict set result $clock [get_full_name $driver] \
            [concat [expr {[dict exists $result $clock [get_full_name $driver]] ?
                           [dict get $result $clock [get_full_name $driver]] : {}}] $arrival]
    }
    return $result
}

# In up to `rounds` rounds: every buffer leaf of the given clocks whose
# first sink is more than goal_ps (and 1 ps) before its clock's latest sink takes one
# delay cell ahead of its input, where its own latest sink stays step_ps
# under that latest sink; then the arrivals are measured again.
proc eco_clock_window {clocks goal_ps step_ps cell prefix rounds} {
    set block [ord::get_db_block]
    set changed {}
    set count 0
    for {set round 0} {$round < $rounds} {incr round} {
        set leaves [eco_clock_leaves $clocks]
        set padded 0
        dict for {clock by_leaf} $leaves {
            set late [tcl::mathfunc::max {*}[concat {*}[dict values $by_leaf]]]
            set early [tcl::mathfunc::min {*}[concat {*}[dict values $by_leaf]]]
            utl::info FLW 964 "eco_clock.tcl: window round $round, $clock [format %.1f $early] to\
                [format %.1f $late] ps"
            dict for {leaf arrivals} $by_leaf {
                set low [tcl::mathfunc::min {*}$arrivals]
                set high [tcl::mathfunc::max {*}$arrivals]
                if {$low >= $late - $goal_ps - 1.0} {
                    continue
                }
                set inst [get_cells $leaf]
                if {![string match BUF* [get_name [get_lib_cells -of_objects $inst]]]} {
                    utl::warn FLW 965 "eco_clock.tcl: $clock leaf $leaf at [format %.1f $low] ps is not a buffer"
                    continue
                }
                if {$high + $step_ps > $late} {
                    utl::warn FLW 965 "eco_clock.tcl: $clock leaf $leaf [format %.1f $low] to\
                        [format %.1f $high] ps, no room for a delay cell"
                    continue
                }
                set base ${prefix}_$count
                set pin [sta::find_pin "$leaf/A"]
                set result [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $base \
                                -net_name ${base}_net]
                set name [eco_clock_inserted $result $base]
                [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
                utl::info FLW 966 "eco_clock.tcl: $clock leaf $leaf [format %.1f $low] to\
                    [format %.1f $high] ps, delay cell $name"
                lappend changed $name
                incr count
                incr padded
            }
        }
        if {!$padded} {
            break
        }
    }
    return [lsort -unique $changed]
}

#------------------------------------------------------------------------------
# Crossing flops of clk_dsp delayed
#------------------------------------------------------------------------------

# A clk_dsp register at either end of a path to or from a register or SRAM
# of a divided clock whose clock comes more than goal_ps later takes a
# delay cell at its own clock pin, where clk_dsp's latest sink stays step_ps
# above it (its own insertion limit). On route-twelfth these were
# u_clocks.rst_div (321.2 ps, launching the divided reset) and 12 more
# launching registers at 329.6 to 333.1 ps against the shadow bank's
# g_path[16] registers (409.8 ps), and nine u_inner coefficient registers
# at 322.2 to 336.1 ps capturing from them. Returns the changed cells.
proc eco_clock_crossing {divided goal_ps step_ps cell prefix} {
    set block [ord::get_db_block]
    # Every arrival first: a timing query between find_timing_paths and the
    # use of its path ends frees them (OpenSTA aborted on a path end's
    # property in this pass's first test)
    sta::worst_slack_cmd max
    set arrival [dict create]
    set clock_of [dict create]
    set pin_of [dict create]
    set dsp_late 0.0
    foreach sink [eco_clock_sinks [concat clk_dsp $divided]] {
        lassign $sink pin clock
        set time [eco_clock_arrival $pin $clock]
        if {$time eq ""} {
            continue
        }
        set name [get_full_name $pin]
        dict set arrival $name $time
        dict set clock_of $name $clock
        dict set pin_of $name $pin
        if {$clock eq "clk_dsp"} {
            set dsp_late [expr {max($dsp_late, $time)}]
        }
    }
    set late_pins [dict create]
    foreach clock $divided {
        foreach {from to} [list clk_dsp $clock $clock clk_dsp] {
            set endpoints {}
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                             -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                lappend endpoints [get_property $end endpoint]
            }
            foreach endpoint $endpoints {
                set capture_inst [$endpoint instance]
                if {$capture_inst eq "NULL"} {
                    continue
                }
                set capture [eco_clock_pin $capture_inst]
                if {$capture eq "NULL"} {
                    continue
                }
                set capture [get_full_name $capture]
                if {![dict exists $clock_of $capture] || [dict get $clock_of $capture] ne $to} {
                    continue
                }
                set capture_arrival [dict get $arrival $capture]
                foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                    set launch_inst [$start instance]
                    if {$launch_inst eq "NULL"} {
                        continue
                    }
                    set launch [eco_clock_pin $launch_inst]
                    if {$launch eq "NULL"} {
                        continue
                    }
                    set launch [get_full_name $launch]
                    if {![dict exists $clock_of $launch] || [dict get $clock_of $launch] ne $from} {
                        continue
                    }
                    set launch_arrival [dict get $arrival $launch]
                    if {$from eq "clk_dsp"} {
                        set name $launch
                        set other $capture
                        set skew [expr {$capture_arrival - $launch_arrival}]
                    } else {
                        set name $capture
                        set other $launch
                        set skew [expr {$launch_arrival - $capture_arrival}]
                    }
                    if {$skew <= $goal_ps} {
                        continue
                    }
                    if {![dict exists $late_pins $name] || [lindex [dict get $late_pins $name] 1] < $skew} {
                        dict set late_pins $name [list [dict get $pin_of $name] $skew [dict get $arrival $name] $other]
                    }
                }
            }
        }
    }
    set changed {}
    set count 0
    dict for {name entry} $late_pins {
        lassign $entry pin skew arrival capture
        if {$arrival + $step_ps > $dsp_late} {
            utl::warn FLW 967 "eco_clock.tcl: $name [format %.1f $arrival] ps, [format %.1f $skew] ps before\
                $capture, no room under clk_dsp's latest sink ([format %.1f $dsp_late] ps)"
            continue
        }
        set base ${prefix}_$count
        set result [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $base -net_name ${base}_net]
        set inserted [eco_clock_inserted $result $base]
        [[[$block findInst $inserted] findITerm Y] getNet] setSigType CLOCK
        utl::info FLW 968 "eco_clock.tcl: $name [format %.1f $arrival] ps, [format %.1f $skew] ps before\
            $capture, delay cell $inserted (clk_dsp latest [format %.1f $dsp_late] ps)"
        lappend changed $inserted
        incr count
    }
    return $changed
}
