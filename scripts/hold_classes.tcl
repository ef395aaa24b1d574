# ==========================================================================
# hold_classes.tcl  Hold cells and hold misses by clock pair
# ==========================================================================
# usage: TIMING_DB=... TIMING_CORNER=FF TIMING_SPEF= HOLD_CLASSES_OUT=FILE \
#        openroad -exit -no_splash scripts/hold_classes.tcl

source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

set out [open $::env(HOLD_CLASSES_OUT) w]
set block [ord::get_db_block]

# Hold cells of the tree stage (hold*), the hold stage (holdfix_*) and the ECO
proc hold_cell_name {name} {
  return [expr {[string match hold* $name] || [string match */hold* $name]}]
}

proc class_of {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    return [list unclocked unclocked NA]
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
  return [list $launch $capture [get_property $path slack]]
}

proc path_kind {name} {
  return [expr {[string match */SI $name] ? "scan" : "functional"}]
}

# Chains of hold cells, walked to the pins that they serve
set cell_count 0
set endpoints [dict create]
set cells_at [dict create]
foreach inst [$block getInsts] {
  if {![hold_cell_name [$inst getName]]} {
    continue
  }
  incr cell_count
  set frontier [list $inst]
  set served {}
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[hold_cell_name [$load_inst getName]]} {
            lappend next $load_inst
          } else {
            lappend served "[$load_inst getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
    set frontier $next
  }
  set served [lsort -unique $served]
  foreach pin $served {
    dict set endpoints $pin 1
  }
  dict set cells_at [$inst getName] $served
}

# A pin inside a path is classed by the first register or macro input
# that it reaches
proc first_endpoint {block name} {
  set seen [dict create]
  set frontier [list $name]
  while {[llength $frontier]} {
    set name [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      return $name
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[$load isInputSignal] && ![dict exists $seen $load_name]} {
          dict set seen $load_name 1
          lappend frontier $load_name
        }
      }
    }
    if {[dict size $seen] > 2000} {
      break
    }
  }
  return ""
}

# Class of each served pin
set class_of_pin [dict create]
foreach name [dict keys $endpoints] {
  set endpoint [first_endpoint $block $name]
  if {$endpoint eq ""} {
    dict set class_of_pin $name [list none none [path_kind $name]]
    continue
  }
  set name_class $name
  set name $endpoint
  set pin [get_pins $name]
  lassign [class_of $pin] launch capture slack
  dict set class_of_pin $name_class [list $launch $capture [path_kind $name]]
}

# A cell counts once, for the class of the first pin that it serves, and
# under the stage that placed it
proc cell_stage {name} {
  set leaf [lindex [split $name /] end]
  if {[string match holdfix_* $leaf]} {
    return hold
  }
  if {[string match holdeco_* $leaf]} {
    return eco
  }
  return tree
}
set cell_classes [dict create]
dict for {name served} $cells_at {
  set key [expr {[llength $served] ? [dict get $class_of_pin [lindex $served 0]] : {none none unloaded}}]
  dict incr cell_classes [list {*}$key [cell_stage $name]]
}

puts $out "Hold cells of $::env(TIMING_DB) at $::env(TIMING_CORNER): $cell_count cells serving [dict size $endpoints] pins"
puts $out [format "%-10s %-10s %-11s %7s %7s %7s %7s" Launch Capture Path Cells Tree Hold ECO]
set classes [lsort -unique [lmap key [dict keys $cell_classes] {lrange $key 0 2}]]
foreach class $classes {
  lassign $class launch capture kind
  set counts {}
  foreach stage {tree hold eco} {
    set key [list {*}$class $stage]
    lappend counts [expr {[dict exists $cell_classes $key] ? [dict get $cell_classes $key] : 0}]
  }
  puts $out [format "%-10s %-10s %-11s %7d %7d %7d %7d" $launch $capture $kind \
                 [tcl::mathop::+ {*}$counts] {*}$counts]
}

# The misses that the cells mend are read with the cells taken out again
set names [dict keys $cells_at]
if {[llength $names]} {
  remove_buffers {*}$names
  estimate_parasitics -placement
}

# Endpoints under a margin, by class, with the delay that they miss
set margin 8.0
if {[info exists ::env(HOLD_CLASSES_MARGIN)]} {
  set margin $::env(HOLD_CLASSES_MARGIN)
}
set misses [dict create]
set deficit [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
  set key [list $launch $capture [path_kind $name]]
  dict incr misses $key
  set slack_ps [get_property $path slack]
  if {![dict exists $deficit $key]} {
    dict set deficit $key 0.0
  }
  dict set deficit $key [expr {[dict get $deficit $key] + $margin - $slack_ps}]
}
puts $out ""
puts $out "Endpoints under $margin ps of hold slack without the hold cells"
puts $out [format "%-10s %-10s %-11s %9s %12s %9s" Launch Capture Path Endpoints "Missing ps" "Mean ps"]
foreach key [lsort [dict keys $misses]] {
  lassign $key launch capture kind
  set count [dict get $misses $key]
  set sum [dict get $deficit $key]
  puts $out [format "%-10s %-10s %-11s %9d %12.0f %9.1f" $launch $capture $kind $count $sum [expr {$sum / $count}]]
}
close $out
