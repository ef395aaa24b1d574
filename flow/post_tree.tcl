#==============================================================================
# post_tree.tcl  --  clock leaf split, SRAM feed and scan output buffers
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIEQ_HOLD_IN) 4_cts.sdc

# The tree builder sizes the small trees behind the shadow bank's clock
# gates by sink count, not by spread. Leaves there spanned up to 56 x 22 um
# and reached 162 ps of clock slew on the routed database, where the other
# leaves stay near 20 ps within 35 um. Each leaf whose sinks span more than
# the limit (half perimeter, um) is split by halving along its longer side
# until every group fits, and each group gets a buffer at its centre.
# Leaves along a row (4 um high) stay whole up to one and a half times the
# limit, since they held about 20 ps.
set limit        40.0
set split_cell   BUFx8_ASAP7_75t_L
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set master       [[ord::get_db] findMaster $split_cell]

# Sink pins of a net with their places, dummy loads left out
proc tieq_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc tieq_span {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $dx $dy]
}

proc tieq_groups {sinks limit} {
    lassign [tieq_span $sinks] dx dy
    if {($dx + $dy) <= $limit || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tieq_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [tieq_groups [lrange $sorted $half end] $limit]]
}

# Leaf nets of the built trees
set leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    set sinks [tieq_sinks $net]
    set flops 0
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops == 0} {
        continue
    }
    set touchable 1
    foreach sink $sinks {
        if {[[[lindex $sink 0] getInst] isDoNotTouch]} {
            set touchable 0
        }
    }
    if {!$touchable} {
        continue
    }
    lassign [tieq_span $sinks] dx dy
    set span [expr {($dx + $dy) * 1.0 / $dbu}]
    if {$span > 1.5 * $limit || ($span > $limit && min($dx, $dy) * 1.0 / $dbu > $limit / 4)} {
        lappend leaves [list $net $sinks]
        utl::info FLW 931 "post_tree.tcl: [$net getName] [llength $sinks] sinks over [format "%.1f x %.1f" [expr {$dx * 1.0 / $dbu}] [expr {$dy * 1.0 / $dbu}]] um"
    }
}

# Split
set count 0
set buffers 0
foreach leaf $leaves {
    lassign $leaf net sinks
    set groups [tieq_groups $sinks [expr {$limit * $dbu}]]
    foreach group $groups {
        set name clksplit_$buffers
        set inst [odb::dbInst_create $block $master $name]
        set out  [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $out
            incr sum_x $x
            incr sum_y $y
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        incr buffers
    }
    incr count
}
utl::info FLW 930 "post_tree.tcl: $count leaf nets over [format %.0f $limit] um split by $buffers buffers"

#------------------------------------------------------------------------------
# SRAM clock feed
#------------------------------------------------------------------------------

# One trunk buffer drove the eleven channel buffers along the 240 um macro
# row, which left 150 to 220 ps of slew at their inputs, and each BUFx8
# channel buffer gave 120 to 186 ps at its two 25 fF SRAM clock pins (TT,
# global-route parasitics). The trunk is bisected into a small tree, and
# the channel buffers are upsized.
set trunk_limit 60.0
set trunk_cell  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set channel_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc tieq_bisect {net sinks limit master prefix} {
    set block [ord::get_db_block]
    lassign [tieq_span $sinks] dx dy
    if {($dx + $dy) <= $limit || [llength $sinks] < 2} {
        return 0
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set added 0
    set side 0
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set name ${prefix}_$side
        set inst [odb::dbInst_create $block $master $name]
        set out  [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $out
            incr sum_x $x
            incr sum_y $y
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        incr added [expr {1 + [tieq_bisect $out $group $limit $master $name]}]
        incr side
    }
    return $added
}

set trunk_net [$block findNet clkbuf_sram_trunk_net]
if {$trunk_net eq "NULL"} {
    error "post_tree.tcl: no SRAM trunk net"
}
set trunk_sinks {}
foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend trunk_sinks [list $iterm $x $y]
    }
}
set trunk_buffers [tieq_bisect $trunk_net $trunk_sinks [expr {$trunk_limit * $dbu}] $trunk_cell clkbuf_sram_tree]

set channels 0
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_sram_[0-9]+$} [$inst getName]]} {
        $inst swapMaster $channel_cell
        incr channels
    }
}
utl::info FLW 932 "post_tree.tcl: SRAM trunk split by $trunk_buffers buffers, $channels channel buffers upsized"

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
