#==============================================================================
# post_tree.tcl  --  scan enable tree and scan output buffers
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIEQ_HOLD_IN) 4_cts.sdc

source [file join [file dirname [info script]] tree_procs.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock leaves stay as the tree builder made them. With SLVT clock
# buffers, clock gates at their registers and sink clusters within 25 um,
# splitting each leaf over 40 um (692 buffers) raised the clk_dsp insertion
# delay from 342 to 360 ps at SS on placement parasitics, for no gain in
# skew.


#------------------------------------------------------------------------------
# Scan enable tree
#------------------------------------------------------------------------------

# Placement repair buffered scan_en eight levels deep, with up to 35 enable
# pins on a BUFx2 across the datapath, and 17 of them ended just over the
# 0.32 ns slew limit at FF on the routed database. The repair buffers come
# out, and a tree is built in their place: each leaf buffer drives at most
# 24 enable pins within 30 um, and each level above gathers up to 8
# buffers, until at most 4 hang on the port.
set enable_leaf_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set enable_tree_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]


set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match INV* $master]} {
            error "post_tree.tcl: inverter [$inst getName] on scan_en"
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend enable_pins [list $iterm $x $y]
        }
    }
}
foreach inst $old_buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne $enable_net} {
        odb::dbNet_destroy $out
    }
}
foreach pin $enable_pins {
    [lindex $pin 0] disconnect
}

set level 0
set enable_buffers 0
set items $enable_pins
set span 30.0
set size 24
set cell $enable_leaf_cell
while {1} {
    set groups [tieq_cluster $items [expr {$span * $dbu}] $size]
    if {$level > 0 && [llength $items] <= 4} {
        foreach item $items {
            [lindex $item 0] connect $enable_net
        }
        break
    }
    set next {}
    set index 0
    foreach group $groups {
        set name scan_enable_${level}_$index
        set inst [odb::dbInst_create $block $cell $name]
        set out  [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm connect $out
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        [$inst findITerm Y] connect $out
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend next [list [$inst findITerm A] $x $y]
        incr index
        incr enable_buffers
    }
    utl::info FLW 934 "post_tree.tcl: scan_en level $level, [llength $groups] buffers for [llength $items] loads"
    set items $next
    set span [expr {$span * 2.5}]
    set size 8
    set cell $enable_tree_cell
    incr level
}
utl::info FLW 935 "post_tree.tcl: scan_en tree of $enable_buffers buffers in place of [llength $old_buffers],\
    [llength $enable_pins] enable pins"

#------------------------------------------------------------------------------
# Scan output buffers
#------------------------------------------------------------------------------

# The scan outputs are joined after the flow's port buffering, so each one
# met its AND gate directly. A buffer goes in beside the gate.
set port_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set name scan_out_buffer_$buffered
    set inst [odb::dbInst_create $block $port_cell $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $driver disconnect
    $driver connect $inner
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[[$driver getInst] getLocation]
    $inst setPlacementStatus PLACED
    incr buffered
}
utl::info FLW 933 "post_tree.tcl: $buffered scan output buffers"

detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(TIEQ_HOLD_OUT)
