#==============================================================================
# tree_procs.tcl  --  grouping of sinks for hand-built buffer trees
#==============================================================================

# Extent of a list of {object x y}, in database units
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

# Recursive halving until each group is small and close enough
proc tieq_cluster {items span_limit size_limit} {
    lassign [tieq_span $items] dx dy
    if {(($dx + $dy) <= $span_limit && [llength $items] <= $size_limit) || [llength $items] < 2} {
        return [list $items]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tieq_cluster [lrange $sorted 0 [expr {$half - 1}]] $span_limit $size_limit] \
                   [tieq_cluster [lrange $sorted $half end] $span_limit $size_limit]]
}

# Halving of a net's sinks into a tree of buffers, each at its half's centre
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
