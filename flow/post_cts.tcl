#==============================================================================
# post_cts.tcl  --  SRAM clock pins, root balance, then repair
#==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The tree as built, before the edits below. A session that starts from
# this snapshot sets ::tieq_from_tree and runs this file again.
if {![info exists ::tieq_from_tree]} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
}

# Driver iterm of a net, or "" for a port or an empty net
proc tieq_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

source [file join [file dirname [info script]] tree_procs.tcl]

# Instances by name, for names that findInst does not take
proc tieq_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return $found
}

#------------------------------------------------------------------------------
# SRAM clock feed
#------------------------------------------------------------------------------

# The SRAMs get a small tree of their own from the clk_div4 root gate: a
# buffer beside the gate, a trunk buffer under the macro row and one buffer
# for each channel, whose two facing SRAMs it clocks across a few um. Hung
# on the register tree's leaves, they had put 50 to 76 um of wire on nets
# that also clock flops. Their arrival is set after the root balance.
set div4_gate [dict get [tieq_insts u_clocks.u_div4_gate.u_cell] u_clocks.u_div4_gate.u_cell]
set div4_root_net [[$div4_gate findITerm GCLK] getNet]

# A session that starts from the saved tree finds the pins unconnected
if {![info exists ::tieq_sram_clocks]} {
    set ::tieq_sram_clocks {}
    foreach inst [$block getInsts] {
        if {[string match fakeram7_* [[$inst getMaster] getName]] && [[$inst findITerm clk] getNet] eq "NULL"} {
            lappend ::tieq_sram_clocks [$inst getName]
        }
    }
}
set srams {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::tieq_sram_clocks [$inst getName]] >= 0} {
        set box [[$inst findITerm clk] getBBox]
        dict set srams [$inst getName] [list $inst [$box xMin] [$box yMin]]
    }
}
if {[dict size $srams] != [llength $::tieq_sram_clocks]} {
    error "post_cts.tcl: [dict size $srams] of [llength $::tieq_sram_clocks] SRAMs found"
}

# One feed buffer for each SRAM. The row's clock pins sit at the top of the
# macros, 45 um above the nearest row, and a buffer shared by two facing
# SRAMs left 93 to 147 ps of slew at their pins (TT, route-sixth): 1.4 kohm
# of channel wire into 50 fF. Each SRAM's pin now takes its own wire, routed
# three tracks wide on M5 to M7.
set groups [lmap name [dict keys $srams] {list $name}]

proc tieq_add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}



lassign [$div4_gate getLocation] gate_x gate_y
set root_net [tieq_add_buffer clkbuf_sram_root BUFx12f_ASAP7_75t_SL \
    [expr {$gate_x + 2000}] $gate_y $div4_root_net]

set sum_x 0
set low_y 1e18
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] eq "fakeram7_256x32"} {
        set low_y [expr {min($low_y, [[$macro getBBox] yMin])}]
    }
}
dict for {name sram} $srams {
    set sum_x [expr {$sum_x + [lindex $sram 1]}]
}
set trunk_x [expr {int($sum_x / [dict size $srams])}]
set trunk_net [tieq_add_buffer clkbuf_sram_trunk BUFx12f_ASAP7_75t_SL \
    $trunk_x [expr {int($low_y) - 3000}] $root_net]

set sram_feed_nets {}
set index 0
foreach group $groups {
    set gx 0
    set gy 0
    foreach name $group {
        lassign [dict get $srams $name] inst x y
        incr gx $x
        incr gy $y
    }
    set gx [expr {$gx / [llength $group]}]
    set gy [expr {$gy / [llength $group]}]

    # Pin channels have no rows: a row pair's buffer stands just under the
    # row, the stack's beside its pins.
    if {$gy >= $low_y} {
        set gy [expr {int($low_y) - 3000}]
    } else {
        incr gx 3000
    }
    set net [tieq_add_buffer clkbuf_sram_$index BUFx24_ASAP7_75t_SL $gx $gy $trunk_net]
    foreach name $group {
        [[lindex [dict get $srams $name] 0] findITerm clk] connect $net
    }
    lappend sram_feed_nets $net
    utl::info FLW 912 "post_cts.tcl: clkbuf_sram_$index clocks [join $group {, }]"
    incr index
}

