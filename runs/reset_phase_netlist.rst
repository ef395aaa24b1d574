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

The fix that stands loads the phase counter at every captured adc_frame
while the lock flag is clear, in reset too (rtl/tieq_clocks.sv). Only the
lock flag still waits for the clk_dsp domain to leave reset. With adc_frame
running during reset the counter is known from the first captured frame, so
the divided domains get many reset edges of known phase and the synchronizer
holds a known level at E(b). The synchronizer and its sampling are unchanged.
With frames of period four the loads do not move the phase, so every waveform
after a mid-traffic reset is as before. The specification, section 5.1, gives
the rule and its limit: frames less than four cycles apart during reset stop
clk_div4 until the lock, and a frame held high stops clk_div2 as well. The
change is listed in the specification, section 11. A reset of the counter was
set aside, because it would hold the counter, and both divided clocks, for as
long as dsp_rst_n is low. A later release of the divided domains was set aside
as well, because it would move the first valid word, which the specification
fixes at b = f + 4.

The counter is clocked by clk_dsp_root, the buffered input clock, and
frame_captured is an input register of the same clock, so the load needs no
divided clock. Sign-off's crossings check passed 8 of 8 on the new floorplan
netlist with the crossing entries unchanged. Synthesis gave plain flops as
before, and scan_replace.tcl swapped 9,072 flops for scan flops and kept only
the two asynchronous first stages of the reset synchronizers.

The two RTL faults of signoff/faults.toml that patch the lock are rewritten
for the new load condition. Run on copies of the tree, both still fail their
checks. lock_without_reset gives ``XPROP FAIL 355 samples with an unknown
control output``, and lock_ignores_frame stops after run 0 with the power-up
release at capture phase 2 against 0. The netlist fault lock_on_release, run
by hand on a copy of the new floorplan database, stops after run 0 as well,
with the power-up release at capture phase 2 and 20 errors, since its frame
register captures no frame during reset.

The reset-phase testbench now judges the power-up release (run -1) on the
netlist as on the RTL, against run 0 and the 16,000 / 15,000 ps latency. It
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

No database past the floorplan stage exists for the current RTL, so neither
target has run on a placed, clock-tree or final netlist, and the layout of
route-sixth no longer matches the RTL. Sign-off's gatesim, equiv, rtl and
faults checks were not run on the new RTL. The simulation has no cell or wire
delays, so it says nothing about timing. In a four-state simulation the
divided clocks and the divided-domain outputs stay unknown from power-up to
the first captured adc_frame (specification, section 5.1). Without adc_frame
during reset the fault of section 3 comes back in such a simulation. The
four-state testbench drives adc_frame from the first cycle and judges from
60 ns after the release.
