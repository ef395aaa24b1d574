# ==========================================================================
# clock_sinks.tcl  Clock arrival at every sink, one corner
# ==========================================================================
# usage: TIMING_DB=... TIMING_CORNER=SS TIMING_SPEF=FILE|"" CLOCK_WIRE=platform|M5 \
#        CLOCK_SINKS_OUT=FILE openroad -exit -no_splash scripts/clock_sinks.tcl

source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# Without a SPEF the clock wires take the model named by CLOCK_WIRE
if {$::env(TIMING_SPEF) eq ""} {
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
