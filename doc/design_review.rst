.. ==========================================================================
.. design_review.rst  Review findings against the tieq plan
.. ==========================================================================

=========================
tieq design review record
=========================

1. Review of the plan
=====================

The plan was reviewed against the requirements before design work started. Each
finding below was shown with a failing case. The following table gives each
finding with its severity, the fix taken into the specification, and the test
or run that covers it. A cover marked open has not yet run on the design.

======  ====================================================  ========  ==============================================  ======================================
ID      Failing case                                          Severity  Fix                                             Covered by
======  ====================================================  ========  ==============================================  ======================================
DR-01   A 1 GHz tone on an ideal converter gives every gain   high      The LMS engine subtracts the mean of the 32     bench runs ``test=ideal`` and
        residual the same sign, so all gains step towards               paths (first-rank: of the four T/H sums)        ``test=planted``; model study
        zero                                                            before the sign (spec 7.3)
DR-02   The kit's 256x32 model ORs each write into the old    high      Own behavioural models of both macros, named    bench run ``test=memories``
        word, and the 128x64 has no model                               as the sign-off macro models
DR-03   A 13-cycle pipeline or the wrong pairing of cycles    high      Oldest sample exactly 16 ns, newest 15 ns,      bench run ``test=workload`` (every sample),
        misses the neighbour's fixed 16 ns trigger delay                pairing of frame cycles 2k and 2k+1, padding     100-reset simulation
                                                                        at the input (spec 4)
DR-04   A 3.75 GHz tone at 2,000 LSB wraps a 16-bit gain      low       18-bit sums stored divided by four, which       bench run ``test=fullscale``; model study
        residual and reverses the step                                  always fits 16 bits. Since the DR-14 change
                                                                        the residual is at most 8,192 (spec 7.1)
DR-05   Divided clocks stopped during a synchronous reset     medium    The phase counter has no reset and runs         bench run ``test=dsp_reset``; four-state
        leave acq_valid and the SRAM controls unknown                   through every reset; the divided domains stay   simulation
                                                                        in reset with clocks running until the frame
                                                                        boundary after the lock (spec 5.1, 5.2)
DR-06   A register-port reset mixes old and cleared held      medium    Held address, data, flag and read data have     bench run ``test=reg_reset``
        data, and an old acknowledge completes a new read               no reset; the front end waits before it
                                                                        accepts a request (interface 6)
DR-07   Without adc_frame every register access waits for     medium    The clk_reg front end answers STATUS by         bench run ``test=frame``
        ever                                                            itself
DR-08   An ICG with an enable held at 1 passes no edge in     low       The clk_dsp root cell is a buffer; the flow     floorplan check (flow settings), the
        the timer, leaving registers untimed in the flow                leaves test_mode and scan_en free               early sign-off run in CI
DR-09   The platform's don't-use list removes every scan      medium    The list is overridden on make's command line,  floorplan and scan check in CI
        flop and ICG                                                    with DFFHQx4 added
DR-10   The macro row does not fit its pin channels at the    medium    128x64 stack on the west edge, ten pair         floorplan check in CI, placement
        platform's halo                                                 channels, halos set by the script               and global-route trial
DR-11   SRAM clock pins on a separate macro tree arrive       high      SRAM clock pins on the clk_div4 register tree   clock-tree script at SS and FF (open)
        150 ps early
DR-12   One source point per bump misses 3% static IR at      high      Bumps at 50 um per rail as several points       sign-off ir check (open)
        the plan's density                                              each, a pair over the 128x64 stack
DR-13   The cell plan leaves out the shadow bank and hold     low       Both lines counted; NTAPS set from the trial    run table, trial synthesis
        repair                                                          synthesis
======  ====================================================  ========  ==============================================  ======================================

2. Second review of the plan
============================

A second reading of the plan and the requirements gave five more cases. The
following table gives each case, the rule now in the specification, and its
cover.

======  ====================================================  ==============================================  ======================================
ID      Failing case                                          Rule                                            Covered by
======  ====================================================  ==============================================  ======================================
SR-1    Mean subtraction removes all information about the    The average of each group is restored after     model study, bench run
        common gain and offset, which drift without limit     every pass (spec 7.4)                           ``test=planted``
SR-2    A 1 GHz tone locked to the sample clock is erased     ADAPT_EN is 0 after reset, and the host sets    model study, bench run ``test=workload``
        by the offset pass                                    it only with a calibration input (spec 7.5)     (no adaptation without ADAPT_EN)
SR-3    Whole-LSB steps make the gains wander by over 1%      Ten fraction bits below every adapted           model study
                                                              coefficient; only the rounded word is loaded
                                                              (spec 7.3)
