#==============================================================================
# eco.tcl  --  timing ECO on the routed database with extracted parasitics
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set eco_odb  $::env(RESULTS_DIR)/5_4_eco.odb
set eco_spef $::env(RESULTS_DIR)/5_4_eco.spef

set ::clock_tree_built 1
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# One extraction rule set, read at both corners
proc tieq_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc tieq_slack {} {
    return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

#------------------------------------------------------------------------------
# Timing on extracted parasitics
#------------------------------------------------------------------------------

# The resizer's hold buffers after the tree and those of the hold stage
# reach the rails by abutment but are on no supply net in the database
# (sign-off's grid check counted 33,246 such pins on the global-route
# database), so they are connected here.
global_connect

# The database is written before extraction, which drops the router's
# patches from the session.
write_db $eco_odb
tieq_extract $eco_spef
lassign [tieq_slack] setup hold
utl::info FLW 920 "eco.tcl: routed, setup [format %.1f [sta::time_sta_ui $setup]] ps,\
    hold [format %.1f [sta::time_sta_ui $hold]] ps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

if {$setup >= 0 && $hold >= 0} {
    utl::info FLW 921 "eco.tcl: nothing fails, database kept as routed"
    exit
}

# A pass that only measures (TIEQ_ECO_REPAIR=0) keeps the routed database
if {[env_var_equals TIEQ_ECO_REPAIR 0]} {
    utl::warn FLW 925 "eco.tcl: repair switched off, database kept as routed"
    exit
}

#------------------------------------------------------------------------------
# Repair round
#------------------------------------------------------------------------------

set block [ord::get_db_block]

# Unchanged cells stay where they are: only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
if {[catch {repair_timing_helper {*}[env_var_or_empty TIEQ_HOLD_BUFFER_CAP]} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    utl::warn FLW 926 "eco.tcl: hold repair stopped at its buffer cap"
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
utl::info FLW 922 "eco.tcl: [llength $moved] new or resized cells"

# Nets of every new or resized cell are routed again from scratch
set rerouted 0
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::info FLW 923 "eco.tcl: wires of $rerouted nets removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $eco_odb
tieq_extract $eco_spef
lassign [tieq_slack] setup hold
utl::info FLW 924 "eco.tcl: after repair, setup [format %.1f [sta::time_sta_ui $setup]] ps,\
    hold [format %.1f [sta::time_sta_ui $hold]] ps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