# One trunk buffer drove the eleven channel buffers along the 240 um macro
# row, which left 150 to 220 ps of slew at their inputs, so the trunk is
# bisected into a small tree. The channel buffers are BUFx24: a BUFx8 gave
# 120 to 186 ps at its two 25 fF SRAM clock pins (TT, global-route
# parasitics).
set dbu [$block getDbUnitsPerMicron]
set trunk_limit 60.0
set trunk_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk_net [$block findNet clkbuf_sram_trunk_net]
if {$trunk_net eq "NULL"} {
    error "post_cts.tcl: no SRAM trunk net"
}
set trunk_sinks {}
foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend trunk_sinks [list $iterm $x $y]
    }
}
set trunk_buffers [tieq_bisect $trunk_net $trunk_sinks [expr {$trunk_limit * $dbu}] $trunk_cell clkbuf_sram_tree]

utl::info FLW 932 "post_cts.tcl: SRAM trunk split by $trunk_buffers buffers"

# Wide on M5 to M7 only: at three tracks on M4 the wire met the SRAM's clock
# pin beside the macro's blockage, and route-eighth's sign-off read 44 shorts
# and 69 rectangle-only misses there
create_ndr -name sram_clock -width {M5:M7 *3} -spacing {M5:M7 *2}
foreach net $sram_feed_nets {
    assign_ndr -ndr sram_clock -net [$net getName]
}
global_connect
detailed_placement

#------------------------------------------------------------------------------
# Wide tree nets
#------------------------------------------------------------------------------

# The tree builder left leaves spread over up to 57 x 33 um (shadow-bank
# gates, a dozen registers each) and BUFx8 trunk buffers driving loads 156
# um apart, which gave up to 180 ps of clock slew at TT once extracted
# (route-sixth). A wide leaf gets a sibling buffer for each group of its
# sinks, fed from the same net, so that no level is added. A weak buffer on
# a wide trunk net is upsized.
set leaf_span    [expr {45.0 * $dbu}]
set trunk_span   [expr {60.0 * $dbu}]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set strong_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match *delaybuf_* [$inst getName]]} {
        continue
    }
    if {[string match clkbuf_sram* [$inst getName]]} {
        continue
    }
    lappend tree_buffers $inst
}

set split_leaves 0
set siblings 0
set upsized 0
foreach inst $tree_buffers {
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        # A dummy load of the tree builder is a sink, not a branch: on
        # route-eighth it kept seven shadow-bank leaves of 64 to 74 um from
        # being split, and their registers read 60 to 88 ps of clock slew
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]] && ![string match *clkload* [$sink getName]]} {
            set leaf 0
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} {
        continue
    }
    lassign [tieq_span $sinks] dx dy

    if {!$leaf} {
        if {$dx + $dy > $trunk_span && [[$inst getMaster] getName] ni $strong_cells} {
            $inst swapMaster $trunk_master
            incr upsized
        }

        continue
    }
    if {$dx + $dy <= $leaf_span} {
        continue
    }

    set groups [tieq_cluster $sinks $leaf_span 1000]
    set input [[$inst findITerm A] getNet]
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {$index == 0} {
            $inst setLocation $x $y
            incr index
            continue
        }
        set sibling [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
        set net [odb::dbNet_create $block "[$out getName]_split$index"]
        $net setSigType CLOCK
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        [$sibling findITerm A] connect $input
        [$sibling findITerm Y] connect $net
        $sibling setLocation $x $y
        $sibling setPlacementStatus PLACED
        incr siblings
        incr index
    }
    incr split_leaves
}
utl::info FLW 936 "post_cts.tcl: $split_leaves wide leaves split by $siblings buffers,\
    $upsized trunk buffers upsized"
global_connect
detailed_placement

#------------------------------------------------------------------------------
# Wide parents of leaves
#------------------------------------------------------------------------------

