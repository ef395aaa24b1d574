# ==========================================================================
# clock_sinks.tcl  Clock arrival at every sink, one corner
# ==========================================================================
# usage: TIMING_DB=... TIMING_CORNER=SS TIMING_SPEF=FILE|"" CLOCK_WIRE=platform|M5 \
#        [CLOCK_GUIDES=FILE] CLOCK_SINKS_OUT=FILE openroad -exit -no_splash scripts/clock_sinks.tcl

source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# With CLOCK_GUIDES set, the parasitics come from the global route's
# guides read back; without a SPEF the clock wires take the model named by
# CLOCK_WIRE
if {[info exists ::env(CLOCK_GUIDES)] && $::env(CLOCK_GUIDES) ne ""} {
  read_guides $::env(CLOCK_GUIDES)
  estimate_parasitics -global_routing
} elseif {$::env(TIMING_SPEF) eq ""} {
  switch -- $::env(CLOCK_WIRE) {
    platform { }
    M5       { set_wire_rc -clock -layer M5 }
    default  { error "CLOCK_WIRE must be platform or M5" }
  }
  estimate_parasitics -placement
}
unset_timing_derate
sta::worst_slack_cmd max

# One line a sink: pin, clock, arrival in ps, leaf driver, wire length to
# the leaf in um
set out [open $::env(CLOCK_SINKS_OUT) w]
set count 0
foreach clock {clk_dsp clk_div2 clk_div4 clk_reg} {
  set edge [[sta::find_clock $clock] time rise]
  set pins [all_registers -clock_pins -edge_triggered -clock $clock]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram7_*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$clocks ne [list $clock]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set leaf [expr {$driver eq "" ? "port" : [get_full_name [get_cells -of_objects $driver]]}]
    puts $out [format "%s\t%s\t%.2f\t%s" [get_full_name $pin] $clock $arrival $leaf]
    incr count
  }
}
close $out
if {!$count} {
  error "clock_sinks.tcl: no clock sink found"
}

# One line a clock net when CLOCK_NETS_OUT is set: net, driver master,
# loads, bounding box half perimeter in um, driver arrival and the latest
# load's arrival in ps
if {![info exists ::env(CLOCK_NETS_OUT)]} {
  return
}
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(CLOCK_NETS_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {![llength [get_property $driver_pin clocks]]} {
    continue
  }
  set start [rise_arrival $driver_pin]
  if {$start eq ""} {
    continue
  }
  set latest $start
  foreach load $loads {
    set time [rise_arrival [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  set xs {}
  set ys {}
  foreach iterm [concat [list $driver] $loads] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  puts $out [format "%s\t%s\t%d\t%.1f\t%.2f\t%.2f" [$net getName] [[[$driver getInst] getMaster] getName] \
                 [llength $loads] $hpwl $start $latest]
}
close $out
