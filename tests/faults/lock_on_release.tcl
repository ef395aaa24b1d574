# deliberate test bug: the frame capture register samples dsp_rst_n instead
# of adc_frame, so the lock follows the reset release and the divider phase
# follows the release time.
# ==========================================================================
# lock_on_release.tcl  Frame capture fed from the reset port
# ==========================================================================

set database build/flow/final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

set captures {}
foreach inst [$block getInsts] {
  if {[string match {u_align.frame_captured*} [$inst getName]]} {
    lappend captures $inst
  }
}
set reset [$block findNet dsp_rst_n]
if {[llength $captures] != 1 || $reset eq "NULL"} {
  error "lock_on_release.tcl: [llength $captures] frame capture registers, reset net $reset in $database"
}
set data [[lindex $captures 0] findITerm D]
$data disconnect
$data connect $reset
puts "[[lindex $captures 0] getName] now samples dsp_rst_n"

write_db $database
