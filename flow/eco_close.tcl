#==============================================================================
# eco_close.tcl  --  closing pass on the ECO's routed database
#==============================================================================

# The ECO (eco.tcl) chooses its cells on the routed database's extraction
# and then routes every signal net again, and that route moves a few nets
# far enough to undo what it measured. On route-eleventh a clock-gate
# enable net (u_adapt.u_shadow/_32657_, a NAND2x1) went from 10.1 fF on the
# ECO's extraction to 18.7 fF after its route, and sign-off read -12.2 ps
# of setup at SS on it; a residual store write-data path into its SRAM lost
# 12.2 ps of hold at FF (-0.17 ps). This pass measures the ECO's routed
# database again on its own extraction and mends what misses there, with
# no wire moved but that of the cells that it changes:
#
#   extract  SPEF of the ECO's routed database (a session of its own, since
#            extraction drops the router's patches from the database it runs
#            on)
#   slow     SS: drivers of pins over the slew goal, and the slowest stage of
#            each path under the setup goal, take the next stronger cell in
#            place (eco_slew.tcl); hands the names and setup slack on
#   fast     FF: hold cells at endpoints under the hold goal, then the
#            changed cells legalized with every other cell locked, the wires
#            of their nets removed and routed again, the rest kept
#
# With nothing to change the fast session writes the database as routed.
#
# The pass runs five times (flow.mk): round 1 on the ECO's database (stem
# 5_5_close), each later round on the round before it (5_6_close to
# 5_9_close), since each round's own route moves what it routes
# (route-twelfth: one SRAM write-data hold at -0.93 ps at FF after round 1's
# route, and a scan-enable input at 358.8 ps after an upsize below it;
# route-fourteenth: one SRAM address hold at -0.08 ps at FF after round 2's
# route, and one SRAM write-data hold at -1.53 ps after round 3's). Each
# later round measures again and changes only what misses.
# The slow session also mends clock leaves on the extraction (eco_clock.tcl):
# group buffers over the clock slew goal split in two, early leaves and
# early clk_dsp crossing flops delayed into an 80 ps window less a margin.

source $::env(SCRIPTS_DIR)/load.tcl
set corner [lindex $::env(CORNERS) 0]
load_design $::env(TIEQ_ECO_IN) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TIEQ_SDC)
set_propagated_clock [all_clocks]

set block       [ord::get_db_block]
set stem        $::env(TIEQ_CLOSE_STEM)
set close_round $::env(TIEQ_CLOSE_ROUND)
set close_spef  $::env(RESULTS_DIR)/${stem}.spef
set budget_file $::env(RESULTS_DIR)/${stem}_setup.tsv
set change_file $::env(RESULTS_DIR)/${stem}_changes.tsv

source [file join [file dirname [info script]] hold_procs.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] tree_procs.tcl]

# Goals in ps. The wires stay as measured but for the changed cells' nets,
# so the goals carry a small margin only.
set setup_goal  $::env(TIEQ_CLOSE_SETUP_MARGIN)
set hold_goal   $::env(TIEQ_CLOSE_HOLD_MARGIN)
set slew_goal   300
set setup_fee   20
set rounds      4

# Clock goals in ps, on the extraction at SS with derates off. Sign-off
# checks clock slew at TT (60 ps); at SS the far registers of the group
# buffers read 1.05 to 1.12 times their TT slew on route-twelfth's
# extraction, so 62 ps at SS leaves about 5 ps under the TT limit. Group
# buffers with a sink within 8 ps of clk_div4's latest are split too. The
# window and crossing goal leaves 8 ps of the 80 ps limits to the route of
# the changed nets; a delay cell (BUFx4f) added 16.0 ps at SS ahead of an
# SRAM feed in the pass's test on route-twelfth's ECO database.
set clock_slew_goal 62.0
set clock_skew_goal 72.0
set clock_late_band 8.0
set clock_step      16.0
set clock_delay     BUFx4f_ASAP7_75t_L
set repeater_cell   BUFx8_ASAP7_75t_L

proc close_report {corner label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 950 "eco_close.tcl: $corner $label, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}

#------------------------------------------------------------------------------
# Extraction
#------------------------------------------------------------------------------

if {[env_var_equals TIEQ_ECO_STEP extract]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $close_spef
    exit
}

read_spef $close_spef
close_report $corner routed

# A route taken on from a stopped pass (TIEQ_ECO_REPAIR=0) is kept as it is
if {[env_var_equals TIEQ_ECO_REPAIR 0]} {
    if {$corner eq "slow"} {
        close [open $change_file w]
        close [open $budget_file w]
        orfs_write_db $::env(RESULTS_DIR)/${stem}_slow.odb
    } else {
        orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
    }
    exit
}

#------------------------------------------------------------------------------
# Slow session: slew and setup by cell strength
#------------------------------------------------------------------------------

# Slowest stage of a path: the driver pin, in the data part of the path,
# whose delay from the previous point is largest, among cells that have a
# stronger cell. Returns the instance or "".
proc close_slowest_stage {path skip_name} {
    upvar 1 $skip_name skip
    set best ""
    set best_delay -1.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
            set delay [expr {$arrival - $previous}]
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {$delay > $best_delay && ![dict exists $skip $name]
                && [eco_stronger_cell [get_lib_cells -of_objects $inst]] ne ""} {
                set best $inst
                set best_delay $delay
            }
        }
        set previous $arrival
    }
    return $best
}

