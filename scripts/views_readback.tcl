# ==========================================================================
# views_readback.tcl  Hand-off views as the tools read them
# ==========================================================================

source $::env(VIEWS_PLATFORM)
source $views_platform_dir/liberty_suppressions.tcl
set stream [open $::env(VIEWS_OUT) w]

if {$::env(VIEWS_STEP) eq "database"} {

  # ------------------------------------------------------------------------
  # Outline, pins and supply straps of the database
  # ------------------------------------------------------------------------

  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $stream [format "die %.3f %.3f %.3f %.3f" \
                    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $stream [format "bterm %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
                          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M8 M9}} {
          continue
        }
        puts $stream [format "strap %s %s %.3f %.3f %.3f %.3f" $net_name [[$sbox getTechLayer] getName] \
                          [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox yMin]] \
                          [ord::dbu_to_microns [$sbox xMax]] [ord::dbu_to_microns [$sbox yMax]]]
      }
    }
  }

} elseif {$::env(VIEWS_STEP) eq "abstract"} {

  # ------------------------------------------------------------------------
  # LEF abstract and timing models, without the design
  # ------------------------------------------------------------------------

  read_lef $views_tech_lef
  read_lef $::env(VIEWS_LEF)
  set master [[ord::get_db] findMaster tieq]
  if {$master eq "NULL"} {
    error "views_readback.tcl: no macro tieq in $::env(VIEWS_LEF)"
  }
  puts $stream [format "size %.3f %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $stream [format "lef_pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] \
                          [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
                          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }

  foreach {corner file} $::env(VIEWS_LIBERTY) {
    read_liberty $file
    if {[get_libs -quiet tieq_$corner] eq ""} {
      error "views_readback.tcl: $file holds no library tieq_$corner"
    }
    foreach pin [get_lib_pins tieq_$corner/tieq/*] {
      puts $stream "liberty_pin $corner [get_name $pin] [get_property $pin direction]"
    }
  }

} else {

  # ------------------------------------------------------------------------
  # Netlist, parasitics and one mode's constraints, as a parent reads them
  # ------------------------------------------------------------------------

  read_lef $views_tech_lef
  foreach lef [concat $views_cell_lef $views_more_lefs] {
    read_lef $lef
  }
  foreach lib $views_libs(SS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design tieq

  foreach port [get_ports *] {
    puts $stream "netlist_port [get_full_name $port] [get_property $port direction]"
  }

  read_spef $::env(VIEWS_SPEF)

  # Drivers without parasitics, each with the loads of its net
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $report -> count partial]} {
    error "views_readback.tcl: no annotation report"
  }
  puts $stream "unannotated_count $count"
  puts $stream "partially_annotated_count $partial"
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set loads unknown
    } elseif {[set net [get_nets -quiet -of_objects $pin]] in {"" NULL}} {
      set loads 0
    } else {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net]]}]
    }
    puts $stream "unannotated $name $loads"
  }

  read_sdc $::env(VIEWS_SDC)
  sta::update_generated_clks
  foreach clock [all_clocks] {
    puts $stream [format "clock %s %.3f" [get_name $clock] [sta::time_sta_ui [$clock period]]]
  }

  # Written again from what was read, to compare with the view
  write_sdc -no_timestamp $::env(VIEWS_OUT).sdc
}

close $stream
