.. ==========================================================================
.. reset_phase_netlist.rst  100-reset simulation on the netlist
.. ==========================================================================

=====================================
100-reset simulation on the netlist
=====================================

1. Setup
========

``make reset-phase-netlist`` runs the reset-phase testbench
(tests/reset_phase_tb.sv) on the netlist of the database named by DB,
final.odb by default, and ``make xprop-netlist`` runs the four-state
testbench (tests/xprop_tb.sv) the same way. scripts/write_netlist.tcl writes
the netlist, and scripts/netlist_views.py maps every cell to the kit's RVT
model, read in place from the platform. The macros take the project's own
SRAM models (tb/models). The netlist keeps the bus ports (adc_data[79:0],
acq_data[191:0] and the others), so both testbenches instantiate it exactly
as they do the RTL, with test_mode, scan_en and scan_in held at 0, and judge
it by the same code. Both targets are part of ``make signoff``.

The simulation has no delays. Every flop view adds 20 ps between the kit
flop and its output, as the scan shift simulation does, because the
zero-delay clock tree reaches the registers behind clock gates a few delta
cycles after the others. A flop therefore never sees data launched at the
same edge. The clock gates use the kit's ICG model unchanged. No run was made
without the flop delay.

2. Simulators
=============

The netlist of the global-route stage (77,485 instances) is written, mapped
and compiled with the kit models by Icarus Verilog 13.0 in about 20 s, with
only Icarus's notices that parts of the kit's specify blocks are ignored. The 100 resets then take 620 s, and the
whole make target 10 min 41 s at 1.1 GB. Icarus is the simulator of the
target.

Verilator 5.046 (``--binary --timing``) reads the floorplan-stage netlist and
the kit models with warnings on the specify blocks only. Its C++ build of the model had not
finished after 20 minutes at two jobs and was stopped, so Verilator was not
run, and whether it handles the kit's sequential primitives is not known.

3. Power-up release
===================

The first netlist run, on the floorplan stage of run route-sixth (RTL of
commit ea90549), failed in the first release after power-up, and every later
reset passed. The four-state run of the same netlist failed as well. The
lines below come from the runs with the current testbenches on that database.

::

   POWER-UP -1 release_ps 27623 capture_phase 0 frame_offset 0 oldest_ps 16000 newest_ps 15000 errors 20
   RESET 0 release_ps 13249 capture_phase 0 frame_offset 0 oldest_ps 16000 newest_ps 15000 errors 0
   RESET PHASE FAIL a reset differs or misses 16000/15000 ps

   XPROP unknown at 90500: valid 1 frame 0 phase 0 ack 0 data xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   XPROP FAIL watchdog

acq_data went unknown from the fifth word on while acq_valid was high. A
trace back from the unknown samples on a waveform of that release gave the
following chain.

- The phase counter had no reset and was loaded only by the lock, so it was
  unknown until the first lock, and so was every divided clock edge before
  it.
- After the lock only one clk_div4 edge of known phase (55 ns) comes before
  the divided domains leave reset. The request synchronizer on the clk_div4
  side of the register port has no reset and needs two, so its output was
  still unknown at the next edge (59 ns).
- The port's clk_div4 state machine took the unknown request and stayed
  unknown. Its unknown register write made the LMS engine's load_pending and
  then load_issue unknown (67.5 ns), which opened the coefficient gates of
  the FIR and the inner equalizer with an unknown enable.

The status read of the four-state run got no reg_ack before the 2 us
watchdog. After reg_rst_n the front end accepts a request only once the
returned acknowledge reads low, and that acknowledge comes from the unknown
state machine. This last step follows from the RTL and was not traced on a
waveform. The RTL runs did not show the fault, because an ``if`` on an
unknown request takes its else branch there.

4. Fix
======

The first fix cleared both stages of the request synchronizer with the
divided-domain reset (commit 7bffd44). Both netlist simulations passed on its
floorplan-stage netlist, and sign-off's crossings check passed once the
synchronizer's entry named u_clocks.rst_div under gated_by. The bench run
test=dsp_reset of ``make function`` failed:

::

   FAIL  bench        15 of 16 items passed, 488 s
           fail run/test=dsp_reset: BENCH FAIL: 2 errors, first: write acknowledged after dsp_rst_n:
           010c reads 00000000, expected 84210005 (mask ffffffff)

A cleared synchronizer takes its first sample of the request at the clk_div4
edge after E(b). A write whose request the front end drops in that cycle,
after a pre-reset acknowledge, is then answered after the release without
being done again. This follows from the RTL, and the two failing accesses
were not traced on a waveform. The clear was taken out.

The second fix (commit 8d26039) loaded the phase counter at every captured
adc_frame while the lock flag was clear, in reset too. It passed every run in
the table below. The independent review of the change, which read only the
requirements, the plan, the specification and the change, found three faults
of medium severity in it, each with its failing case:

