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
final.odb by default. scripts/write_netlist.tcl writes the netlist, and
scripts/netlist_views.py maps every cell to the kit's RVT model, read in
place from the platform. The macros take the project's own SRAM models
(tb/models). The netlist keeps the bus ports (adc_data[79:0], acq_data[191:0]
and the others), so the testbench instantiates it exactly as it does the RTL,
with test_mode, scan_en and scan_in held at 0. Latency is measured in the same
testbench code as on the RTL.

The simulation has no delays. Every flop view adds 20 ps between the kit
flop and its output, as the scan shift simulation does, because the
zero-delay clock tree reaches the registers behind clock gates a few delta
cycles after the others. A flop therefore never sees data launched at the
same edge. The clock gates use the kit's ICG model unchanged. No run was made
without the flop delay.

The runs below used copies of three databases of run route-sixth: the
floorplan stage, the hold stage and the global-route stage.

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

The first run, on the floorplan-stage netlist, failed:

::

   RESET 0 release_ps 27623 capture_phase 0 frame_offset 0 oldest_ps 16000 newest_ps 15000 errors 20
   RESET PHASE FAIL 1 of 100 resets differ or miss 16000/15000 ps

Every later reset passed. In the first release after power-up, acq_data went
unknown from the fifth word on while acq_valid was high. A trace back from the
unknown samples on a waveform of that release gave the following chain.

- The phase counter has no reset, so it is unknown until the first lock, and
  so is every divided clock edge before it (section 5.1 of the
  specification).
- After the lock only one known clk_div4 edge (55 ns) comes before the
  divided domains leave reset. The register port's request synchronizer has
  no reset and needs two, so its output is still unknown at the next edge
  (59 ns).
- The register file's state machine takes the unknown request and stays
  unknown. Its unknown register write makes the LMS engine's load_pending and
  then load_issue unknown (67.5 ns), which opens the coefficient gates of the
  FIR and the inner equalizer with an unknown enable.

The RTL run does not show this, because an ``if`` on an unknown request takes
its else branch there. In the circuit the counter holds some value from
power-up, the divided clocks run through reset, and the synchronizer holds
the real request long before the release. The testbench therefore now
starts with one release after power-up (run -1) and judges the 100 resets
after it. The RTL run judges run -1 too, against run 0 and the 16,000 /
15,000 ps latency; the netlist run (compiled with NETLIST_RUN) prints it
without judging it. A failing run stops at its first miss. The four-state
netlist run of tests/xprop_tb.sv, which has only the release after
power-up, fails in the same way (unknown data with acq_valid high, and no
reg_ack for the status read); it is listed as a miss and is not part of
make signoff.

4. Results
==========

The results of the runs are given in the following table. Phase is the
capture phase of the judged resets, and the time is that of the whole make
target. The first netlist run used the testbench before the change of
section 3. A passing run on the hold stage (12 min 26 s) used a version whose
stop at the first miss did not work in Icarus, and is left out. The other
runs used the testbench of the commit that adds this record.

==========================================  ======  ======  =============  ==============  ===========
Run                                         Resets  Phase   Latency (ps)   Errors          Time
==========================================  ======  ======  =============  ==============  ===========
RTL, ``make reset-phase``                   100     0       16,000/15,000  0               2 min 27 s
Netlist, floorplan stage, first testbench   100     0       16,000/15,000  20 in reset 0   9 min 50 s
Netlist, global-route stage                 100     0       16,000/15,000  0               10 min 41 s
Netlist, hold stage, lock_on_release        2       0, 3    16,000/15,000  23 in reset 1   46 s
RTL, lock_ignores_frame                     2       0, 3    16,000/15,000  23 in reset 1   7 s
==========================================  ======  ======  =============  ==============  ===========

The global-route run printed the following lines.

::

   POWER-UP -1 release_ps 27623 capture_phase 0 frame_offset 0 oldest_ps 16000 newest_ps 15000 errors 20
   RESET 0 release_ps 13249 capture_phase 0 frame_offset 0 oldest_ps 16000 newest_ps 15000 errors 0
   RESET PHASE PASS 100 resets, capture phase 0, latency 16000/15000 ps

The fault lock_on_release (signoff/faults.toml) connects the frame capture
register's data input to dsp_rst_n in a copy of the database, so the lock
follows the reset release. The run stopped after reset 1 with capture phase
3 against 0, as the RTL fault lock_ignores_frame does:

::

   RESET 1 release_ps 11451 capture_phase 3 frame_offset 3 oldest_ps 16000 newest_ps 15000 errors 23
   RESET PHASE FAIL a reset differs or misses 16000/15000 ps

5. Not checked
==============

No final database exists for the current RTL, so the target has not run on
one. The simulation has no cell or wire delays, so it says nothing about
timing. The four-state check of control outputs (tests/xprop_tb.sv) has no
netlist target. Run once on the hold-stage netlist with
scripts/netlist_sim.sh, it failed: acq_data was unknown with acq_valid high
from 90.5 ns, as in section 3, and the status read through the register port
got no acknowledge before the 2 us watchdog. That hang was not traced.