# After the leaf split a buffer that drove two or three leaves drives all
# their siblings, spread over its registers' whole box. On route-tenth's
# extraction the shadow bank's gate buffers drove such nets of up to 284 um
# (the g_path[23] skew gate: 264 um, 47 fF, 5.2 kohm, seven leaves of two to
# six registers each over 90 x 40 um), and the far leaves' inputs arrived
# 60 ps after the buffer's output: the clk_div4 registers behind them ran
# from 302 to 418 ps against 298 to 345 ps for every other subtree. Two
# earlier trials moved that wire, not shortened it: siblings of the parent
# fed from the gate put it on the gate (31.5 fF, 94 ps of slew), and gates
# fed one level up put it on the parent nets.
#
# A wide parent of a few registers now drives one buffer for each group of
# its registers, no more than 70 um across (half perimeter) and 16
# registers, standing at the group's centre; the leaves that the tree
# builder and the split made are taken out, so that the depth stays and
# the long wire becomes two or three short ones. A wide parent of more
# registers than that keeps its leaves and becomes a BUFx24: the inner
# equalizer's coefficient parent (clkbuf_3_1__f, 13 leaves and 61 fF over
# 101 um on route-tenth's extraction) clocked clk_dsp's latest registers,
# 348.5 to 355.0 ps against the 350 ps limit, from leaves beside it. A
# level of buffers between it and its leaves, tried on the same placement,
# put them 18 ps later on the global route.
#
# On route-tenth's placement, measured on a global route of the hold
# stage's database (SS, derates off): 96 parents, 605 leaves out, 300
# group buffers in; the shadow bank's clk_div4 registers from 309.8 to
# 388.5 ps where they had run from 312.4 to 405.1 ps, and within each gated
# subtree 5 ps apart (median) where they had been up to 60 ps apart. What
# stays is the gates' own clock, 237 to 278 ps (flow/grt_clock.tcl).
set parent_span  [expr {90.0 * $dbu}]
set group_span   [expr {70.0 * $dbu}]
set group_size   16
set parent_regs  64
set group_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set strong_master [$db findMaster BUFx24_ASAP7_75t_SL]

proc tieq_leaf_loads {inst} {
    # Register pins and dummy loads of a leaf buffer, or "" if it drives a buffer
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        return ""
    }
    set regs {}
    set dummies {}
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[string match *clkload* [$sink getName]]} {
            lappend dummies $sink
            continue
        }
        if {[string match BUF* [[$sink getMaster] getName]]} {
            return ""
        }
        lassign [$iterm getAvgXY] found x y
        lappend regs [list $iterm $x $y]
    }
    return [list $regs $dummies]
}

set parents {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_sram* $name]} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
        continue
    }
    set leaves {}
    set ok 1
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        # A dummy load of the tree builder stays on the parent's net
        if {[string match *clkload* [$sink getName]]} {
            continue
        }
        if {![string match BUF* [[$sink getMaster] getName]]} {
            set ok 0
            break
        }
        set loads [tieq_leaf_loads $sink]
        if {$loads eq ""} {
            set ok 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $iterm $x $y $sink $loads]
    }
    if {!$ok || [llength $leaves] < 2} {
        continue
    }
    lassign [tieq_span $leaves] dx dy
    if {$dx + $dy > $parent_span} {
        lappend parents [list $inst $leaves]
    }
}

set regrouped 0
set group_buffers 0
set leaves_removed 0
set kept 0
set group_index 0
foreach entry $parents {
    lassign $entry inst leaves
    set out [[$inst findITerm Y] getNet]
    set regs {}
    foreach leaf $leaves {
        lappend regs {*}[lindex $leaf 4 0]
    }
    if {[llength $regs] > $parent_regs} {
        $inst swapMaster $strong_master
        utl::info FLW 948 "post_cts.tcl: [$inst getName] kept as a BUFx24, [llength $leaves] leaves of\
            [llength $regs] registers"
        incr kept
        continue
    }
    foreach leaf $leaves {
        lassign $leaf iterm x y sink loads
        lassign $loads leaf_regs dummies
        set leaf_net [[$sink findITerm Y] getNet]
        foreach reg $leaf_regs {
            [lindex $reg 0] disconnect
        }
        foreach dummy $dummies {
            odb::dbInst_destroy $dummy
        }
        odb::dbInst_destroy $sink
        odb::dbNet_destroy $leaf_net
        incr leaves_removed
    }
    foreach group [tieq_cluster $regs $group_span $group_size] {
        set sum_x 0
        set sum_y 0
        foreach reg $group {
            incr sum_x [lindex $reg 1]
            incr sum_y [lindex $reg 2]
        }
        set name clkbuf_grp_$group_index
        set buffer [odb::dbInst_create $block $group_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        foreach reg $group {
            [lindex $reg 0] connect $net
        }
        [$buffer findITerm A] connect $out
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr group_index
        incr group_buffers
    }
    incr regrouped
}
utl::info FLW 939 "post_cts.tcl: [llength $parents] wide parents of leaves; $regrouped regrouped\
    ($leaves_removed leaves out, $group_buffers group buffers in), $kept kept"
global_connect
detailed_placement

#------------------------------------------------------------------------------
# Root balance
#------------------------------------------------------------------------------

# The tree builder pads each root gate's input with the clk_dsp latency as
# if the gate were a leaf, although the divided trees have their own. Those
# chains come out, and the three trees are then aligned at the root on the
# mean sink arrival of each clock.
foreach gate {u_clocks.u_div2_gate.u_cell u_clocks.u_div4_gate.u_cell} {
    set gate_inst [dict get [tieq_insts $gate] $gate]
    set net [[$gate_inst findITerm CLK] getNet]
    set removed 0
    for {set level 0} {$level < 100} {incr level} {
        set driver [tieq_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
            break
        }
        set feed [[$cell findITerm A] getNet]
        if {[string match delaybuf_* [$cell getName]] && [llength [$net getITerms]] == 2} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $cell} {
                    set load $iterm
                }
            }
            $load disconnect
            $load connect $feed
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            incr removed
        }
        set net $feed
    }
    utl::info FLW 913 "post_cts.tcl: $removed delay buffers taken from the path to $gate"
}

