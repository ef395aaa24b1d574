.. ==========================================================================
.. release_1.0.rst  Release note of tieq 1.0
.. ==========================================================================

=======================
tieq 1.0 release note
=======================

1. Design
=========

tieq is the two-stage interleave equalizer of one 8 GS/s digitizer channel in
ASAP7, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Every clk_dsp
cycle it takes 8 samples of 10 bits from the converter back-end, corrects them
with a first-rank FIR per track-and-hold and an inner equalizer per sub-ADC
path, and every clk_div2 cycle it returns 16 corrected samples of 12 bits to
acquisition memory, exactly 16 ns after the oldest sample came in. A sign-sign
LMS engine adapts both stages from decimated residuals held in SRAM, and a
register port on the chip's control clock clk_reg reaches every coefficient
and memory. The block is one flat level with 22 SRAM macros. The
specification, the interface datasheet and the chip integration datasheet
describe it.

2. State
========

tieq is not signed off. The sign-off pending list is not empty, and no run
has given SIGNOFF PASS. The release is made from the best routed database,
that of run route-sixth, and its figures come from that run unless a row
names another. The release run itself, one ``make signoff`` from a clean
checkout at the release commit, has not been made, because the router has
not yet reached its end within a session; so no v1.0 tag is set yet, and
this note stands as the draft of release 1.0.

Run route-sixth took the current RTL, which includes the DR-14 change of the
specification, section 11, to a GDS at the router's third pass (pass 2),
because the router was stopped for time with pass 3 at 20%. Its whole
sign-off run in both modes ended in SIGNOFF FAIL. The one failed check,
electrical, failed only on the pending row tieq:electrical, under which
nothing failed any more. That row has been removed since. Routing, drc, lvs,
slack, clocks and faults stayed open on pending rows. The pending list holds
those misses and those of two of the project's own scripts, the clock report
and the read-back of the hand-off views (section 4).

3. Targets
==========

3.1 Limits of the sign-off configuration
----------------------------------------

The following table gives each limit and goal of the sign-off configuration
against its measured figure. The key of the limits file is given in
parentheses.

=====================================  ======================  ===========================  ====  ====================
Target                                 Limit                   Measured                     Met   Run
=====================================  ======================  ===========================  ====  ====================
Cells at synthesis (cells)             at most 100,000         66,227                       yes   route-sixth
Static drop per rail (ir_drop_pct)     at most 3.0%            0.72% VDD, 0.94% VSS         yes   route-sixth
Clock periods and uncertainties        as the specification    as the specification         yes   route-sixth
(timing.clock)
Port budgets (timing.port)             as the specification    as the specification         yes   route-sixth
Longest bound (max_delay_ns)           at most 4.0 ns          4.0 ns in the constraints    yes   route-sixth
Top signal and supply layers           M7, M9                  no net above M7, none        yes   route-sixth
(routing)                                                      above M9
Throughput                             at least 8,000          8,000 per 1,000 clk_dsp      yes   route-sixth
(bench_samples_per_kcycle)                                     cycles
Latency of the oldest sample           exactly 16,000 ps       16,000 ps (newest 15,000)    yes   route-sixth
(bench_latency_ps)
Die area (die_area_um2)                34,800 to 35,600 um2    34,861 um2                   yes   route-sixth
=====================================  ======================  ===========================  ====  ====================

The clock, port and bound rows are held by sign-off's sdc check, which passed.
The top layers are held by items of its routing check. That check stayed open
in run route-sixth on the router's open violations (section 4), but both layer
items passed. The flow routes signals on M2 to M7 and puts only the grid on M8
and M9.

3.2 Targets of the specification
--------------------------------

The following table gives the targets that the specification adds, measured
by sign-off or by the project's own scripts on the final database. The clock
figures come from the project's clock report on sign-off's extraction, and are
given at SS with FF in parentheses.

