#==============================================================================
# eco_slew.tcl  --  drivers of near-limit slews upsized on extracted wiring
#==============================================================================

# Sourced by eco.tcl in its slow session, after the SPEF is read. The global
# route's repair (20% margin on its own parasitics) left one to three pins
# over the 320 ps limit at SS once extracted: a clock-gate enable 45 um from
# its NAND2x1 on route-tenth (351 ps), and three shadow-bank pins at 327 and
# 328 ps on route-tenth-eco2, whose ECO had routed every signal net again.
# The driver of each pin over eco_slew_limit (ps) takes the next stronger
# cell of its function and threshold voltage, in place; the fast session
# legalizes it with the hold cells. eco_slew_upsize returns the database names of
# the cells that it changed.

# Next stronger cell of the same kit family (name up to its drive strength)
# and threshold voltage that the flow may use, else the same cell at the
# next lower threshold voltage, or "" if neither exists
proc eco_stronger_cell {lib_cell} {
    set name [get_name $lib_cell]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base size fast vt]} {
        return ""
    }
    set best ""
    set best_size 1000
    foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_${vt}] {
        set candidate_name [get_name $candidate]
        if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $candidate_name -> cbase csize cfast cvt]} {
            continue
        }
        if {$cbase ne $base || $cvt ne $vt} {
            continue
        }
        set skip 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate_name]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        if {$csize > $size && $csize < $best_size} {
            set best $candidate
            set best_size $csize
        }
    }
    # The largest of a family (OA21x2 has no other size) takes the next
    # lower threshold voltage instead
    if {$best eq ""} {
        set faster [dict get {R L L SL SL ""} $vt]
        if {$faster ne ""} {
            set best [lindex [get_lib_cells -quiet */${base}x${size}${fast}_ASAP7_75t_${faster}] 0]
        }
    }
    return $best
}

# Pins whose slew at this corner is over the limit, with the driver of each
proc eco_slew_pins {limit_ps} {
    set found {}
    foreach net [get_nets -hierarchical *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $limit_ps} {
                lappend found [list [get_full_name $pin] $slew [get_cells -of_objects $drivers]]
            }
        }
    }
    return $found
}

# Up to three passes, since one step may not be enough for a long net
proc eco_slew_upsize {limit_ps} {
    set changed {}
    for {set pass 0} {$pass < 3} {incr pass} {
        set resized [eco_slew_pass $limit_ps]
        if {![llength $resized]} {
            break
        }
        foreach name $resized {
            if {[lsearch -exact $changed $name] < 0} {
                lappend changed $name
            }
        }
    }
    return $changed
}

proc eco_slew_pass {limit_ps} {
    set changed {}
    set done [dict create]
    foreach item [lsort -real -decreasing -index 1 [eco_slew_pins $limit_ps]] {
        lassign $item pin slew driver
        set inst_name [get_full_name $driver]
        if {[dict exists $done $inst_name]} {
            continue
        }
        dict set done $inst_name 1
        set lib_cell [get_lib_cells -of_objects $driver]
        # A cell on a port's net stays: its route would be moved with it,
        # and the port's drive cannot be changed (route-twelfth's
        # scan_enable_3_0, see below). Its far loads get a repeater.
        set on_port 0
        foreach input [get_pins -of_objects $driver -filter "direction==input"] {
            set net [get_nets -quiet -of_objects $input]
            if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction==output"]]} {
                set on_port 1
            }
        }
        if {$on_port} {
            utl::info FLW 947 "eco_slew.tcl: $pin [format %.1f $slew] ps, driver $inst_name is on a port's net,\
                left to a repeater"
            continue
        }
        set stronger [eco_stronger_cell $lib_cell]
        if {$stronger eq ""} {
            utl::warn FLW 946 "eco_slew.tcl: $pin [format %.1f $slew] ps, driver $inst_name\
                ([get_name $lib_cell]) has no stronger cell"
            continue
        }
        replace_cell $driver $stronger
        # A stronger cell loads the net above it: on route-twelfth the
        # closing pass took scan_enable_3_0 from BUFx8 to BUFx16f for its
        # own load, and sign-off read 358.8 ps at its input on the scan_en
        # port's net. Such a change is taken back, and the driver's far
        # loads get a repeater instead.
        set input_slew 0.0
        foreach input [get_pins -of_objects $driver -filter "direction==input"] {
            set input_slew [expr {max($input_slew, [get_property $input slew_max])}]
        }
        if {$input_slew > $limit_ps} {
            replace_cell $driver $lib_cell
            utl::info FLW 947 "eco_slew.tcl: $pin [format %.1f $slew] ps, [get_name $stronger] for $inst_name\
                would take its input to [format %.1f $input_slew] ps"
            continue
        }
        lappend changed [[sta::sta_to_db_inst $driver] getName]
        utl::info FLW 945 "eco_slew.tcl: $pin [format %.1f $slew] ps, driver $inst_name\
            [get_name $lib_cell] -> [get_name $stronger]"
    }
    return $changed
}

# Pins that stay over the limit after eco_slew_upsize (no stronger cell that
# the driver's own input can carry, or three steps not enough): the loads of
# the net farther from the driver than the median take a repeater halfway
# between the driver and their centre. Returns the repeaters (each one's input net is the net that
# it cut, and its wire goes with the repeater's).
proc eco_slew_repeaters {limit_ps cell prefix} {
    set block [ord::get_db_block]
    set changed {}
    set count 0
    set done [dict create]
    foreach item [lsort -real -decreasing -index 1 [eco_slew_pins $limit_ps]] {
        lassign $item pin slew driver
        set db_driver [sta::sta_to_db_inst $driver]
        if {[dict exists $done [$db_driver getName]]} {
            continue
        }
        dict set done [$db_driver getName] 1
        set net [get_nets -of_objects [sta::find_pin $pin]]
        lassign [[$db_driver getFirstOutput] getAvgXY] found dx dy
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            lappend loads [list $load [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
        }
        if {[llength $loads] < 2} {
            utl::warn FLW 948 "eco_slew.tcl: $pin [format %.1f $slew] ps, one load only, no repeater"
            continue
        }
        set loads [lsort -integer -index 1 $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set sum_x 0
        set sum_y 0
        foreach load $far {
            incr sum_x [lindex $load 2]
            incr sum_y [lindex $load 3]
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $dbu}]
        set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $dbu}]
        set base ${prefix}_$count
        set result [insert_buffer -buffer_cell $cell -net [get_name $net] -load_pins [lmap load $far {lindex $load 0}] \
                        -location [list $x $y] -buffer_name $base -net_name ${base}_net]
        set name [eco_clock_inserted $result $base]
        utl::info FLW 948 "eco_slew.tcl: $pin [format %.1f $slew] ps, repeater $name at\
            ([format %.1f $x], [format %.1f $y]) um for [llength $far] of [llength $loads] loads"
        lappend changed $name
        incr count
    }
    return $changed
}
