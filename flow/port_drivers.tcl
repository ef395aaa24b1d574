#==============================================================================
# port_drivers.tcl  --  port drivers placed and held at their pins
#==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Port cells
#------------------------------------------------------------------------------

# Every output's driver, and the port buffer of every input. Clock inputs
# feed their trees, and an input whose load is not one buffer (test_mode,
# a scan input into its first flop) has no cell of its own to move.
set port_cells {}
set undriven {}
foreach port [all_outputs] {
    set bterm [$block findBTerm [get_name $port]]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        lappend undriven [$bterm getName]
    } else {
        lappend port_cells [list $bterm $driver]
    }
}

set unbuffered {}
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_name $port]]
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    set master [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getInst] getMaster] : "NULL"}]
    if {$master ne "NULL" && [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
        lappend port_cells [list $bterm [lindex $loads 0]]
    } else {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $undriven]} {
    utl::warn FLW 942 "port_drivers.tcl: outputs without a driver: [join $undriven {, }]"
}
utl::info FLW 940 "port_drivers.tcl: inputs without a port buffer: [join $unbuffered {, }]"

#------------------------------------------------------------------------------
# Nearest core site to each pin
#------------------------------------------------------------------------------

# Each cell is centred on its pin and pulled inside the core. Detailed
# placement then takes it to the nearest free site.
foreach entry $port_cells {
    lassign $entry bterm iterm
    set inst   [$iterm getInst]
    set pin    [$bterm getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The resizer can still size a FIRM cell in place, and one grown into a
# FIRM neighbour or a row-end cell would stop every later legalization
# (DPL-0033). Four free sites on the right leave room for a BUFx5.
set names {}
foreach entry $port_cells {
    lappend names [[[lindex $entry 1] getInst] getName]
}
set_placement_padding -instances [get_cells $names] -right 4
detailed_placement

# FIRM holds them through every later legalization, the tree, hold and ECO
# stages included. They are not made dont_touch, because flow/post_tree.tcl
# takes out the scan_en buffer and rewires the scan output gates (ODB-0362,
# ODB-0370).
foreach entry $port_cells {
    [[lindex $entry 1] getInst] setPlacementStatus FIRM
}

#------------------------------------------------------------------------------
# Distance to the pin
#------------------------------------------------------------------------------

# An output cell 10 um from its pin leaves about 0.3 kohm of wire, or 3 ps
# at the 10 fF of the constraints, outside the block's timing model.
set distance_limit 10.0
set farthest 0.0
set farthest_port ""
foreach entry $port_cells {
    lassign $entry bterm iterm
    set pin [$bterm getBBox]
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - ([$pin xMin] + [$pin xMax]) / 2.0)
                         + abs($y - ([$pin yMin] + [$pin yMax]) / 2.0)) / $dbu}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_port [$bterm getName]
    }
}
utl::info FLW 941 "port_drivers.tcl: [llength $port_cells] port cells placed FIRM,\
    farthest [format %.2f $farthest] um from its pin ($farthest_port)"
if {$farthest > $distance_limit} {
    error "port_drivers.tcl: the cell of $farthest_port is [format %.2f $farthest] um from its pin"
}

#------------------------------------------------------------------------------
# Nets behind the moved cells
#------------------------------------------------------------------------------

# An output buffer at its pin leaves a long net back to its register (99 um
# for acq_valid, 382 ps of slew at SS behind an INVx1), so the resizer
# repairs those nets here. The stage's detailed placement then legalizes
# its cells.
estimate_parasitics -placement
repair_design_helper