SR-4    Gain residuals of all paths saturate on a large       The 18-bit sum is stored divided by four, so    bench run ``test=fullscale``; model study
        high-frequency tone                                   it never saturates. Since the DR-14 change the
                                                              residual is at most 8,192 (spec 7.1)
SR-5    After a short reg_rst_n an old acknowledge answers    The front end waits 16 clk_reg cycles and for   bench run ``test=reg_reset``
        a new read                                            the acknowledge to read low; the port goes
                                                              first on every shared resource, which bounds
                                                              the access (interface 5, 6)
======  ====================================================  ==============================================  ======================================

3. Findings from the reference model
====================================

The adaptation study of the reference model gave the following findings after
the specification was written. They change the architecture, so each needs the
same review before its fix. The fix of DR-14 is in the RTL since the freeze
(spec 11), and section 5 gives its review.

======  ====================================================  ========  ==============================================  ======================================
ID      Failing case                                          Severity  Fix                                             Covered by
======  ====================================================  ========  ==============================================  ======================================
DR-14   Planted gain, offset, skew and tap errors improve     high      Fixed after the freeze (spec 11). The residual  model study ``--only convergence``,
        the images of a 1.30 GHz tone only from -34.1 to                takes the sample itself as its error, in place  planted and ``--ideal``; model unit
        -38.7 dBc in 1200 passes                                        of the second difference, whose neighbour       test ``test_planted_case_converges``;
                                                                        terms coupled the gain and skew of adjacent     bench runs ``test=planted`` and
                                                                        paths and made the adaptation drift (spec       ``test=fullscale`` on the regenerated
                                                                        7.1). In the model study's convergence mode,    vectors
                                                                        the planted case at MU 64 reaches -41.6 dBc
                                                                        after 300 passes and -44.6 dBc after 3,000,
                                                                        against -46.1 dBc for the least-squares words
                                                                        on that input (spec 10). The host sets STEP to
                                                                        0x4040 for calibration (spec 7.3)
DR-15   With an input whose period divides a block, an        medium    The host adapts only on a calibration input     model study; the bench's ``test=ideal``
        ideal converter's gain and skew words drift by 56               that is not locked to the sample clock          case records the drift
        and 50 LSB in 60 passes (spec section 10, after                 (spec 7.5)
        the DR-14 change)
======  ====================================================  ========  ==============================================  ======================================

4. Findings from the bench
==========================

The bench run ``test=collide`` drives every row of the interface's table of
requests that meet. Two rows failed against the RTL of commit 0fc5af4. DR-16 is
fixed in the RTL since. DR-17 was a fault of the specification, whose sum of the
port's access time counted too few clk_reg stages. The sum is corrected and the
run's limit follows it, with the RTL unchanged, and the run passes.

======  ====================================================  ========  ==============================================  ======================================
ID      Failing case                                          Severity  Fix                                             Covered by
======  ====================================================  ========  ==============================================  ======================================
DR-16   A RESTORE requested during LMS steps loads twice:     medium    Fixed after the freeze (spec 11). The settle    bench run ``test=collide``: its
        the pass's own set reaches the outputs for 13                   state issues no load while a RESTORE waits,     RESTORE rows pass
        frames, then the restored set                                   so the RESTORE copies its set and takes the
                                                                        one load. A COMMAND write in the settle cycle
                                                                        holds the settle one cycle, so that a RESTORE
                                                                        taken in that cycle merges too
DR-17   At clk_dsp = 4 ns, FIR_SET writes took 17 to 18       medium    Fixed in the specification, RTL unchanged. The  bench run ``test=collide`` passes,
        clk_reg cycles and residual reads up to 18, over                sum in interface 6 counted one clk_reg cycle    with a longest access of 18 clk_reg
        the bench's limit of 16, which followed the sum in              in and two back. The RTL takes two in, a third  cycles against its limit of 19
        interface 6                                                     while the previous acknowledge still reads
                                                                        high, and three back. A monitor on the run saw
                                                                        up to 2.9 clk_reg periods in and 3.0 back,
                                                                        and within eight clk_div4 cycles from the
                                                                        request to the acknowledge. The corrected sum
                                                                        gives the bench's limit and shows that the
                                                                        wait after reg_rst_n covers the longest access
                                                                        up to clk_dsp = 3.3 ns
======  ====================================================  ========  ==============================================  ======================================

5. Review of the DR-14 change
=============================

The DR-14 change was reviewed once, against the requirements and the
specification alone. The review read no RTL beyond the change itself, and it
simulated, synthesized and ran nothing. The following table gives its seven
findings and the action taken on each.

===  ====================================================  ====================================================
No.  Finding                                               Action
===  ====================================================  ====================================================
1    The layout runs and the outline of spec 8.3 still     The layout was rebuilt from the changed RTL in run
     came from the frozen RTL, so sign-off on that         route-fifth. Spec 8.3 gives the outline of the
     database could not match the changed RTL              changed RTL (9,072 flops, 52.0% utilization)