- An adc_frame held high, or frames less than four cycles apart, during a
  mid-traffic reset load the counter every cycle and stop both divided
  clocks. The gearbox then never sees its reset, and acq_valid stays high
  with a frozen word until the lock.
- With clk_div4 stopped in reset, the request synchronizer gets one edge
  before the release, so a write whose acknowledge was in flight at the
  reset is done again after it.
- With no adc_frame during reset at power-up the counter stays unknown, and
  the miss of section 3 remains.

The change was taken out again (commit 2181e51), so the RTL is as frozen and
the power-up release stays a listed miss on the netlist. A third fix, which
must meet the review's cases, is open. It is recorded in the run record
"Third fix of the power-up release". The reasoning that follows and the
fault rewrites belonged to the second fix.

The reset-phase testbench now judges the power-up release (run -1) on the
netlist as on the RTL (commit 4da4ec6, kept), against run 0 and the 16,000 / 15,000 ps latency. It
is judged as soon as run 0 ends, so a netlist that misses it stops within a
minute.

5. Results
==========

The runs before and after the fix are listed in the following table. The
netlists of the fixes come from ``make floorplan FLOW_THREADS=4`` at each
commit (66,300 and 66,218 instances, against 66,180 at the floorplan stage of
route-sixth; the differences were not traced). Time is that of the whole make
target or script on a machine shared with other runs (load about 10 on 15
cores), which is why the 100 resets took 702 s and 880 s here against 620 s
before.

==============================================  ==========  ================================================  ==========
Run                                             RTL         Result                                            Time
==============================================  ==========  ================================================  ==========
``make xprop-netlist``, route-sixth final       ea90549     FAIL, acq_data unknown with acq_valid high from   2 min 39 s
                                                            90.5 ns, no reg_ack before the watchdog
Same bench, route-sixth floorplan stage         ea90549     FAIL, as above                                    2 min 23 s
Reset-phase bench, route-sixth floorplan stage  ea90549     FAIL, 20 errors in the power-up release           52 s
``make xprop-netlist``, floorplan stage         7bffd44     PASS                                              1 min 15 s
``make reset-phase-netlist``, floorplan stage   7bffd44     PASS, power-up and 100 resets                     15 min 1 s
``make function``                               7bffd44     FAIL, bench run test=dsp_reset (2 errors), so     8 min 26 s
                                                            coverage and mutants could not run
``make xprop``                                  8d26039     PASS                                              5 s
``make reset-phase``                            8d26039     PASS, power-up and 100 resets, phase 0,           2 min 43 s
                                                            16,000 / 15,000 ps
``make xprop-netlist``, floorplan stage         8d26039     PASS                                              53 s
``make reset-phase-netlist``, floorplan stage   8d26039     PASS, power-up and 100 resets, phase 0,           11 min 58 s
                                                            16,000 / 15,000 ps
``make function``                               8d26039     PASS, bench 12 runs and 3 extra, coverage         12 min 2 s
                                                            98.18% of lines and 95.49% of branches,
                                                            mutants 30 of 30 and 20 of 20
==============================================  ==========  ================================================  ==========

The runs before them, on the RTL of commit ea90549 with the power-up release
left unjudged on the netlist, are listed in the following table.

==========================================  ======  ======  =============  ==============  ===========
Run                                         Resets  Phase   Latency (ps)   Errors          Time
==========================================  ======  ======  =============  ==============  ===========
Netlist, global-route stage                 100     0       16,000/15,000  0               10 min 41 s
Netlist, hold stage, lock_on_release        2       0, 3    16,000/15,000  23 in reset 1   46 s
RTL, lock_ignores_frame                     2       0, 3    16,000/15,000  23 in reset 1   7 s
==========================================  ======  ======  =============  ==============  ===========

The fault lock_on_release (signoff/faults.toml) connects the frame capture
register's data input to dsp_rst_n in a copy of the database, so the lock
follows the reset release. The run stopped after reset 1 with capture phase
3 against 0, as the RTL fault lock_ignores_frame did:

::

   RESET 1 release_ps 11451 capture_phase 3 frame_offset 3 oldest_ps 16000 newest_ps 15000 errors 23
   RESET PHASE FAIL a reset differs or misses 16000/15000 ps

6. Not checked
==============

The RTL in the repository is the frozen one, so ``make xprop-netlist`` and
``make reset-phase-netlist`` fail on every netlist of it, as the first rows
of the table show. The runs of the two fixes were made on floorplan-stage
netlists only. Sign-off's gatesim, equiv, rtl and faults checks were not run
on either fix. The simulation has no cell or wire delays, so it says nothing
about timing.