=====================================  ==================  ====================================  ====  ==========================
Target                                 Limit               Measured                              Met   Run
=====================================  ==================  ====================================  ====  ==========================
Setup, both modes, SS and FF, 5% OCV   met                 met, worst +84.3 ps (func, SS)        yes   route-sixth, sign-off
Hold, both modes, SS and FF, 5% OCV    met                 -50.0 ps at SS, -69.5 ps at FF        no    route-sixth, sign-off
Insertion delay clk_dsp                at most 350 ps      340.2 ps (236.3 ps)                   yes   route-sixth, clock report
Insertion delay clk_div2, clk_div4     at most 420 ps      333.5, 391.2 ps (220.0, 283.3 ps)     yes   route-sixth, clock report
Skew within clk_dsp, clk_div2,         at most 80 ps       75.4, 59.4, 149.4 ps                  no    route-sixth, clock report
clk_div4, SRAM pins included                               (64.5, 53.2, 121.2 ps)
Skew clk_dsp to clk_div2 and           at most 80 ps       26.0, 105.1 ps (21.0, 95.5 ps)        no    route-sixth, clock report
clk_div4 at crossing flops
SLVT share of instances                at most 35%         1.67% (1.90% without tap and fill)    yes   route-sixth, own script
Outline aspect and utilization         1.8:1 to 2.2:1,     1.80:1, 52.0%                         yes   route-sixth
                                       52% at floorplan
Divider phase over 100 resets          identical           identical on the RTL and on the       yes   route-sixth
                                                           final netlist, simulation passed
No control output unknown after reset  none                none on the RTL, simulation passed    yes   route-sixth
Scan shift through every chain         every chain         9 chains, 9,072 flops, passed         yes   route-sixth
Crossing report                        every related pair  9 pairs of mode func at SS and FF,    yes   route-sixth
                                       with its slack and  11 exceptions of func and 10 of
                                       reasons             shift with their reasons. The
                                                           divided clocks exist in mode func
                                                           only; the report's own shift-mode
                                                           table leaves out 6,513 registers
                                                           behind clock gates, which sign-off
                                                           times
=====================================  ==================  ====================================  ====  ==========================

3.3 Checks of the sign-off command
----------------------------------

The following table gives the checks whose bars are the sign-off command's
own, from the whole sign-off run of route-sixth.

=====================================  ====================================================  ====
Check                                  Result                                                Met
=====================================  ====================================================  ====
lock, design, size, structure,         passed                                                yes
placement, grid, equiv, parasitics,
corners, crossings, macros,
constrained, exceptions, sdc, power,
ir, goals
bench                                  16 of 16 items, 12 runs                               yes
coverage                               98.18% of lines, 95.49% of branches (98.2% and        yes
                                       95.1% by the testbench alone)
mutants                                30 of 30 and 20 of 20 caught                          yes
gatesim                                12 tests on the synthesized and on the final          yes
                                       netlist, each passing from the four starts seed1,
                                       seed2, seed3 and ones
rtl                                    passed, with 48 of 28,502 compare points resting on   yes
                                       64 random runs of 20,000 cycles, not on a proof
electrical                             every slew and capacitance item passed (worst slew    yes
                                       0.2884 ns at SS against 0.32 ns). The check failed
                                       only on the pending row tieq:electrical, under which
                                       nothing failed (row since removed)
slack                                  setup met, hold missed (section 4)                    no
clocks                                 488 of 9,074 clock pins over 60 ps at TT, port        no
                                       skew within its bars
routing, drc, lvs                      pass-2 wiring (section 4)                             no
faults                                 7 of 8 planted faults caught, SRAM clock fault not    no
                                       shown (section 4)
frozen, antenna, rebuilt, levels,      not applicable (no frozen design, no antenna rules    -
record                                 in the kit, no rebuilt view, one level, figures
                                       recorded without comparison)
=====================================  ====================================================  ====

4. Listed misses
================

The following table gives every row of the sign-off pending list with its
figure and cause, all from run route-sixth.

=========================  ==============================================================================
Pending row                Figure and cause
=========================  ==============================================================================
tieq:routing               1,032 router violations by sign-off's count (M2 end-of-line keep-out 393, M2
                           end-of-line 76, M4 keep-out 78, cut spacing tables on V3 to V5 84), on the
                           router's pass 2 (1,326 violations by its own count, after 20,512 and 2,235).
                           The router was stopped for time with pass 3 at 20%, and has not been run to
                           its end.
tieq:drc                   49 markers in 8 rules (M4 spacing 18, M4 bends 14, V4 spacing 11, M3 width 2,
                           V5 spacing 2, V3 spacing 2), all at the router's open violations. The V1
                           enclosure and corner-spacing classes of route-fourth are gone, because the
                           final database now keeps the router's 129,513 patches.
