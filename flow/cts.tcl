#==============================================================================
# cts.tcl  --  root cells, SRAM clock pins and wire model before the tree
#==============================================================================

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# clk_dsp root buffer
#------------------------------------------------------------------------------

# Timing-driven global placement strips buffers, the clk_dsp root buffer
# among them. It is put back here under its netlist name, driving every
# clk_dsp load except the two root gates.
set root_name u_clocks.u_dsp_root.u_cell
set root_cell BUFx16f_ASAP7_75t_SL
set clock_net [[$block findBTerm clk_dsp] getNet]

set root ""
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] eq $root_name} {
        set root [$iterm getInst]
    }
}
if {$root eq ""} {
    set root_loads {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[string match u_clocks.u_div?_gate.u_cell [$inst getName]]} {
            continue
        }
        lappend root_loads [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $root_cell -net clk_dsp -load_pins $root_loads \
        -buffer_name $root_name -net_name clk_dsp_root
    foreach iterm [$clock_net getITerms] {
        if {[string match "$root_name*" [[$iterm getInst] getName]]} {
            set root [$iterm getInst]
        }
    }
    $root rename $root_name
    utl::info FLW 910 "cts.tcl: root buffer $root_name restored with [llength $root_loads] loads"
}

if {[[$root getMaster] getName] ne $root_cell} {
    $root swapMaster [[ord::get_db] findMaster $root_cell]
}

# The tree builder skips a net that holds one of its own buffer masters, so
# the root buffer is a cell that the tree never uses.
if {[string first $root_cell $::env(CTS_ARGS)] >= 0} {
    error "cts.tcl: root buffer $root_cell is one of the tree's buffers"
}

#------------------------------------------------------------------------------
# Clock gates
#------------------------------------------------------------------------------

# The RTL's ICGx2 (RVT) drove its subtree's first buffer with up to 150 ps
# of slew, and placement left each gate near its enable logic, up to 60 um
# from its registers. Every gate becomes an ICGx4 in SLVT, and each gate
# below the root stands at the centre of its registers, so that its subtree
# starts where its sinks are.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster $gate_cell
    if {[string match u_clocks.* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr gates_moved
    }
}
utl::info FLW 917 "cts.tcl: $gates_moved clock gates placed at their registers' centre"

#------------------------------------------------------------------------------
# Root cells and phase counter at the clk_dsp pin
#------------------------------------------------------------------------------

set pin_box [lindex [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Offsets from the pin in um; detailed placement legalizes them
set root_offsets [list \
    $root_name                         {0.0 1.0} \
    u_clocks.u_div2_gate.u_cell        {-3.0 1.0} \
    u_clocks.u_div4_gate.u_cell        {3.0 1.0} \
    {u_clocks.cnt\[0\]$_SDFF_PP1_}     {-4.0 4.0} \
    {u_clocks.cnt\[1\]$_SDFF_PP0_}     {4.0 4.0}]

# findInst does not take these hierarchical names
set root_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $root_offsets [$inst getName]]} {
        dict set root_insts [$inst getName] $inst
    }
}

set core_y [[$block getCoreArea] yMin]
foreach {name offset} $root_offsets {
    if {![dict exists $root_insts $name]} {
        error "cts.tcl: no instance $name"
    }
    set inst [dict get $root_insts $name]
    lassign $offset dx dy
    $inst setLocation [expr {int($pin_x + $dx * 1000)}] [expr {int($core_y + $dy * 1000)}]
    $inst setPlacementStatus PLACED
}
detailed_placement

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------

# The tree builder gives macro clock pins a tree of their own, which clocked
# the SRAMs well apart from their registers. Their pins come off clk_div4
# here and join the clk_div4 register tree after it is built.
set ::tieq_sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_div4"} {
        error "cts.tcl: [$inst getName] clock pin is not on clk_div4"
    }
    lappend ::tieq_sram_clocks [$inst getName]
    $iterm disconnect
}
utl::info FLW 911 "cts.tcl: [llength $::tieq_sram_clocks] SRAM clock pins taken off clk_div4"

#------------------------------------------------------------------------------
# Clock wire model
#------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. Trunks run on M5 (about
# 19 ohm/um), so the tree is sized with that layer's values.
set_wire_rc -clock -layer M5
