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

4. Access pairs after the review
================================

One review of the third fix found a case that it does not cover (design review
record, section 6). The div4 side acknowledges a write, and a dsp_rst_n whose
only reset edge is the next clk_div4 edge clears that acknowledge after the
first stage of the front end's synchronizer has taken it. reg_ack then rises
just after E(b), and the request was still high at E(b), so the div4 side does
the write again at E(b) + 2 clk_div4 cycles. When the host's next request is
taken before that repeat's acknowledge reaches the front end, the repeat
answers it, and a read returns the old word of the read data register.

The bench run ``test=collide`` (clk_dsp 4 ns, clk_reg 10.03 ns) now ends with
128 such cuts. Each writes a marker to INNER and reads it back, so that the
read data register holds it, and then writes STEP and reads STEP at once. The
host raises the write's request in each sixteenth of the clk_div4 period, and a
dsp_rst_n pulse of half a clk_dsp cycle falls in each of the eight clk_dsp
cycles from three clk_div4 periods after the request. The read must give the
write if its reg_ack rose after E(b), else the default. The run fails when no
write's reg_ack rose within 7.88 ns after E(b), where the repeat's acknowledge
(three clk_div4 periods after E(b)) comes after the front end has sampled the
acknowledge for the next request. That check fired on an earlier draft with
random cut points, which never hit the case. The new cuts were run once on the
RTL before the fix, with the testbench of commit 2f89968 built by Verilator
5.046 outside sign-off. The results are listed in the following table.

=========================  ====================================================
RTL                        ``test=collide``
=========================  ====================================================
Frozen (e6fac00)           FAIL, 110 errors in 55 of 128 cuts. 24 reads gave
                           the marker, with reg_ack 8.7 to 11.7 ns before E(b),
                           and 31 writes acknowledged before E(b) were done
                           again. The 6 cuts that fail on the third fix pass
Third fix (1908ab4)        FAIL, 6 errors, the cuts whose reg_ack rose 4.3 to
                           7.3 ns after E(b) read the marker
Access pairs (8622d49)     PASS, 60 writes acknowledged after E(b), 6 of them
                           within 7.88 ns
=========================  ====================================================

::

   ERROR 519838.000 ns: cut 32: STEP read just after the cut write gives 5a5a0020, expected 00004820 (its reg_ack 4.4 ns after the release)
   ERROR 535902.000 ns: cut 48: STEP read just after the cut write gives 5a5a0030, expected 00001010 (its reg_ack -11.6 ns after the release)

The first line comes from the third fix, the second from the frozen RTL.

The fix lets forwarded accesses alternate between two request and acknowledge
pairs. The front end toggles access_tag at each forwarded request and raises
the request of that pair, and it answers only on the acknowledge of the same
pair. The div4 side keeps the pair that it took in command_tag, raises that
acknowledge and lowers it once that request has fallen. A repeat of an answered
access therefore acknowledges on its own pair, which the next access does not
use, and it ends as soon as the div4 side sees its request low. Both
synchronizers are two bits wide, and the front end still takes a new request
only when both returned acknowledges read low. The fix adds eight flops and no
new crossing path. The review proposed a one-bit tag carried with the held
words and returned beside the acknowledge. That tag was not taken, for two
reasons found by reasoning, not by simulation. The div4 side would leave the
repeat's acknowledge only on a low request, so a next request taken before the
repeat is acknowledged would hang the port. That happens with a host that
raises reg_req one clk_reg cycle after it sees reg_ack low, above 2.5 ns of
clk_dsp, or at 1 ns for a repeat that takes five clk_div4 cycles. The
front end would also compare the returned tag directly against its own while
the synchronized acknowledge lags the acknowledge by up to two clk_reg cycles.