set ::clock_tree_built 1
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival of the clock at its registers, slow corner, in ps
proc tieq_mean_arrival {clock} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    set edge [[sta::find_clock $clock] time rise]
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            continue
        }
        set total [expr {$total + [sta::time_sta_ui [expr {[$path arrival] - $edge}]]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Delay chains at the root: ahead of the root buffer for clk_dsp, and after
# the root gate for a divided clock. In one session with both corners a
# generated clock takes the slow corner's latency up to its gate at the fast
# corner too, so delay ahead of a root gate would read as hold pessimism.
set delay_cell BUFx4f_ASAP7_75t_L
set delay_step 24.0
for {set pass 0} {$pass < 2} {incr pass} {
    set mean {}
    foreach clock {clk_dsp clk_div2 clk_div4} {
        dict set mean $clock [tieq_mean_arrival $clock]
    }
    set latest [tcl::mathfunc::max {*}[dict values $mean]]
    utl::info FLW 914 "post_cts.tcl: mean clock arrival (ps) [dict map {k v} $mean {format %.1f $v}]"
    set added 0
    dict for {clock arrival} $mean {
        set count [expr {int(($latest - $arrival) / $delay_step)}]
        for {set i 0} {$i < $count} {incr i} {
            if {$clock eq "clk_dsp"} {
                set loads [list [sta::find_pin u_clocks.u_dsp_root.u_cell/A]]
            } else {
                set gate_name [string map {clk_ u_} u_clocks.${clock}_gate.u_cell]
                set gate [dict get [tieq_insts $gate_name] $gate_name]
                set loads {}
                foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    }
                }
            }
            set net [get_name [get_nets -of_objects [lindex $loads 0]]]
            insert_buffer -buffer_cell $delay_cell -net $net -load_pins $loads \
                -buffer_name rootdelay_${clock} -net_name rootdelaynet_${clock}
            incr added
        }
    }
    if {!$added} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# SRAM clock arrival
#------------------------------------------------------------------------------

# The SRAMs need 50 ps of input hold at every corner, so their clock is set
# 40 ps ahead of the mean clk_div4 register arrival with delay buffers ahead
# of the feed. The 4 ns clk_div4 setup paths into them can spare it.
proc tieq_sram_arrival {} {
    sta::worst_slack_cmd max
    set edge [[sta::find_clock clk_div4] time rise]
    set latest 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram7_* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/clk"]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            error "post_cts.tcl: no clock arrival at [$inst getName]/clk"
        }
        set latest [expr {max($latest, [sta::time_sta_ui [expr {[$path arrival] - $edge}]])}]
    }
    return $latest
}