2    The change landed without a bench, coverage or        A sign-off run of bench, coverage and mutants on
     mutant update                                         the changed RTL and the regenerated vectors, with
                                                           the bench unchanged, passes: 12 of 12 bench runs,
                                                           coverage 98.18% of lines and 95.14% of branches,
                                                           mutants 30 of 30 caught and control 20 of 20
3    The fix changes the adaptation method and needs its   This section
     own entry in this record
4    Spec 10 did not show that the drift is gone over      Spec 10 names the error term of every table and
     thousands of passes, nor which error term its         gives an ideal converter over 3,000 passes at STEP
     tables used                                           0x4040
5    The table of the old error term was a method          Moved to the run record "DR-14: adaptation runs
     comparison inside the specification                   on the model", which spec 10 names in one sentence
6    The skew regressor still takes the neighbouring       Spec 7.3 and 10 say that the skew pass compares
     samples, so the skew pass keeps a coupling to the     each path with its neighbours, and that the
     neighbours, and the signal's contribution is          signal's contribution is common only on average
     common to all paths only on average over a pass       over a pass
7    The RTL comment "Error sample and regressor sign"     Left as it is for now, because any RTL edit reruns
     names an error step that the block below no longer    synthesis and the layout. Listed for the next RTL
     has                                                   change
===  ====================================================  ====================================================

6. Review of the phase load in reset
====================================

The netlist of the frozen RTL leaves acq_data unknown, and a status read
unanswered, after the first release from power-up, because the phase
counter has no reset (run record "100-reset simulation on the netlist").
One fix loaded the phase counter at every captured adc_frame while the lock
flag was clear, in reset too. It passed the bench, coverage, mutants and
both netlist simulations. It was reviewed once, against the requirements,
the plan, the specification and the change alone; the review ran nothing.
The following table gives its four findings and the action taken on each.

===  ====================================================  ====================================================
No.  Finding                                               Action
===  ====================================================  ====================================================
1    An adc_frame held high, or frames under four cycles   Medium. The change was taken out, so the RTL is as
     apart, during a mid-traffic reset load the counter    frozen. A fix must keep both divided clocks running
     every cycle and stop both divided clocks; the         through reset
     gearbox misses its reset and acq_valid stays high
     with a frozen word until the lock
2    With clk_div4 stopped in reset, the request           Medium. Taken out with finding 1. A test of a write
     synchronizer gets one edge before the release, so a   whose acknowledge is in flight at the reset is
     write whose acknowledge was in flight at the reset    open
     is done again after it
3    With no adc_frame during reset at power-up, the       Medium. The four-state miss on the netlist stays
     counter stays unknown and the original miss remains   listed until a fix that needs no frame in reset
4    Spec 11 cited section 5.1 for the lock rule of 5.2,   Low. The specification is back at its frozen text,
     and "unknown until the first captured frame" was      which has neither sentence
     not exact for a frame at the first two edges
===  ====================================================  ====================================================

The third fix leaves the phase counter as frozen and changes the clk_div4 side
of the register port alone. One register (request_armed), cleared by the
divided-domain reset and set after it, keeps the port from taking a request at
the first clk_div4 edge after E(b). The unknown or stale output of the request
synchronizer at that edge is therefore never used, and a request counts only
if it was still high at E(b) (interface datasheet, section 6). The
following table gives the review's cases against the third fix and the run
that covers each (run record "Third fix of the power-up release").

===  ====================================================  ====================================================
No.  Case                                                  Third fix
===  ====================================================  ====================================================
1    adc_frame held high, or frames under four cycles      The counter is loaded only at the lock, so both
     apart, during a mid-traffic reset                     divided clocks run through the reset. Bench run
                                                           ``test=reset_frames`` fails when acq_phase stays
                                                           low for four clk_dsp cycles once the phase is
                                                           known, and passes
2    A write whose acknowledge is in flight at the reset   A write whose reg_ack rose before E(b) is not done
     is done again after it                                again, and one whose reg_ack rises after E(b) is in
                                                           place. ``test=reset_frames`` cuts 160 writes in
                                                           four adc_frame patterns and judges each by the
                                                           time its reg_ack rose, and passes
3    No adc_frame during the power-up reset                The port needs no frame in reset. ``make xprop``
                                                           and ``make xprop-netlist`` run with adc_frame
                                                           periodic, high, every three cycles and absent in
                                                           the power-up reset, and pass
4    Specification text                                    The interface datasheet, section 6, gives the rule
                                                           for an access cut by dsp_rst_n. The specification
                                                           keeps its frozen text
===  ====================================================  ====================================================