tieq:lvs                   47 shorts in the pass-2 wiring, at the router's open violations.
tieq:slack:hold/\*         -50.0 ps at SS (88 endpoints), -59.3 ps at TT (239) and -69.5 ps at FF (463),
                           both modes. The worst endpoints are the scan inputs of residual_store ce, we
                           and read_pending behind clkbuf_leaf_16_clk_div4_regs, whose input net adds 70
                           ps of wire. 371 of the 463 at FF are scan hops inside the shadow bank between
                           registers behind different clock gates. The ECO stage placed no hold cells,
                           because its detailed route would have started on every violation of the
                           pass-2 wiring.
tieq:clocks:slew/\*        488 of 9,074 clock pins over 60 ps at TT (179.4 ps worst), on the shadow
                           bank's gated leaves, which serve registers spread over up to 56 x 33 um. The
                           leaf split of route-fourth was dropped with the SLVT trees.
tieq:faults:               The clock report already fails on the clean final database (clk_div4 skew), so
sram_clock_delay           it cannot show the planted SRAM clock delay apart from that miss.
clock_report               On the project's clock report, clk_div4 skew of 149.4 ps at SS and 121.2 ps at
                           FF, and clk_dsp to clk_div4 skew at the crossing flops of 105.1 and 95.5 ps,
                           against 80 ps. The late end is the ungated clk_div4_regs subtree
                           (clkbuf_leaf_16, 70 ps of wire at its input), the early end the first-rank
                           tap-set SRAMs on clkbuf_sram_8, 41 ps ahead of the other SRAMs.
views                      The read-back of the hand-off views finds the Liberty models' clock to output
                           of acq_data[191] (444.6 ps against the block's 460.5 ps at SS) and acq_valid
                           (459.7 against 496.5 ps at SS, 273.4 against 300.3 ps at FF) low by more than
                           the 5 ps tolerance. The output buffers of those ports sit 35 and 99 um from
                           their pins, and the timing model leaves that port wire out. The other 38 of
                           42 figures agree.
=========================  ==============================================================================

5. Known limitations
====================

The release has the following known limitations:

- No route has reached the router's end. The layout of run route-sixth takes
  the router's pass 2 with 1,326 violations open by its own count, and whether
  the router ends at zero is not measured.
- The ECO stage's hold cells have not been placed, and ``make signoff`` has
  not run from a clean checkout.
- The SRAM macros are the kit's placeholders. Their Liberty files are typical
  only, so every timing figure that rests on them is an estimate, and the GDS
  holds them as empty cells.
- The read-back of the hand-off views fails on the Liberty timing. In both
  Liberty views the clock-to-output arcs of acq_valid and acq_data[191] are
  faster than the block, by up to 36.8 ps and 15.9 ps at SS, because the
  timing model leaves out the wire from their output buffers to the pins
  (chip integration datasheet, section 10).
- The 100-reset simulation on the netlist does not judge the release after
  power-up, which showed 20 errors in run route-sixth, because the phase
  counter and the register port's request synchronizer stay unknown in a
  four-state netlist simulation until the first lock. The four-state check of
  control outputs ran on the RTL only.
- Capture cycles in test (test_mode high, scan_en low) are not a mode of the
  constraints and have not been timed.
- The wait of 16 clk_reg cycles after reg_rst_n covers the longest register
  access only for clk_dsp periods up to 3.3 ns at a 10 ns clk_reg (2.5 ns with
  a late synchronizer). The testbench's reset cases at clk_dsp = 4 ns therefore
  do not prove the wait (interface datasheet, section 6).
- Adaptation figures come from the reference model, not from the layout. On
  the four-tone calibration input of the specification, section 10, the images
  of a 1.30 GHz tone fall from -34.1 to -41.6 dBc after 300 passes (6.2 ms) and
  to -44.6 dBc after 3,000 passes at STEP 0x4040, in the model study's run
  ``--only convergence --long 3000``. The images of a 3.26 GHz tone
  stay near -30 dBc, since one skew word per path serves the four tones.
- Adaptation needs a calibration input that is not locked to the sample clock.
  On an ideal converter the four-tone input moves the images of the 1.30 GHz
  tone from -75.1 dBc to about -55 dBc at STEP 0x4040 (specification, section
  10). With only the two lower tones the gain words drift, and the images go
  back from -43.1 dBc at 1,000 passes to -41.6 dBc at 3,000. That row of the
  run record "DR-14: adaptation runs on the model" came from a script outside
  the repository, and its cause was not studied.
