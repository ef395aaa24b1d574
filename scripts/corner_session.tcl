# ==========================================================================
# corner_session.tcl  Database, constraints and parasitics at one corner
# ==========================================================================

set corner $::env(TIMING_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit libraries of the flow's three flavours, and the typical-only macros
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(TIMING_DB)

# The SDC is sourced rather than read, so that each command keeps its line
set ::SIGNOFF_MODE func
if {[info exists ::env(TIMING_MODE)]} {
  set ::SIGNOFF_MODE $::env(TIMING_MODE)
}
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] constraints tieq.sdc]

if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
