.. ==========================================================================
.. reset_fix_third.rst  Third fix of the power-up release
.. ==========================================================================

==================================
Third fix of the power-up release
==================================

1. Cause and fix
================

On the netlist of the frozen RTL the first release after power-up leaves
acq_data unknown and a status read unanswered (run record "100-reset
simulation on the netlist", section 3). The phase counter has no reset, so only
one clk_div4 edge of known phase comes before E(b), and the request
synchronizer on the clk_div4 side of the register port, which has no reset
either, still gives an unknown level at the next edge. The port's clk_div4
state machine takes it and goes unknown.

The third fix changes the clk_div4 side of the port alone. One register,
request_armed, is cleared by the divided-domain reset and set at every edge
after it, and the request counts only while it is set. The first clk_div4 edge
after E(b) is therefore skipped, and a request is taken only if it was high at
E(b). The phase counter, the divider and the front end are as frozen, so an
adc_frame held high or missing in reset changes nothing, which were the faults
of the second fix (design review record, section 6).

2. Judging a cut write
======================

The front end lowers its request at the clk_reg edge at which it raises
reg_ack. Whether the clk_div4 side does a cut write again after the reset
therefore follows from the time at which reg_ack rose, against E(b). The
testbench used to judge by the time at which the host saw reg_ack, at the next
falling clk_reg edge. A host that samples at rising edges would see it a whole
period later, so that boundary depends on the host and cannot be specified at
the port. Bench runs ``test=dsp_reset`` and ``test=reset_frames`` now judge
each cut write by the time reg_ack rose. The rule stands in the interface
datasheet, section 6. A write acknowledged before E(b) is not done again,
and a write acknowledged after E(b) is in place.

The new bench run ``test=reset_frames`` cuts 40 writes to INNER for each of
four adc_frame patterns in the reset (periodic, held high, every three cycles,
absent). The reset falls 24 to 60 ns after the request and is held for 1 to 12
clk_dsp cycles. The run also fails if acq_phase stays low for four clk_dsp
cycles once the phase is known, which is how a stopped clk_div2 shows. It is
listed as an extra bench run in the sign-off configuration, because the
design's twelve runs are taken. ``make xprop`` and ``make xprop-netlist`` now
run the four-state testbench four times (+frames=periodic, high, every3,
none), with that adc_frame pattern during the power-up reset.

3. Results
==========

Every run took the RTL of commit 1908ab4, and the sign-off run the testbench
of a032493. They ran under ``nice -n 10`` at two jobs, the crossings check at
one, beside a detailed route on twelve threads. The netlist is that of ``make
floorplan FLOW_THREADS=2`` (6 min 19 s, 66,142 instances, 51.8% utilization),
and the netlist targets were given DB=build/flow/floorplan.odb. The results
are listed in the following table.

===================================================  ==================================================  ===========
Run                                                  Result                                              Time
===================================================  ==================================================  ===========
``signoff run --only lock,design,bench,coverage,``   PASS, bench 16 of 16 items, coverage 98.19% of      18 min 9 s
``mutants``                                          lines (759 of 773) and 95.52% of branches (277 of
                                                     290), mutants 30 of 30 and control 20 of 20
``make xprop``                                       PASS, four adc_frame patterns                       26 s
``make reset-phase``                                 PASS, power-up and 100 resets, phase 0,             3 min 9 s
                                                     16,000 / 15,000 ps
``make xprop-netlist``, floorplan stage              PASS, four adc_frame patterns                       3 min 51 s
``make reset-phase-netlist``, floorplan stage        PASS, power-up and 100 resets, phase 0,             11 min 26 s
                                                     16,000 / 15,000 ps
``signoff run --only crossings -D odb=``             PASS, 8 of 8 items                                  1 min 45 s
floorplan stage
===================================================  ==================================================  ===========

The netlist run judged the release after power-up, which failed with 20
errors on the frozen RTL, as follows.

::

   POWER-UP -1 release_ps 27623 capture_phase 0 frame_offset 0 oldest_ps 16000 newest_ps 15000 errors 0
   RESET PHASE PASS 100 resets, capture phase 0, latency 16000/15000 ps

Bench run ``test=reset_frames`` in the coverage run gave the following lines.

::

   NOTE  19220.780 ns: adc_frame periodic in reset: 18 cut writes acknowledged before the divided domains left reset, 22 after
   NOTE  28398.230 ns: adc_frame held high in reset: 20 cut writes acknowledged before the divided domains left reset, 20 after
   NOTE  37645.890 ns: adc_frame every three cycles in reset: 20 cut writes acknowledged before the divided domains left reset, 20 after
   NOTE  46783.220 ns: adc_frame absent in reset: 14 cut writes acknowledged before the divided domains left reset, 26 after
   NOTE  46783.220 ns: 26 writes acknowledged within one clk_div4 period before the divided domains left reset
   BENCH PASS

The new checks were run once on RTL without the fix, with the testbench of
this commit built by Verilator 5.046 outside sign-off. The results are listed
in the following table.

====================  ======================  ==================================================
RTL                   Bench run               Result
====================  ======================  ==================================================
Frozen (e6fac00)      ``test=reset_frames``   FAIL, 20 errors, writes acknowledged before E(b)
                                              done again in all four patterns
Frozen (e6fac00)      ``test=dsp_reset``      FAIL, 1 error (write cut 5)
Second fix (8d26039)  ``test=reset_frames``   FAIL, 97 errors, clk_div2 stopped in reset
Third fix (1908ab4)   both                    PASS
====================  ======================  ==================================================

::

   ERROR 10705.310 ns: write acknowledged before the divided domains left reset, frames periodic: 0102 reads 84210003, expected 00000000 (mask ffffffff)
   ERROR 19190.000 ns: acq_phase not high in four clk_dsp cycles up to edge 19191, clk_div2 stopped

The first line comes from the frozen RTL, the second from the second fix.
The frozen RTL fails ``make xprop-netlist`` on its floorplan-stage and final
netlists (run record "100-reset simulation on the netlist", section 5). The
four-pattern testbench of this commit was also run on a floorplan-stage
netlist of the frozen RTL (66,180 instances), built by ``make floorplan`` at
commit 9f2f938, whose RTL is the frozen one. All four patterns failed at the watchdog, each with the line of the
first run:

::

   XPROP unknown at 90500: valid 1 frame 0 phase 0 ack 0 data xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   XPROP FAIL watchdog, adc_frame high in reset

With the lock flag's reset taken out (fault lock_without_reset), ``make
xprop`` failed in all four patterns with 355 unknown samples each, and an
unknown pattern name fails at once.

4. Open and not checked
=======================

A probe of the testbench (``test=probe_read``, not kept) cut 600 reads of
STEP, written to 0x2121 just before, with a dsp_rst_n held for 0.8 to 41 ns.
With the third fix 59 reads whose reg_ack rose after E(b), up to 11.3 ns after
it, returned 0x2121 in place of the default. Every such reset was shorter than
16 ns, under two clk_reg cycles. The clk_div4 side had answered the read before
the reset, and its acknowledge reached reg_ack only after E(b). The frozen RTL
gave 45 such reads in the same probe. The interface datasheet says that a cut
access is done again, so this stays open. The same probe with writes to
RESIDUAL and INNER, each followed at once by a read of STEP, found no wrong
answer in 400 cuts each.

The rule for a cut write holds in the zero-delay simulation. When request
falls within the resolution time of the synchronizer's first stage at E(b),
either outcome can occur. Sign-off's gatesim, equiv, rtl and faults checks
were not run, and the fix was taken to the floorplan stage only, so nothing
after placement, timing included, was checked. The crossings check searched
the floorplan netlist, which has no scan chains yet.
