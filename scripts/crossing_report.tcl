# ==========================================================================
# crossing_report.tcl  Paths among the related clocks, with exceptions
# ==========================================================================
# usage: tclsh scripts/crossing_report.tcl DATABASE REPORT [-spef FILE] [-work DIR] [-threads N]

set root [file dirname [file dirname [file normalize [info script]]]]
set corners {SS FF}
set modes {func shift}
set related {clk_dsp clk_div2 clk_div4}
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set mode_commands {set_case_analysis set_disable_timing}

# In shift the dividers are bypassed, so only clk_dsp remains of the three
set mode_clocks {func {clk_dsp clk_div2 clk_div4} shift {clk_dsp}}

if {[info commands read_db] eq ""} {

  # ------------------------------------------------------------------------
  # Driver: one openroad session a mode and corner, then the report
  # ------------------------------------------------------------------------

  set usage "usage: tclsh scripts/crossing_report.tcl DATABASE REPORT \[-spef FILE\] \[-work DIR\] \[-threads N\]"
  lassign $argv database report
  set spef ""
  set work build/scripts/crossing_report
  set threads 4
  foreach {option value} [lrange $argv 2 end] {
    switch -- $option {
      -spef    { set spef $value }
      -work    { set work $value }
      -threads { set threads $value }
      default  { puts $usage; exit 2 }
    }
  }
  if {$database eq "" || $report eq ""} {
    puts $usage
    exit 2
  }

  # A SPEF name may hold the word CORNER, for one file a corner
  set inputs [list $database]
  foreach corner $corners {
    lappend inputs [string map [list CORNER $corner] $spef]
  }
  foreach input $inputs {
    if {$input ne "" && ![file readable $input]} {
      puts "missing $input"
      puts "CROSSING REPORT FAIL"
      exit 1
    }
  }
  file mkdir $work [file dirname $report]

  set complete 1
  set problems {}
  set pairs {}
  set registers {}
  set exceptions {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(TIMING_DB)           [file normalize $database]
      set ::env(TIMING_SPEF)         [expr {$spef eq "" ? "" : [file normalize [string map [list CORNER $corner] $spef]]}]
      set ::env(TIMING_CORNER)       $corner
      set ::env(TIMING_MODE)         $mode
      set ::env(CROSSING_REPORT_OUT) [file normalize $work]
      set log [file join $work crossing_${mode}_$corner.log]
      set figures [file join $work crossing_${mode}_$corner.txt]
      file delete $figures
      if {[catch {exec openroad -exit -no_splash -threads $threads [info script] > $log 2>@1}] || ![file exists $figures]} {
        lappend problems "openroad in mode $mode at $corner gave no figures: see $log"
        continue
      }

      # The session writes its last line only after every pair and exception
      set clocks {}
      set listed {}
      set finished 0
      set stream [open $figures]
      while {[gets $stream line] >= 0} {
        switch -- [lindex $line 0] {
          clocks    { set clocks [lrange $line 1 end] }
          pair      { dict set pairs $mode [lrange $line 1 2] $corner [lrange $line 3 end] }
          registers { dict set registers $mode $corner [lrange $line 1 end] }
          exception { lappend listed [lrange $line 1 end] }
          end       { set finished 1 }
          default   { lappend problems "unreadable line in $figures: $line" }
        }
      }
      close $stream
      if {!$finished} {
        lappend problems "figures of mode $mode at $corner end early: see $log"
      }
      if {$clocks ne [dict get $mode_clocks $mode]} {
        lappend problems "mode $mode at $corner has the related clocks {$clocks}, expected {[dict get $mode_clocks $mode]}"
      }
      if {![dict exists $exceptions $mode]} {
        dict set exceptions $mode $listed
      } elseif {[dict get $exceptions $mode] ne $listed} {
        lappend problems "exceptions of mode $mode differ between corners"
      }
    }
  }

  # ------------------------------------------------------------------------
  # Exceptions numbered over both modes
  # ------------------------------------------------------------------------

  set number 0
  set touching {}
  set taken {}
  set multicycles {}
  foreach mode $modes {
    if {![dict exists $exceptions $mode]} {
      continue
    }
    set numbered {}
    foreach record [dict get $exceptions $mode] {
      lassign $record command location text reason touched
      incr number
      lappend numbered [linsert $record 0 $number]
      foreach pair $touched {
        dict lappend touching $mode,$pair $number
      }
      dict set taken $location 1
      if {$command eq "set_multicycle_path"} {
        lappend multicycles $number
      }
    }
    dict set exceptions $mode $numbered
  }

  # Every exception command in the SDC must have been taken in a sign-off
  # mode, so that none escapes the lists below
  set stream [open [file join $root constraints tieq.sdc]]
  set lines [split [read $stream] \n]
  close $stream
  set untaken {}
  set line_number 0
  foreach line $lines {
    incr line_number
    if {[regexp {^\s*(\w+)} $line -> word] && $word in [concat $path_commands $mode_commands]
        && ![dict exists $taken tieq.sdc:$line_number]} {
      lappend untaken "tieq.sdc:$line_number [string trim $line]"
    }
  }

  # A multicycle path names its proof or assertion in its reason, as
  # "assertion NAME in FILE" or "proof NAME in FILE"
  proc named_check {reason} {
    global root
    if {![regexp {\m(assertion|proof)\s+(\S+)\s+in\s+(\S+)} $reason -> kind name file]} {
      return [list "" "no proof or assertion named"]
    }
    set file [string trimright $file .,;]
    set path [file join $root $file]
    if {![file readable $path]} {
      return [list "$kind $name in $file" "$file does not exist"]
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {[string first $name $text] < 0} {
      return [list "$kind $name in $file" "$name does not occur in $file"]
    }
    return [list "$kind $name in $file" ""]
  }

  # ------------------------------------------------------------------------
  # Report
  # ------------------------------------------------------------------------

  set stream [open $report w]
  puts $stream "Crossing report of tieq"
  puts $stream "Generated by scripts/crossing_report.tcl (make crossing-report)"
  puts $stream ""
  puts $stream "Database:    $database"
  puts $stream "Parasitics:  [expr {$spef eq "" ? "estimated from placement" : $spef}]"
  puts $stream "Constraints: constraints/tieq.sdc in modes [join $modes { and }], propagated clocks, derates as the SDC sets them"
  puts $stream "Corners:     [join $corners { and }], one openroad session for each mode and corner"
  puts $stream ""
  puts $stream "Every ordered pair of the related clocks, launch clock first. Slacks are the"
  puts $stream "worst of the pair in ps, endpoints are counted once, and the last column"
  puts $stream "numbers the exceptions that touch the pair. In mode shift the dividers are"
  puts $stream "bypassed, so every register of the three domains is clocked by clk_dsp."

  foreach mode $modes {
    puts $stream ""
    puts $stream "Mode $mode"
    puts $stream ""
    puts $stream [format "%-9s %-9s %9s %10s %10s %10s %10s  %s" Launch Capture Endpoints "Setup SS" "Hold SS" "Setup FF" "Hold FF" Exceptions]
    set worst_setup {}
    set worst_hold {}
    set clocks [dict get $mode_clocks $mode]
    foreach launch $clocks {
      foreach capture $clocks {
        set row [list $launch $capture]
        set counts {}
        set cells {}
        foreach corner $corners {
          if {![dict exists $pairs $mode $row $corner]} {
            lappend cells - -
            lappend problems "no figures for $launch to $capture in mode $mode at $corner"
            continue
          }
          lassign [dict get $pairs $mode $row $corner] setup_ends setup_slack hold_ends hold_slack
          lappend counts [expr {$setup_ends == $hold_ends ? $setup_ends : "$setup_ends/$hold_ends"}]
          foreach {side slack} [list setup $setup_slack hold $hold_slack] {
            if {$slack eq "none"} {
              lappend cells -
              continue
            }
            lappend cells [format %.1f $slack]
            set variable worst_$side
            if {[set $variable] eq "" || $slack < [lindex [set $variable] 0]} {
              set $variable [list $slack $launch $capture $corner]
            }
          }
        }
        set listed [expr {[dict exists $touching $mode,$row] ? [join [dict get $touching $mode,$row] ", "] : "none"}]
        puts $stream [format "%-9s %-9s %9s %10s %10s %10s %10s  %s" $launch $capture \
          [expr {[llength $counts] ? [lindex [lsort -unique $counts] 0] : "-"}] {*}$cells $listed]
      }
    }
    puts $stream ""
    foreach side {setup hold} {
      set variable worst_$side
      if {[set $variable] ne ""} {
        lassign [set $variable] slack launch capture corner
        puts $stream "Worst $side slack in mode $mode: [format %.1f $slack] ps, $launch to $capture at $corner."
      }
    }
    foreach corner $corners {
      if {![dict exists $registers $mode $corner]} {
        lappend problems "no register count for mode $mode at $corner"
        continue
      }
      lassign [dict get $registers $mode $corner] count silent examples
      puts $stream "Registers on these clocks at $corner: $count, of which $silent launch no path."
      if {$silent && $mode eq "func"} {
        lappend problems "mode func at $corner: $silent registers on the related clocks launch no path, so no rising clock edge reaches them (for example [join $examples {, }])"
      }
    }

    # Shift has no crossing among the related clocks, so its untimed
    # registers are stated and left to the timing of that mode
    if {$mode eq "shift" && [dict exists $registers shift SS] && [lindex [dict get $registers shift SS] 1]} {
      lassign [dict get $registers shift SS] count silent examples
      puts $stream "Note: the $silent registers that launch no path in mode shift are unclocked"
      puts $stream "there, and their paths are missing from the table above. OpenSTA disables"
      puts $stream "the rising arc of a clock gate whose test enable the mode holds at 1, which"
      puts $stream "leaves every register behind that gate unclocked. Examples: [join $examples {, }]."
    }
  }

  # Exceptions with their written reasons
  set excepted {}
  foreach mode $modes {
    puts $stream ""
    puts $stream "Exceptions of mode $mode, with the reason written beside each"
    puts $stream ""
    if {![dict exists $exceptions $mode]} {
      puts $stream "NOT READ"
      continue
    }
    foreach record [dict get $exceptions $mode] {
      lassign $record number command location text reason touched
      if {$command in $mode_commands} {
        set pairs_text "every path of the mode"
      } elseif {[llength $touched]} {
        set pairs_text [join [lmap pair $touched {join $pair " to "}] ", "]
      } else {
        set pairs_text "none among the related clocks"
      }
      puts $stream "\[$number\] $text"
      puts $stream "    at:      $location"
      puts $stream "    touches: $pairs_text"
      puts $stream "    reason:  [expr {$reason eq "" ? "NO WRITTEN REASON" : $reason}]"
      if {$reason eq ""} {
        lappend problems "exception \[$number\] at $location has no written reason"
      }
      if {$command eq "set_multicycle_path"} {
        lassign [named_check $reason] check fault
        puts $stream "    check:   [expr {$fault eq "" ? $check : "MISSING, $fault"}]"
        if {$fault ne ""} {
          lappend problems "multicycle path \[$number\] at $location: $fault"
        }
      }
      if {$command in {set_false_path set_multicycle_path} && [llength $touched]} {
        lappend excepted "\[$number\]"
      }
    }
  }

  puts $stream ""
  if {[llength $multicycles]} {
    puts $stream "Multicycle paths, each with its proof or assertion above: [join $multicycles {, }]."
  } else {
    puts $stream "Multicycle paths: none in either mode, so none needs a proof or testbench assertion."
  }
  puts $stream "False and multicycle paths that touch the related clocks: [expr {[llength $excepted] ? [join $excepted {, }] : {none}}]."
  foreach line $untaken {
    lappend problems "exception in the SDC taken in neither mode: $line"
  }

  if {[llength $problems]} {
    set complete 0
    puts $stream ""
    puts $stream "Problems"
    puts $stream ""
    foreach problem $problems {
      puts $stream "- $problem"
    }
  }
  puts $stream ""
  puts $stream [expr {$complete ? "CROSSING REPORT COMPLETE" : "CROSSING REPORT FAIL"}]
  close $stream

  set stream [open $report]
  puts [read $stream]
  close $stream
  exit [expr {!$complete}]
}

