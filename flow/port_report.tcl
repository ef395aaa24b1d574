#==============================================================================
# port_report.tcl  --  port cells against their pins, placement parasitics
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
read_sdc $::env(TIEQ_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_REPORT) w]

# Manhattan distance in um from a cell pin to the centre of a port pin
proc pin_distance {iterm bterm dbu} {
    set box [$bterm getBBox]
    lassign [$iterm getAvgXY] found x y
    return [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2.0)
                   + abs($y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
}

# Latest arrival of one transition at a pin, in ps, or "" when untimed
proc late_arrival {name transition} {
    set pin [sta::find_pin $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

#------------------------------------------------------------------------------
# Outputs
#------------------------------------------------------------------------------

# Wire delay is the latest arrival at the port less that at the driver
# pin, rise or fall, both corners loaded
puts $report [format "%-6s %-16s %-28s %-24s %9s %9s" dir port cell master "dist um" "wire ps"]
set outputs {}
foreach port [all_outputs] {
    set name  [get_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set driver ""
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts $report [format "%-6s %-16s no driver" out $name]
        continue
    }
    set inst [$driver getInst]
    set driver_pin "[$inst getName]/[[$driver getMTerm] getName]"
    set wire ""
    foreach transition {rise fall} {
        set at_port   [late_arrival $name $transition]
        set at_driver [late_arrival $driver_pin $transition]
        if {$at_port ne "" && $at_driver ne ""} {
            set delay [expr {$at_port - $at_driver}]
            set wire [expr {$wire eq "" ? $delay : max($wire, $delay)}]
        }
    }
    set distance [pin_distance $driver $bterm $dbu]
    lappend outputs [list $name $distance $wire]
    set shown untimed
    if {$wire ne ""} {
        set shown [format %.2f $wire]
    }
    puts $report [format "%-6s %-16s %-28s %-24s %9.2f %9s" out $name [$inst getName] \
        [[$inst getMaster] getName] $distance $shown]
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

# Inputs with one buffer as their load, and the rest (scan inputs straight
# into their first flop, test_mode)
set inputs {}
set other_inputs {}
foreach port [all_inputs -no_clocks] {
    set name  [get_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $loads] != 1} {
        puts $report [format "%-6s %-16s %d loads" in $name [llength $loads]]
        continue
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set distance [pin_distance $load $bterm $dbu]
    if {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
        lappend inputs [list $name $distance]
    } else {
        lappend other_inputs [list $name $distance]
    }
    puts $report [format "%-6s %-16s %-28s %-24s %9.2f" in $name [$inst getName] $master $distance]
}

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

foreach {label ports} [list Outputs $outputs "Input buffers" $inputs "Other inputs" $other_inputs] {
    if {![llength $ports]} {
        puts $report "\n$label: none"
        continue
    }
    set total 0.0
    foreach entry $ports {
        set total [expr {$total + [lindex $entry 1]}]
    }
    set sorted [lsort -real -decreasing -index 1 $ports]
    set worst {}
    foreach entry [lrange $sorted 0 9] {
        lappend worst "[lindex $entry 0] [format %.1f [lindex $entry 1]]"
    }
    puts $report [format "\n%s: %d ports, farthest %.2f um, mean %.2f um" $label [llength $ports] \
        [lindex $sorted 0 1] [expr {$total / [llength $ports]}]]
    puts $report "  farthest ten: [join $worst {, }]"
}

set timed {}
foreach entry $outputs {
    if {[lindex $entry 2] ne ""} {
        lappend timed $entry
    }
}
set slowest [lindex [lsort -real -decreasing -index 2 $timed] 0]
puts $report [format "Output wire: longest delay %.2f ps (%s, %.1f um)" \
    [lindex $slowest 2] [lindex $slowest 0] [lindex $slowest 1]]

# Path ends die with the next timing query, so each slack is read at once
set paths [find_timing_paths -to [all_outputs] -path_delay max -corner slow -sort_by_slack]
puts $report [format "Worst output-port setup slack at the slow corner: %.1f ps" \
    [get_property [lindex $paths 0] slack]]
set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow -sort_by_slack]
puts $report [format "Worst input-port setup slack at the slow corner: %.1f ps" \
    [get_property [lindex $paths 0] slack]]
close $report