The third fix was reviewed once, against the requirements, the specification,
the datasheets and the RTL. The review ran nothing. The following table gives
its three findings and the action taken on each.

===  ====================================================  ========  ====================================================
No.  Finding                                               Severity  Action
===  ====================================================  ========  ====================================================
1    A write that the div4 side acknowledged just before   Medium    Forwarded accesses now alternate between two request
     a dsp_rst_n can reach reg_ack only after E(b). The              and acknowledge pairs, and only the pair of the
     div4 side then does it again after its reg_ack, and             current access answers it, so the repeat never
     the acknowledge of that repeat answers the host's               answers the next access (interface datasheet,
     next access, so a read returns the old word of the              section 3). Bench run ``test=collide`` cuts 128
     read data register. The case was clk_dsp 4 ns and a             writes to STEP and reads STEP back at once. It
     host that samples reg_ack at clk_reg edges                      failed in 6 cuts on the third fix, in 55 on the
                                                                     frozen RTL, and passes with the pairs. The review's
                                                                     one-bit tag returned beside the acknowledge was not
                                                                     taken. By reasoning, the div4 side would then stay
                                                                     in its acknowledge for the repeat while the next
                                                                     request is high, and the port would hang when the
                                                                     host's next request comes before the repeat is
                                                                     acknowledged
2    "It takes a request only if the request was high at   Low       Section 6 says that a request held over the reset is
     E(b)" is wrong for a request that rises after E(b),             taken at the second clk_div4 edge after E(b) only if
     and "exactly" in the RTL comment ignores the                    it was still high at E(b), and that one falling
     synchronizer's aperture at E(b)                                 within the aperture at E(b) may be taken or not. The
                                                                     RTL comment says the same
3    "One clk_div4 cycle more than the table below gives"  Low       Section 6 gives the capture edge, the second
     has no reference point                                          clk_div4 edge after E(b), from which the remaining
                                                                     stages of the access table apply
===  ====================================================  ========  ====================================================

The review did not examine the top-level wiring of rst_div and clk_div4 to the
port, the modules behind it, the cell models under an unknown clock, the
netlist of request_seen, clk_dsp periods above 5 ns, scan mode or the
constraints. None of them was examined for the change either. The four-state
and reset-phase simulations and the crossings check ran on the floorplan-stage
netlist, which contains the wiring, the cell models and the netlist of the
port, without a review of them (run record "Third fix of the power-up
release", section 4).

The port had two further weaknesses. A read cut by a dsp_rst_n shorter than
about two clk_reg cycles could be answered just after E(b) on its acknowledge
from before the reset while the div4 side did it again. And a request held
over the reset, captured at the second clk_div4 edge after E(b) from its
level at E(b), could meet the change of the held words when the host's next
request was taken within those two clk_div4 periods. Both are closed by the
acknowledge that the div4 side keeps through its reset (specification,
section 11): an acknowledged access is not done again, its read word stays
unchanged until its request falls, and the front end starts the next access
only once both acknowledges read low, so the held words do not change while
the div4 side can still take the old request. The bench run
``test=dsp_reset`` covers the first with 200 reads cut by pulses of 1 to 2 ns.
The second rests on that reasoning; a zero-delay simulation cannot show a
capture that meets a change.

The fix with the two pairs was reviewed a second time, again against the
requirements, the specification, the datasheets and the RTL alone, without
simulation. The following table gives its five findings and the action taken
on each.

===  ====================================================  ========  ====================================================
No.  Finding                                               Severity  Action
===  ====================================================  ========  ====================================================
1    A read that dsp_rst_n cuts after the div4 side        Medium    Closed. The div4 side keeps the acknowledge of an
     acknowledged it, whose reg_ack rises only after                 answered access through its reset, so the read is
     E(b), is repeated, and the repeat can change the                not done again and returns the word from before the
     read word 0.1 ns before the front end takes it (case            reset (interface datasheet, section 6). The bench
     at clk_dsp 1 ns and clk_reg 10 ns), so the read                 run ``test=dsp_reset`` checks 200 cut reads. The
     returns a word mixed from the value before and after            review's fix, a count of about ten clk_div4 edges
     the reset                                                       after E(b), was not made
2    "Such a write is repeated after its reg_ack" is not   Low       Section 6 says "after the reset, possibly after its
     exact: the repeat can come before it                            reg_ack"
3    The dsp_rst_n row is wrong when reg_rst_n lowers the  Low       The row names that exception
     request before E(b)
4    The synchronizer holds the request sampled during     Low       Section 6 says so, and that it reads unknown only
     the reset, not the one from before it                           in a four-state simulation until the lock
5    Specification section 11 lists no row for the change  Low       Row added
===  ====================================================  ========  ====================================================
