#==============================================================================
# eco.tcl  --  hold ECO on the routed database, one corner a session
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set corner [lindex $::env(CORNERS) 0]
load_design $::env(TIEQ_ECO_IN) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]

set block       [ord::get_db_block]
set eco_spef    $::env(RESULTS_DIR)/5_4_eco.spef
set budget_file $::env(RESULTS_DIR)/5_4_eco_setup.tsv
set change_file $::env(RESULTS_DIR)/5_4_eco_changes.tsv
set repair      [expr {![env_var_equals TIEQ_ECO_REPAIR 0]}]

source [file join [file dirname [info script]] hold_procs.tcl]

# Slacks and delays in ps; on extracted wiring scan inputs need no margin
# of their own
set margin    $::env(HOLD_SLACK_MARGIN)
set setup_fee 40
set rounds    4

proc report_corner {corner label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 920 "eco.tcl: $corner $label, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    report_tns -digits 1
}

proc eco_cells {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match *holdeco_* [$inst getName]]} {
            lappend names $inst
        }
    }
    return $names
}

# Each pin of a net: its cell, the cell's place and status, the pin's shapes
# and the net's guides
proc eco_net_report {block name} {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set shapes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geom [$mpin getGeometry] {
                set layer [$geom getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
                lappend shapes "$layer_name [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]"
            }
        }
        utl::info FLW 926 "eco.tcl: $name pin [$inst getName]/[[$iterm getMTerm] getName]\
            [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]\
            cell ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) shapes (cell frame) [join $shapes {; }]"
    }
    set guides {}
    if {[catch {$net getGuides} guides]} {
        set guides {}
    }
    set text {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend text "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    utl::info FLW 927 "eco.tcl: $name [llength $guides] guides: [join $text {; }]"
}

#------------------------------------------------------------------------------
# Extraction, in a session of its own
#------------------------------------------------------------------------------

# extract_parasitics drops the router's patches (its min-area and corner
# fixes) from the database it runs on. Run route-fourth extracted in the
# slow session and carried on from that database, and its GDS lost all
# 140,256 patches: 27,179 V1 enclosures and 7,966 corner-spacing misses at
# sign-off. This session writes the SPEF only, and its database is never
# read again.
if {[env_var_equals TIEQ_ECO_STEP extract]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $eco_spef
    exit
}

if {$corner eq "slow"} {
    # Hold cells added after the tree reach the rails by abutment but are on
    # no supply net until connected
    global_connect
    set stream [open $change_file w]
    close $stream
}
read_spef $eco_spef
report_corner $corner routed

#------------------------------------------------------------------------------
# Slew at SS
#------------------------------------------------------------------------------

# Drivers of pins within 10% of the 320 ps limit are upsized in place
# (flow/eco_slew.tcl); the route below changes each net's wire a little, so
# the margin covers it. Their names join the hold cells' list, so that the
# fast session legalizes them with the hold cells.
set slew_changes {}
if {$corner eq "slow" && $repair} {
    source [file join [file dirname [info script]] eco_slew.tcl]
    set slew_changes [eco_slew_upsize 288]
    utl::info FLW 947 "eco.tcl: [llength $slew_changes] drivers upsized for slew"
}

#------------------------------------------------------------------------------
# Hold cells at failing endpoints
#------------------------------------------------------------------------------

# Endpoint setup slack that a cell may still take; the slow session measures
# it, the fast session charges its cells against it
set budget [dict create]
if {$corner ne "slow"} {
    set budget [hold_read_budget $budget_file $setup_fee]
}

# The fast session keeps the routed database when neither corner fails
if {$corner ne "slow"} {
    set stream [open $change_file r]
    set slow_changes [string trim [read $stream]]
    close $stream
    set fast_misses [llength [find_timing_paths -path_delay min -slack_max $margin \
                                  -group_path_count 100000 -endpoint_path_count 1]]
    if {!$repair || ($slow_changes eq "" && !$fast_misses)} {
        utl::info FLW 921 "eco.tcl: no hold cells, database kept as routed"
        orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
        exit
    }
    remove_fillers
}

