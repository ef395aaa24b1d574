#==============================================================================
# net_check.tcl  --  signal nets that the router left without wire
#==============================================================================

# Names of signal nets with two or more pins and no wire
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}