# Feed branches that arrive early get delay cells of their own first, so
# that every SRAM is clocked with the latest one. The fir tap-set pair had
# come 41 ps ahead of the others (route-sixth).
proc tieq_sram_feeds {} {
    sta::worst_slack_cmd max
    set edge [[sta::find_clock clk_div4] time rise]
    set feeds {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram7_* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/clk"]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        set feed [[tieq_driver [[$inst findITerm clk] getNet]] getInst]
        dict set feeds [$feed getName] [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    return $feeds
}

for {set pass 0} {$pass < 2} {incr pass} {
    set feeds [tieq_sram_feeds]
    set latest [tcl::mathfunc::max {*}[dict values $feeds]]
    set added 0
    dict for {feed arrival} $feeds {
        set count [expr {round(($latest - $arrival) / $delay_step)}]
        for {set i 0} {$i < $count} {incr i} {
            set load [sta::find_pin $feed/A]
            insert_buffer -buffer_cell $delay_cell -net [get_name [get_nets -of_objects $load]] \
                -load_pins [list $load] -buffer_name sramdelay_branch -net_name sramdelaynet_branch
            incr added
        }
    }
    utl::info FLW 937 "post_cts.tcl: SRAM feeds [format %.1f [tcl::mathfunc::min {*}[dict values $feeds]]]\
        to [format %.1f $latest] ps, $added branch delay cells"
    if {!$added} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

set sram_lead 30.0
for {set pass 0} {$pass < 2} {incr pass} {
    set target [expr {[tieq_mean_arrival clk_div4] - $sram_lead}]
    set arrival [tieq_sram_arrival]
    utl::info FLW 916 "post_cts.tcl: SRAM clock arrival [format %.1f $arrival] ps, target [format %.1f $target] ps"
    set count [expr {int(($target - $arrival) / $delay_step)}]
    if {$count <= 0} {
        break
    }
    for {set i 0} {$i < $count} {incr i} {
        set load [sta::find_pin clkbuf_sram_root/A]
        insert_buffer -buffer_cell $delay_cell -net [get_name [get_nets -of_objects $load]] \
            -load_pins [list $load] -buffer_name sramdelay -net_name sramdelaynet
    }
    detailed_placement
    estimate_parasitics -placement
}

#------------------------------------------------------------------------------
# Early leaves
#------------------------------------------------------------------------------

# The tree builder balances gated subtrees against free ones coarsely: the
# clk_div4 sinks spread over 92 to 107 ps on placement parasitics, the
# shadow-bank gated leaves alone over 100 ps. Each leaf whose first sink is clocked more than the
# skew goal before the clock's latest sink gets delay cells ahead of its
# buffer, as many as keep its own latest sink from passing the latest.
# Arrivals here take the platform's clock wire (51 ohm/um), not the M5
# values that sized the tree: with M5 the latest clk_div4 sink read 356 ps
# and no leaf stood out, while route-sixth's extraction gave 149 ps of
# clk_div4 skew.
set skew_goal 70.0
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
estimate_parasitics -placement
proc tieq_leaf_arrivals {clock} {
    sta::worst_slack_cmd max
    set edge [[sta::find_clock $clock] time rise]
    set leaves {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            continue
        }
        set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        dict lappend leaves [get_full_name $driver] $arrival
    }
    return $leaves
}

# The registers of clk_dsp include those of the divided clocks, so only
# the divided clocks are padded here; clk_dsp had 40 ps of skew.
foreach clock {clk_div2 clk_div4} {
    set leaves [tieq_leaf_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set padded 0
    set cells 0
    dict for {leaf arrivals} $leaves {
        if {![string match clkbuf_* $leaf] && ![string match *delaybuf_* $leaf]} {
            continue
        }
        set early [tcl::mathfunc::min {*}$arrivals]
        set late [tcl::mathfunc::max {*}$arrivals]
        set count [expr {min(int(($latest - $skew_goal - $early) / $delay_step + 0.99),
                             int(($latest - $late) / $delay_step))}]
        if {$count <= 0} {
            continue
        }
        for {set i 0} {$i < $count} {incr i} {
            set load [get_pins $leaf/A]
            insert_buffer -buffer_cell $delay_cell -net [get_name [get_nets -of_objects $load]] \
                -load_pins [list $load] -buffer_name leafdelay -net_name leafdelaynet
        }
        incr padded
        incr cells $count
    }
    utl::info FLW 938 "post_cts.tcl: $clock latest sink [format %.1f $latest] ps, $padded early leaves\
        delayed by $cells cells"
}
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement

set_dont_touch [get_cells u_clocks.u_dsp_root.u_cell]

#------------------------------------------------------------------------------
# Repair on the built tree
#------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before any repair.
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup only. With both corners in this session the divided clocks carry
# the slow latency up to their root gate at FF, and a hold repair here
# spent its cap of 4,166 cells on misses that a session with one corner
# does not see. The hold stage repairs hold one corner a session.
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