if {$corner eq "slow"} {
    # Clock leaves first, with the clock report's derates (none). A split
    # buffer's new net has no parasitics until it is routed, so the window
    # and the crossing are measured before any buffer is split.
    eco_clock_derates_off
    set window [eco_clock_window {clk_div4 clk_div2} $clock_skew_goal $clock_step $clock_delay \
                    closepad${close_round} 2]
    set crossing [eco_clock_crossing {clk_div4 clk_div2} $clock_skew_goal $clock_step $clock_delay \
                      closexpad${close_round}]
    set changes [eco_clock_split {clk_dsp clk_div2 clk_div4 clk_reg} $clock_slew_goal \
                     {clk_div4} $clock_late_band closesplit${close_round}]
    eco_clock_derates_on
    utl::info FLW 969 "eco_close.tcl: clock leaves, [expr {[llength $changes] / 2}] buffers split,\
        [llength $window] cells for the window, [llength $crossing] for the crossing"
    set changes [lsort -unique [concat $changes $window $crossing]]
    close_report $corner "after the clock leaves"

    set slew_changes [eco_slew_upsize $slew_goal]
    set repeaters [eco_slew_repeaters $slew_goal $repeater_cell closerep${close_round}]
    utl::info FLW 951 "eco_close.tcl: [llength $slew_changes] drivers upsized for slew,\
        [llength $repeaters] repeaters"
    set changes [lsort -unique [concat $changes $slew_changes $repeaters]]

    # Each pass upsizes the slowest stage of every path under the goal. A
    # path's points start at its launching register's output, so the stages
    # are the cells after it.
    for {set pass 0} {$pass < 4} {incr pass} {
        set paths [find_timing_paths -path_delay max -slack_max $setup_goal \
                       -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} {
            break
        }
        set done [dict create]
        set resized 0
        foreach path $paths {
            set inst [close_slowest_stage $path done]
            if {$inst eq ""} {
                utl::warn FLW 952 "eco_close.tcl: [get_full_name [get_property $path endpoint]]\
                    [format %.1f [get_property $path slack]] ps, no stage to upsize"
                continue
            }
            set name [get_full_name $inst]
            dict set done $name 1
            set from [get_name [get_lib_cells -of_objects $inst]]
            set to [eco_stronger_cell [get_lib_cells -of_objects $inst]]
            replace_cell $inst $to
            utl::info FLW 953 "eco_close.tcl: setup pass $pass, [get_full_name [get_property $path endpoint]]\
                [format %.1f [get_property $path slack]] ps, $name $from -> [get_name $to]"
            set db_name [[sta::sta_to_db_inst $inst] getName]
            if {[lsearch -exact $changes $db_name] < 0} {
                lappend changes $db_name
            }
            incr resized
        }
        if {!$resized} {
            break
        }
    }
    close_report $corner "after [llength $changes] cells upsized"

    set stream [open $change_file w]
    foreach name $changes {
        puts $stream $name
    }
    close $stream
    hold_write_budget $budget_file
    orfs_write_db $::env(RESULTS_DIR)/${stem}_slow.odb
    exit
}

#------------------------------------------------------------------------------
# Fast session: hold cells, then place and route the changes
#------------------------------------------------------------------------------

set stream [open $change_file r]
set slow_changes [string trim [read $stream]]
close $stream
set budget [hold_read_budget $budget_file $setup_fee]

remove_fillers
set added 0
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [hold_round $corner $hold_goal $hold_goal $setup_fee budget holdclose${close_round}_$round] \
        under fixed skipped_setup skipped_port new
    incr added $fixed
    utl::info FLW 954 "eco_close.tcl: round $round, $under endpoints under the goal, $fixed cells,\
        [expr {$skipped_setup + $skipped_port}] skipped (port or setup)"
    if {!$fixed} {
        break
    }
}
if {$slow_changes eq "" && !$added} {
    utl::info FLW 955 "eco_close.tcl: nothing to change, database kept as routed"
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
    exit
}

# The changed cells of both sessions move, the hold cells by the name that
# the database gave them; every other cell is locked
set moving [dict create]
foreach name [split $slow_changes "\n"] {
    if {$name ne ""} {
        dict set moving $name 1
    }
}
foreach inst [$block getInsts] {
    if {[string match *holdclose${close_round}_* [$inst getName]]} {
        dict set moving [$inst getName] 1
    }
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
if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 956 "eco_close.tcl: placement check: $message"
}

# The nets of the changed cells lose their wires and are routed again; the
# global route skips a net that has wire, and so does the detailed router's
# search, which works on the guides
set nets [dict create]
dict for {name flag} $moving {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 957 "eco_close.tcl: changed cell $name not found"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] $net
    }
}
# The SRAM feeds (wide rule) go with them: the router keeps a rule's
# spacing only around the nets that it routes, and on route-thirteenth a
# delay cell's net that the pass put ahead of clkbuf_sram_9 met the kept
# wide net clkbuf_sram_9_net at M5 spacing (sign-off routing, one rule).
# eco.tcl routes them again for the same reason.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set nets [$net getName] $net
    }
}
set removed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 958 "eco_close.tcl: [dict size $moving] cells placed ($added hold cells),\
    wires of $removed nets removed"

set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] fastroute_layers.tcl]
pin_access
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -droute_end_iter 64
source [file join [file dirname [info script]] net_check.tcl]
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
    orfs_write_db $::env(RESULTS_DIR)/${stem}_failed.odb
    utl::error FLW 959 "eco_close.tcl: [llength $unrouted] nets without wire: [lrange $unrouted 0 9]"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
