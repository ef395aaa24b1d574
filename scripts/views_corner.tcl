# ==========================================================================
# views_corner.tcl  Database, model constraints and parasitics at one corner
# ==========================================================================

source $::env(VIEWS_PLATFORM)
source $views_platform_dir/liberty_suppressions.tcl
set corner $::env(VIEWS_CORNER)

# Only this corner's libraries. With several corners in one session, the
# fast corner's model takes the slow clock-to-output.
foreach lib $views_libs($corner) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Functional mode on the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  set views_parasitics "read from [file normalize $::env(VIEWS_SPEF)]"
} else {
  source $views_platform_dir/setRC.tcl
  estimate_parasitics -placement
  set views_parasitics "estimated from placement by estimate_parasitics"
}
set_propagated_clock [all_clocks]
utl::info FLW 961 "views: corner $corner, parasitics $views_parasitics"