set changes $slew_changes
set added 0
for {set round 1} {$repair && $round <= $rounds} {incr round} {
    lassign [hold_round $corner $margin $margin $setup_fee budget holdeco_${corner}_$round] \
        under fixed skipped_setup skipped_port names
    lappend changes {*}$names
    incr added $fixed
    utl::info FLW 930 "eco.tcl: $corner round $round, $under endpoints under the margin,\
        $fixed cells, [expr {$skipped_setup + $skipped_port}] skipped (port or setup)"
    if {!$fixed} {
        break
    }
}
utl::info FLW 931 "eco.tcl: $corner, $added hold cells"

#------------------------------------------------------------------------------
# Slow session: hand the cells and setup slack to the fast session
#------------------------------------------------------------------------------

if {$corner eq "slow"} {
    set stream [open $change_file w]
    foreach name $changes {
        puts $stream $name
    }
    close $stream
    hold_write_budget $budget_file
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_slow.odb
    exit
}

#------------------------------------------------------------------------------
# Fast session: place and route the cells of both sessions
#------------------------------------------------------------------------------

# Only the new cells of both sessions and the upsized drivers move
set changes [eco_cells $block]
set listed [dict create]
foreach name [split $slow_changes "\n"] {
    dict set listed $name 1
}
foreach inst [$block getInsts] {
    if {[dict exists $listed [$inst getName]] && ![string match *holdeco_* [$inst getName]]} {
        lappend changes $inst
    }
}
set moving [dict create]
foreach inst $changes {
    dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock] && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

utl::info FLW 922 "eco.tcl: [llength $changes] hold cells placed"
# An overlap left by the legalizer is reported here, ahead of the route
if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 928 "eco.tcl: placement check after the ECO placement: $message"
}

# A cell beside a new one can lose the access point that its old wire used,
# and the router then stops (DRT-1231). Route-eighth's ECO met it at a scan
# flop's SE pin, and again at an SI pin once the nets of the cells beside
# the new ones were routed again. So every signal wire is removed, and the
# router routes the block's signal nets again from a new global route.
#
# The clock nets keep their wires. On route-tenth the ECO removed them too,
# the clock was routed anew after its hold cells were chosen on the old
# clock's extraction, and sign-off read 115 hold misses at FF (worst -37.3
# ps, scan paths between shadow-bank gated leaves) where the ECO had left
# none. The global route below skips a net that has wire.
#
# The SRAM feeds are clock nets with a wide rule, and they are routed again
# with the signal nets: kept, their wires met four ECO-routed signal wires
# at M5 spacing on route-tenth-eco2, since the router keeps a rule's
# spacing only around the nets that it routes.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 924 "eco.tcl: wires of $removed nets removed, routed again from their guides"

# The block is routed globally again in full, new cells included, with the
# global-route stage's layers and capacities. An incremental global route
# that starts in this session has no routes of its own and guides only the
# nets that its callbacks mark: on route-ninth and route-tenth the net of
# one slow-session cell (holdeco_slow_1net_1212686, a BUFx2 into a residual
# store flop's SI, in the next gcell) got no guide and so no wire, and
# connecting its pins again inside the incremental session marked nothing
# ("rerouting 0 nets" on the stopped database).
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] fastroute_layers.tcl]
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt -verbose

# The router takes its layers from the routing-layer setting in the database;
# this OpenROAD refuses -bottom_routing_layer (DRT-0509).
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 64

# A net still without wire stops the stage
source [file join [file dirname [info script]] net_check.tcl]
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
    # What the router was given for each such net, and the database it left,
    # so that the cause can be read without routing again
    foreach name [lrange $unrouted 0 9] {
        eco_net_report $block $name
    }
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
    utl::error FLW 923 "eco.tcl: [llength $unrouted] nets without wire after the ECO route: [lrange $unrouted 0 9]"
}
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