# --------------------------------------------------------------------------
# Session of one mode and corner
# --------------------------------------------------------------------------

# Each exception and each port delay is recorded with the SDC line that
# gives it, before the timer takes it
set recorded {}
set port_clocks {}
proc record_command {command arguments} {
  global recorded port_clocks
  set location ""
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame -$level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      set location [dict get $frame file]:[dict get $frame line]
      break
    }
  }
  if {$command in {set_input_delay set_output_delay}} {
    set index [lsearch -exact $arguments -clock]
    if {$index < 0} {
      return
    }
    set clock [lindex $arguments [expr {$index + 1}]]
    foreach port [lindex $arguments end] {
      dict lappend port_clocks $command,[get_full_name $port] $clock
    }
    return
  }
  lappend recorded [list $command $arguments $location]
}
foreach command [concat $path_commands $mode_commands set_input_delay set_output_delay] {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    record_command COMMAND $args
    uplevel 1 [linsert $args 0 ::recorded_COMMAND]
  }]
}

source [file join $root scripts corner_session.tcl]
report_worst_slack -max

# --------------------------------------------------------------------------
# Slack and endpoints of each ordered pair
# --------------------------------------------------------------------------

set out [open $::env(CROSSING_REPORT_OUT)/crossing_$::env(TIMING_MODE)_$corner.txt w]
set present [lmap clock $related {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  set clock
}]
puts $out [list clocks {*}$present]
foreach launch $present {
  foreach capture $present {
    set row [list pair $launch $capture]
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set endpoints {}
      set worst none
      foreach end $ends {
        dict set endpoints [get_full_name [get_property $end endpoint]] 1
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [dict size $endpoints] $worst
    }
    puts $out $row
  }
}

