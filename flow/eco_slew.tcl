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
        set stronger [eco_stronger_cell $lib_cell]
        if {$stronger eq ""} {
            utl::warn FLW 946 "eco_slew.tcl: $pin [format %.1f $slew] ps, driver $inst_name\
                ([get_name $lib_cell]) has no stronger cell"
            continue
        }
        replace_cell $driver $stronger
        lappend changed [[sta::sta_to_db_inst $driver] getName]
        utl::info FLW 945 "eco_slew.tcl: $pin [format %.1f $slew] ps, driver $inst_name\
            [get_name $lib_cell] -> [get_name $stronger]"
    }
    return $changed
}