Every run below took the RTL of commit 8622d49 and the testbench of 2f89968,
under ``nice -n 10`` at two jobs, the crossings check at one, beside a
detailed route on twelve threads. ``make floorplan FLOW_THREADS=2`` took 6 min
16 s and gave 66,083 instances, 9,081 flops swapped for scan flops and 51.9%
utilization (66,142, 9,073 and 51.8% for the third fix). The netlist targets
were given DB=build/flow/floorplan.odb. The results are listed in the following
table.

===================================================  ==================================================  ===========
Run                                                  Result                                              Time
===================================================  ==================================================  ===========
``signoff run --only lock,design,bench,coverage,``   PASS, bench 16 of 16 items, coverage 98.20% of      19 min 41 s
``mutants``                                          lines (763 of 777) and 95.55% of branches (279 of
                                                     292), mutants 30 of 30 and control 20 of 20
``make xprop``                                       PASS, four adc_frame patterns                       22 s
``make reset-phase``                                 PASS, power-up and 100 resets, phase 0,             3 min 4 s
                                                     16,000 / 15,000 ps
``make xprop-netlist``, floorplan stage              PASS, four adc_frame patterns                       3 min 21 s
``make reset-phase-netlist``, floorplan stage        PASS, power-up and 100 resets, phase 0,             12 min 1 s
                                                     16,000 / 15,000 ps
``signoff run --only crossings -D odb=``             PASS, 8 of 8 items, request and acknowledge 2       1 min 42 s
floorplan stage                                      crossings each
===================================================  ==================================================  ===========

The design's own bench runs alone reach 98.2% of lines, 95.2% of branches and
19 of 20 control mutants. The control mutant that only the extra run
``test=late_ack`` catches holds the front end's wait for both returned
acknowledges at an immediate exit. One control mutant in the front end's state
was proved to change no output. The twelve runs of the design took 26.4 s
together, of which ``test=collide`` took 3.3 s. The runs gave the following
lines.

::

   NOTE  615323.740 ns: 128 writes to STEP cut by dsp_rst_n: 60 acknowledged after the divided domains left reset, 6 within 7.88 ns of it, where the repeat meets the read
   POWER-UP -1 release_ps 27623 capture_phase 0 frame_offset 0 oldest_ps 16000 newest_ps 15000 errors 0
   RESET PHASE PASS 100 resets, capture phase 0, latency 16000/15000 ps
   PASS  crossings    8 of 8 items passed, 99 s
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The first line comes from the sign-off run, the next two from the netlist run
and the last two from the crossings run.

5. Open and not checked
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
answer in 400 cuts each. The probe was not repeated on the access pairs, which
leave this case unchanged.

A request held over the reset is captured at E(b) + 2 clk_div4 cycles from its
level at E(b). By reasoning, if its reg_ack rose just after E(b) and the host's
next request is taken before that edge, the capture can meet the change of the
held words. This needs two clk_div4 periods longer than the host's shortest
gap, two clk_reg cycles for the fastest host (clk_dsp above 2.5 ns at a 10 ns
clk_reg) and four for one that samples reg_ack at clk_reg edges (above 5 ns).
No run covers it, and the frozen RTL and the third fix share it.

The two request bits, and the two acknowledge bits, change one at a time
because each pair rises only from both low and falls to both low. That rests
on the RTL alone. The crossings check is structural, and the testbench does not
see the internal pairs. The new cuts use a host that samples reg_ack at clk_reg
edges and a register write. A faster host, a memory access repeated after the
reset at 1 ns, and the hang of the review's tag were not simulated. Whether a
repeated COMMAND write has the same result, as the interface datasheet says of
a write done twice, was not examined.

The rule for a cut write holds in the zero-delay simulation. When request
falls within the resolution time of the synchronizer's first stage at E(b),
either outcome can occur. Sign-off's gatesim, equiv, rtl and faults checks
were not run, and both fixes were taken to the floorplan stage only, so
nothing after placement, timing included, was checked. The crossings check
searched the floorplan netlist, which has no scan chains yet, and scan mode
was not simulated.
