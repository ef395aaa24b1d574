#==============================================================================
# scan_stitch.tcl  --  stitch scan chains by placed location
#==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dsp_chains 8

proc scan_net_of {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

# Input pin that a buffer, inverter or clock gate passes on, or "" at a port
proc scan_upstream {inst} {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    return [lindex $inputs 0]
}

# Clock port that reaches a flop's clock pin, and the root cell next to it
proc scan_clock_root {iterm} {
    set root_cell ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $root_cell]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set root_cell [[$driver getInst] getName]
        set iterm [scan_upstream [$driver getInst]]
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# First clock gate above a flop's clock pin, or "" for an ungated flop
proc scan_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set iterm [scan_upstream $driver]
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Flop behind a D pin, through buffers and inverters
proc scan_data_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            return $driver
        }
        set iterm [scan_upstream $driver]
        if {$iterm eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
    }
    return ""
}

#------------------------------------------------------------------------------
# Scan flops by clock domain
#------------------------------------------------------------------------------

set flops {}
set root_of {}
set tree_of {}
set gate_of {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match SDF* $cell]} {
        continue
    }
    lassign [scan_clock_root [$inst findITerm CLK]] root tree
    if {$root ni {clk_dsp clk_reg}} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$root'"
    }
    if {[string match SDFL* $cell]} {
        error "scan_stitch.tcl: [$inst getName] is a falling-edge flop"
    }
    dict set root_of [$inst getName] $root
    dict set tree_of [$inst getName] $tree
    dict set gate_of [$inst getName] [scan_gate [$inst findITerm CLK]]
    lappend flops $inst
}

# A synchronizer's first stage takes its D from another clock's flop or
# from an asynchronous reset flop. A chain may pass it, never end on it.
set first_stage {}
foreach inst $flops {
    set source [scan_data_source [$inst findITerm D]]
    if {$source eq ""} {
        continue
    }
    set source_cell [[$source getMaster] getName]
    if {[string match DFFASR* $source_cell]} {
        continue
    }
    set source_clock [$source findITerm CLK]
    if {$source_clock eq "NULL"} {
        set source_clock [$source findITerm clk]
    }
    if {$source_clock eq "NULL"} {
        continue
    }
    set source_root [lindex [scan_clock_root $source_clock] 0]
    if {$source_root ne [dict get $root_of [$inst getName]]} {
        dict set first_stage [$inst getName] 1
    }
}

#------------------------------------------------------------------------------
# Chains by location
#------------------------------------------------------------------------------

# clk_dsp flops fall into eight bands of equal count, south to north. Each
# chain runs west along the upper half of its band and back east along the
# lower half, so that it starts and ends at its pins on the east edge. It
# makes one such loop for each root tree (clk_dsp, clk_div2, clk_div4), so
# that a chain crosses between trees at most twice: every crossing is a
# shift path that depends on the skew between two trees.
#
# Along a loop, the first flop met of each clock gate in a 20 um column
# brings the rest of that gate's flops in the column with it, nearest
# first, while ungated flops keep their place.
# A hop between two gates' registers is a shift path across two leaves of
# the tree: in route-sixth such hops were 80% of the hold misses on the
# extracted route. Taking each gate's flops in loop order instead, as one
# trial did, lengthened the chains from 21,214 to 75,839 um and placement
# wiring by 12.8%.
proc scan_order {insts gate_of} {
    set column [ord::microns_to_dbu 20.0]
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    set loop [concat $upper $lower]

    # A gate's flops within one 20 um column of the band stand for one leaf
    set by_gate {}
    foreach item $loop {
        set gate [dict get $gate_of [[lindex $item 0] getName]]
        if {$gate ne ""} {
            dict lappend by_gate "$gate [expr {[lindex $item 1] / $column}]" $item
        }
    }

    set order {}
    set taken {}
    foreach item $loop {
        set inst [lindex $item 0]
        set gate [dict get $gate_of [$inst getName]]
        if {$gate eq ""} {
            lappend order $inst
            continue
        }
        set gate "$gate [expr {[lindex $item 1] / $column}]"
        if {[dict exists $taken $gate]} {
            continue
        }
        dict set taken $gate 1

        # Nearest neighbour through the gate's flops from the first met
        set rest [lsearch -all -inline -not -exact [dict get $by_gate $gate] $item]
        lassign $item current x y
        lappend order $current
        while {[llength $rest]} {
            set best 0
            set best_distance -1
            set index 0
            foreach other $rest {
                set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $rest $best] current x y
            lappend order $current
            set rest [lreplace $rest $best $best]
        }
    }
    return $order
}

set dsp_flops {}
set reg_flops {}
foreach inst $flops {
    if {[dict get $root_of [$inst getName]] eq "clk_dsp"} {
        lappend dsp_flops [list $inst [lindex [$inst getLocation] 1]]
    } else {
        lappend reg_flops $inst
    }
}
set dsp_flops [lmap item [lsort -integer -index 1 $dsp_flops] {lindex $item 0}]

set chains {}
set count [llength $dsp_flops]
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
    set first [expr {$chain * $count / $dsp_chains}]
    set last [expr {($chain + 1) * $count / $dsp_chains - 1}]
    set by_tree {}
    foreach inst [lrange $dsp_flops $first $last] {
        dict lappend by_tree [dict get $tree_of [$inst getName]] $inst
    }
    set members {}
    foreach tree [lsort [dict keys $by_tree]] {
        lappend members {*}[scan_order [dict get $by_tree $tree] $gate_of]
    }
    lappend chains $members
}
lappend chains [scan_order $reg_flops $gate_of]

#------------------------------------------------------------------------------
# Wiring
#------------------------------------------------------------------------------

set test_mode [scan_net_of $block test_mode]
set gate_hops 0
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set report [open $::env(TIEQ_SCAN_REPORT) w]
puts $report "# chain clock length inversions_mod_2 first last"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "scan_stitch.tcl: chain $chain is empty"
    }

    # Move the last flop that is no synchronizer stage to the end
    if {[dict exists $first_stage [[lindex $members end] getName]]} {
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stage [[lindex $members $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan_stitch.tcl: chain $chain holds only synchronizer stages"
        }
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
        lset chains $chain $members
    }

    # scan_in, then each QN into the next SI
    set net [scan_net_of $block "scan_in\[$chain\]"]
    set index 0
    set last_gate ""
    foreach inst $members {
        if {$index && [dict get $gate_of [$inst getName]] ne $last_gate} {
            incr gate_hops
        }
        set last_gate [dict get $gate_of [$inst getName]]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
            [$inst findITerm QN] connect $net
        }
        incr index
    }

    # scan_out is tied low in the RTL. The chain's end now drives it through
    # an AND with test_mode, so that the port stays low in operation.
    set out_net [scan_net_of $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {[$core xMax] - [ord::microns_to_dbu 2.0]}] [$pin_box yMin]
    $gate setPlacementStatus PLACED

    set clock [dict get $root_of [[lindex $members 0] getName]]
    puts $report [format "%d %s %d %d %s %s" $chain $clock [llength $members] \
        [expr {[llength $members] % 2}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Cells added since the grid (port buffers, placement repair and the scan
# output gates) join the supplies
global_connect

# Chain order, for the shift simulation
foreach chain [lsort -integer [lsearch -all $chains *]] {
    puts $report "chain $chain"
    foreach inst [lindex $chains $chain] {
        puts $report "  [$inst getName]"
    }
}
close $report
utl::info FLW 905 "scan_stitch.tcl: [llength $flops] scan flops in [llength $chains] chains,\
    [dict size $first_stage] synchronizer stages, $gate_hops hops between clock gates"
