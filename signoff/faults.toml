# ==========================================================================
# faults.toml  Deliberate faults for the own simulations
# ==========================================================================

# Four-state simulation: a control register without its reset
[[fault]]
name    = "lock_without_reset"
patch   = "tests/faults/lock_without_reset.patch"
command = "make -f mk/own_checks.mk xprop"
says    = "XPROP FAIL"

# 100 resets: a divider phase that follows the reset release
[[fault]]
name    = "lock_ignores_frame"
patch   = "tests/faults/lock_ignores_frame.patch"
command = "make -f mk/own_checks.mk reset-phase"
says    = "RESET PHASE FAIL"

# Scan shift: a flop bypassed in chain 3 of the database
[[fault]]
name    = "scan_chain_skip"
build   = "openroad -exit -no_splash tests/faults/scan_chain_skip.tcl"
command = "scripts/scan_shift.sh build/flow/final.odb build/flow/plan/scan_chains.txt build/scripts/scan_fault"
says    = "SCAN FAIL"
needs   = ["build/flow/final.odb"]

# Clock report: one SRAM clock pin behind a delay cell
[[fault]]
name    = "sram_clock_delay"
build   = "openroad -exit -no_splash tests/faults/sram_clock_delay.tcl"
command = "tclsh scripts/clock_report.tcl build/flow/final.odb -spef build/flow/results/asap7/tieq/base/6_final.spef -out build/scripts/clock_fault"
says    = "CLOCKS FAIL"
needs   = ["build/flow/final.odb", "build/flow/results/asap7/tieq/base/6_final.spef"]

# SLVT share: every other LVT and RVT cell swapped for SLVT
[[fault]]
name    = "slvt_swap"
build   = "openroad -exit -no_splash tests/faults/slvt_swap.tcl"
command = "python3 scripts/slvt_share.py build/flow/final.odb"
says    = "SLVT FAIL"
needs   = ["build/flow/final.odb"]

# 100 resets on the netlist: the frame capture register fed from dsp_rst_n
[[fault]]
name    = "lock_on_release"
build   = "openroad -exit -no_splash tests/faults/lock_on_release.tcl"
command = "make -f mk/own_checks.mk reset-phase-netlist"
says    = "RESET PHASE FAIL"
needs   = ["build/flow/final.odb"]

# Crossing report: an exception of mode shift without its written reason
[[fault]]
name    = "shift_reason_removed"
patch   = "tests/faults/shift_reason_removed.patch"
command = "tclsh scripts/crossing_report.tcl build/flow/final.odb build/scripts/crossing_fault.txt -work build/scripts/crossing_fault"
says    = "has no written reason"
needs   = ["build/flow/final.odb"]

# Crossing report: a multicycle path with no proof or assertion named
[[fault]]
name    = "multicycle_unproven"
patch   = "tests/faults/multicycle_unproven.patch"
command = "tclsh scripts/crossing_report.tcl build/flow/final.odb build/scripts/crossing_fault.txt -work build/scripts/crossing_fault"
says    = "no proof or assertion named"
needs   = ["build/flow/final.odb"]
