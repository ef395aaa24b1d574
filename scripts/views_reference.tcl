# ==========================================================================
# views_reference.tcl  Block timing at sample ports, against the model
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] views_corner.tcl]

# Sample ports of each port clock. No input is captured by a divided clock.
set inputs  {adc_data[0] adc_data[43] adc_data[79] adc_frame reg_req reg_addr[0] reg_wdata[31]}
set outputs {acq_data[0] acq_data[100] acq_data[191] acq_valid acq_phase reg_ack reg_rdata[0]}

# The divided clocks are gated clk_dsp pulses, so the model relates their
# registers to the clk_dsp port
set clock_ports {clk_dsp clk_dsp clk_div2 clk_dsp clk_div4 clk_dsp clk_reg clk_reg}

# --------------------------------------------------------------------------
# Arrivals and margins
# --------------------------------------------------------------------------

proc port_arrival {port rf side} {
  sta::worst_slack_cmd $side
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  set found [lsort -unique -real $found]
  if {[llength $found] != 1} {
    error "views_reference.tcl: [get_full_name $port] has [llength $found] $side $rf arrivals"
  }
  return [lindex $found 0]
}

# Setup and hold of an input as the model states them: data delay from the
# port against the capture clock's latency, plus the register's own check
proc input_figures {stream label port_name} {
  set port [get_ports $port_name]
  foreach side {max min} check {setup hold} {
    foreach rf {rise fall} {
      set start [port_arrival $port $rf $side]
      set worst {}
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side \
                            -group_path_count 100000 -endpoint_path_count 1] {
        set clock [$path_end target_clk]
        if {$clock eq "NULL"} {
          continue
        }
        set clock_port [dict get $::clock_ports [sta::get_name $clock]]
        set data    [expr {[$path_end data_arrival_time] - $start}]
        set latency [$path_end target_clk_delay]
        set margin  [$path_end margin]
        if {$side eq "max"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        if {![dict exists $worst $clock_port] || $value > [dict get $worst $clock_port]} {
          dict set worst $clock_port $value
        }
      }
      if {![dict size $worst]} {
        puts $stream "$label $check $port_name $rf none"
      }
      dict for {clock_port value} $worst {
        puts $stream [format "%s %s %s %s %s %.3f" $label $check $port_name $rf $clock_port [sta::time_sta_ui $value]]
      }
    }
  }
}

# Clock to output: arrival at the port after the launching clock edge
proc output_figures {stream label port_name} {
  set port [get_ports $port_name]
  foreach side {max min} check {clock_to_output clock_to_output_min} {
    foreach rf {rise fall} {
      set path_ends [find_timing_paths -${rf}_to $port -path_delay $side -endpoint_path_count 1]
      if {![llength $path_ends]} {
        puts $stream "$label $check $port_name $rf none"
        continue
      }
      set path_end [lindex $path_ends 0]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
        error "views_reference.tcl: no launching clock for $port_name"
      }
      set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set value [expr {[$path_end data_arrival_time] - $edge}]
      puts $stream [format "%s %s %s %s %s %.3f" $label $check $port_name $rf \
                        [dict get $::clock_ports $clock] [sta::time_sta_ui $value]]
    }
  }
}

# --------------------------------------------------------------------------
# Figures with and without the derates
# --------------------------------------------------------------------------

set stream [open $::env(VIEWS_OUT) w]
puts $stream "# corner $corner, parasitics $views_parasitics"
foreach port_name $outputs {
  set port [get_ports $port_name]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts $stream [format "load %s %.3f" $port_name [sta::capacitance_sta_ui $load]]
}

# The constraints as read, for information
foreach port_name $inputs {
  input_figures $stream derated $port_name
}
foreach port_name $outputs {
  output_figures $stream derated $port_name
}

# write_timing_model sets the derates aside while it measures, so the
# figures to compare are taken without them
unset_timing_derate
foreach port_name $inputs {
  input_figures $stream block $port_name
}
foreach port_name $outputs {
  output_figures $stream block $port_name
}
close $stream
