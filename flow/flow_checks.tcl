#==============================================================================
# flow_checks.tcl  --  layout and constraint facts for check_floorplan.py
#==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
    return "\[[join $items {, }]\]"
}

set facts {}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# Every warning while the SDC is read means an object that matches nothing
utl::teeStringBegin
read_sdc $::env(TIEQ_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings {}
foreach line [split $sdc_log \n] {
    if {[regexp {\[(WARNING|ERROR) } $line]} {
        lappend sdc_warnings [json_string $line]
    }
}
dict set facts sdc_warnings [json_list $sdc_warnings]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set setup_issues {}
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        lappend setup_issues [json_string $line]
    }
}
dict set facts check_setup [json_list $setup_issues]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
dict set facts die [json_list [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]]
dict set facts core [json_list [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]

set record [file join [file dirname $::env(TIEQ_PLAN_JSON)] floorplan_area.json]
set handle [open $record]
dict set facts floorplan_area [string trim [read $handle]]
close $handle

set handle [open $::env(TIEQ_PLAN_JSON)]
dict set facts plan [string trim [read $handle]]
close $handle

dict set facts routing_layers [json_list [list [json_string $::env(MIN_ROUTING_LAYER)] [json_string $::env(MAX_ROUTING_LAYER)]]]

#------------------------------------------------------------------------------
# Macros and rows
#------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set supplies {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            lappend supplies [json_string [expr {$net eq "NULL" ? "" : [$net getName]}]]
        }
    }
    lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string [[$inst getMaster] getName]],\
        \"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]],\
        \"box\": [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]],\
        \"supplies\": [json_list $supplies]}"
}
dict set facts macros [json_list $macros]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}
dict set facts rows [json_list $rows]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend pins "{\"name\": [json_string [$bterm getName]], \"type\": [json_string [$bterm getSigType]],\
            \"layer\": \"\", \"box\": \[\]}"
        continue
    }
    set bpin [lindex $bpins 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend pins "{\"name\": [json_string [$bterm getName]], \"type\": [json_string [$bterm getSigType]],\
        \"layer\": [json_string [[$box getTechLayer] getName]],\
        \"box\": [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]}"
}
dict set facts pins [json_list $pins]

#------------------------------------------------------------------------------
# Cells, supplies and scan
#------------------------------------------------------------------------------

# Port behind a net, through the buffers that placement adds
proc source_port {net} {
    global port_of
    if {[info exists port_of($net)]} {
        return $port_of($net)
    }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [$bterm getName]
        }
    }
    if {$found eq ""} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                set input [[$iterm getInst] findITerm A]
                if {[$input getNet] ne "NULL"} {
                    set found [source_port [$input getNet]]
                }
            }
        }
    }
    set port_of($net) $found
    return $found
}

set counts {}
set unpowered {}
set plain_flops {}
set scan_flops 0
set se_off 0
set si_open 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    dict incr counts $cell
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend unpowered [json_string "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {[string match SDF* $cell]} {
        incr scan_flops
        set se_net [[$inst findITerm SE] getNet]
        if {$se_net eq "NULL" || [source_port $se_net] ne "scan_en"} {
            incr se_off
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr si_open
        }
    } elseif {[string match DFF* $cell]} {
        lappend plain_flops [json_string "[$inst getName] $cell"]
    }
}
set cells {}
dict for {cell count} $counts {
    lappend cells "[json_string $cell]: $count"
}
dict set facts cell_counts "{[join $cells {, }]}"
dict set facts unpowered [json_list [lrange $unpowered 0 49]]
dict set facts unpowered_count [llength $unpowered]
dict set facts plain_flops [json_list $plain_flops]
dict set facts scan_flops $scan_flops
dict set facts scan_enable_missing $se_off
dict set facts scan_input_open $si_open

# scan_out drivers
set scan_outs {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    lappend scan_outs "[json_string [$bterm getName]]: [json_string $driver]"
}
dict set facts scan_out_drivers "{[join $scan_outs {, }]}"

set handle [open $::env(TIEQ_SCAN_REPORT)]
dict set facts scan_report [json_string [read $handle]]
close $handle

# The grid is whole and reaches every macro. Cells are not legal yet, so
# their rail contacts are judged after detailed placement.
set grid_errors {}
foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    set grid_log [utl::teeStringEnd]
    if {$failed} {
        lappend grid_errors [json_string "$net: $message"]
    }
    foreach line [split $grid_log \n] {
        if {[regexp {\[(WARNING|ERROR) } $line]} {
            lappend grid_errors [json_string "$net: $line"]
        }
    }
}
dict set facts grid_errors [json_list $grid_errors]

#------------------------------------------------------------------------------
# Placement by module, for the layout picture
#------------------------------------------------------------------------------

set cells_file [open [file rootname $::env(FLOW_JSON)].cells.tsv w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    # Tree buffers named after a hierarchical net carry an escaped slash
    regsub -all {\\/} [$inst getName] {.} name
    set parts [split $name /]
    set module [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
    if {$module eq "u_adapt" && [llength $parts] > 2} {
        set module [join [lrange $parts 0 1] /]
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        set kind filler
    } else {
        set kind cell
    }
    puts $cells_file "$kind\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t$module"
}
close $cells_file

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------

set lines {}
dict for {key value} $facts {
    lappend lines "  [json_string $key]: $value"
}
set output [open $::env(FLOW_JSON) w]
puts $output "{\n[join $lines ",\n"]\n}"
close $output
utl::info FLW 907 "flow_checks.tcl: facts written to $::env(FLOW_JSON)"