# --------------------------------------------------------------------------
# Registers of the related clocks that launch no path
# --------------------------------------------------------------------------

# A register that no rising clock edge reaches launches nothing, and its
# paths are missing from the pairs above. OpenSTA disables the rising arc
# of a clock gate whose test enable is held at 1 by case analysis.
set registers 0
set silent {}
foreach pin [all_registers -clock_pins] {
  set on_related 0
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $present} {
      set on_related 1
    }
  }
  if {!$on_related} {
    continue
  }
  incr registers
  set launched 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[llength [get_property $output clock_domains]]} {
      set launched 1
      break
    }
  }
  if {!$launched} {
    lappend silent [get_full_name [$pin instance]]
  }
}
puts $out [list registers $registers [llength $silent] [lrange [lsort $silent] 0 2]]

# --------------------------------------------------------------------------
# Clocks at the two ends of each exception
# --------------------------------------------------------------------------

# Clocks of a list of clocks, ports, pins or instances. A port gives the
# clocks of its input or output delays, a pin or an instance those of its
# register's clock pins.
proc clocks_of {objects side} {
  global port_clocks
  set found {}
  foreach object $objects {
    switch -glob -- $object {
      *_p_Clock {
        lappend found [get_name $object]
      }
      *_p_Port {
        set key [expr {$side eq "from" ? "set_input_delay" : "set_output_delay"}],[get_full_name $object]
        if {[dict exists $port_clocks $key]} {
          lappend found {*}[dict get $port_clocks $key]
        }
      }
      *_p_Pin - *_p_Instance {
        if {[string match *_p_Pin $object] && [get_property $object is_port]} {
          set key [expr {$side eq "from" ? "set_input_delay" : "set_output_delay"}],[get_full_name $object]
          if {[dict exists $port_clocks $key]} {
            lappend found {*}[dict get $port_clocks $key]
          }
          continue
        }
        set instance [expr {[string match *_p_Pin $object] ? [$object instance] : $object}]
        foreach pin [get_pins -of_objects $instance] {
          lappend found {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Objects of one option, with the rise and fall forms folded in
proc option_objects {arguments names} {
  set objects {}
  foreach name $names {
    set index [lsearch -exact $arguments $name]
    if {$index >= 0} {
      lappend objects {*}[lindex $arguments [expr {$index + 1}]]
    }
  }
  return $objects
}

foreach record $recorded {
  lassign $record command arguments location
  lassign [split $location :] file line
  set text $command
  set reason ""
  if {$file ne ""} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set text [string trim [lindex $lines [expr {$line - 1}]]]

    # The comment block above the command, across the commands it covers
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
      set above [string trim [lindex $lines $index]]
      if {[string match #* $above]} {
        set comment [linsert $comment 0 [string trim [string trimleft $above #]]]
      } elseif {[llength $comment] || $above eq "" || [string match "*\{" $above] || [string match "\}*" $above]} {
        break
      }
    }
    set reason [join $comment " "]
    set location [file tail $file]:$line
  }

  set touched {}
  if {$command in $path_commands} {
    if {$command eq "set_clock_groups"} {
      set groups {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        if {[lindex $arguments $index] eq "-group"} {
          lappend groups [clocks_of [lindex $arguments [incr index]] from]
        }
      }
      foreach first $groups {
        foreach second $groups {
          if {$first eq $second} {
            continue
          }
          foreach launch $first {
            foreach capture $second {
              lappend touched [list $launch $capture]
            }
          }
        }
      }
    } else {
      set from [option_objects $arguments {-from -rise_from -fall_from}]
      set to [option_objects $arguments {-to -rise_to -fall_to}]

      # A side left open takes the clocks that the other side reaches
      if {[llength $from]} {
        set launches [clocks_of $from from]
      } elseif {[llength $to] && ![string match *_p_Clock [lindex $to 0]]} {
        set launches [clocks_of [get_fanin -to $to -startpoints_only -flat] from]
      } else {
        set launches $present
      }
      if {[llength $to]} {
        set captures [clocks_of $to to]
      } elseif {[llength $from] && ![string match *_p_Clock [lindex $from 0]]} {
        set captures [clocks_of [get_fanout -from $from -endpoints_only -flat] to]
      } else {
        set captures $present
      }
      foreach launch $launches {
        foreach capture $captures {
          if {$launch in $present && $capture in $present} {
            lappend touched [list $launch $capture]
          }
        }
      }
    }
  }
  puts $out [list exception $command $location $text $reason [lsort -unique $touched]]
}
puts $out end
close $out
