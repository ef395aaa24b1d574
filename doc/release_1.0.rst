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
that of run route-fourth, and its figures come from that run unless a row
names another.

Run route-fourth took the RTL before the DR-14 change of the specification,
section 11, to a GDS at the router's second pass (pass 1), because the router
did not finish in its session. Its whole sign-off run in both modes ended in
SIGNOFF FAIL. Two of its failed checks, gatesim and rtl, failed only on
pending rows under which nothing failed any more, and so did one item of
slack. Those rows have been removed since. Every other miss stands in the
pending list (section 4). Run route-fifth, the first layout of the current
RTL, stopped in the router's second pass and has no sign-off figures.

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
Cells at synthesis (cells)             at most 100,000         69,371                       yes   route-fourth
Static drop per rail (ir_drop_pct)     at most 3.0%            0.76% VDD, 0.90% VSS         yes   route-fourth
Clock periods and uncertainties        as the specification    as the specification         yes   route-fourth
(timing.clock)
Port budgets (timing.port)             as the specification    as the specification         yes   route-fourth
Longest bound (max_delay_ns)           at most 4.0 ns          4.0 ns in the constraints    yes   route-fourth
Top signal and supply layers           M7, M9                  not recorded                 -     -
(routing)
Throughput                             at least 8,000          8,000 per 1,000 clk_dsp      yes   route-fourth
(bench_samples_per_kcycle)                                     cycles
Latency of the oldest sample           exactly 16,000 ps       16,000 ps (newest 15,000)    yes   route-fourth
(bench_latency_ps)
Die area (die_area_um2)                34,800 to 35,600 um2    35,556 um2                   yes   route-fourth
=====================================  ======================  ===========================  ====  ====================

The clock, port and bound rows are held by sign-off's sdc check, which passed.
The top layers are held by its routing check, which stayed open in run
route-fourth, and the result of its layer items is not recorded. The flow
routes signals on M2 to M7 and puts only the grid on M8 and M9.

3.2 Targets of the specification
--------------------------------

The following table gives the targets that the specification adds, measured
by sign-off or by the project's own scripts on the final database. The clock
figures come from the project's clock report on sign-off's extraction, and are
given at SS with FF in parentheses.

=====================================  ==================  ====================================  ====  ==========================
Target                                 Limit               Measured                              Met   Run
=====================================  ==================  ====================================  ====  ==========================
Setup, both modes, SS and FF, 5% OCV   met                 met, worst +19.1 ps (func, SS)        yes   route-fourth, sign-off
Hold, both modes, SS and FF, 5% OCV    met                 -68.5 ps at SS, -77.6 ps at FF        no    route-fourth, sign-off
Insertion delay clk_dsp                at most 350 ps      484.4 ps (297.3 ps)                   no    route-fourth, clock report
Insertion delay clk_div2, clk_div4     at most 420 ps      442.0, 527.6 ps (267.2, 330.9 ps)     no    route-fourth, clock report
Skew within clk_dsp, clk_div2,         at most 80 ps       99.9, 75.5, 178.3 ps                  no    route-fourth, clock report
clk_div4, SRAM pins included                               (77.9, 64.8, 122.7 ps)
Skew clk_dsp to clk_div2 and           at most 80 ps       40.7, 130.8 ps (28.7, 102.9 ps)       no    route-fourth, clock report
clk_div4 at crossing flops
SLVT share of instances                at most 35%         0.27%                                 yes   route-fourth, own script
Outline aspect and utilization         1.8:1 to 2.2:1,     1.80:1, 51.9%                         yes   route-fourth
                                       52% at floorplan
Divider phase over 100 resets          identical           identical, simulation passed          yes   route-fourth
No control output unknown after reset  none                none, simulation passed               yes   route-fourth
Scan shift through every chain         every chain         9 chains, 9,104 flops, passed         yes   route-fourth
Crossing report                        every related pair  9 pairs at SS and FF, 11              yes   route-fourth
                                       with its slack and  exceptions of mode func with their
                                       reasons             reasons
=====================================  ==================  ====================================  ====  ==========================

3.3 Checks of the sign-off command
----------------------------------

The following table gives the checks whose bars are the sign-off command's
own, from the whole sign-off run of route-fourth.

=====================================  ====================================================  ====
Check                                  Result                                                Met
=====================================  ====================================================  ====
lock, design, size, structure,         passed                                                yes
placement, grid, equiv, parasitics,
corners, crossings, macros,
constrained, exceptions, sdc, power,
ir, goals
bench                                  16 of 16 items                                        yes
coverage                               98.18% of lines, 95.14% of branches                   yes
mutants                                30 of 30 and 20 of 20 caught                          yes
gatesim, rtl                           every item passed, and the check failed on pending    yes
                                       rows under which nothing failed (rows since removed)
slack                                  setup met, hold missed (section 4)                    no
clocks                                 3 clock pins over 60 ps at TT                         no
electrical                             7 pins at SS and 17 at FF over 0.32 ns of slew        no
routing, drc, lvs                      pass-1 wiring (section 4)                             no
faults                                 SRAM clock fault not shown (section 4)                no
=====================================  ====================================================  ====

4. Listed misses
================

The following table gives every row of the sign-off pending list with its
figure, all from run route-fourth.

=========================  ==============================================================================
Pending row                Figure and cause
=========================  ==============================================================================
tieq:routing               7,966 corner-spacing misses on M1 to M6 (M3 4,761, M4 2,408, M2 479, M5 301),
                           133 cut-spacing misses on V3 to V6 and 2 cut shorts, on the router's pass 1
                           (2,578 violations by its own count). Traced to the 140,256 router patches that
                           the ECO stage's extraction dropped, which the flow now avoids.
tieq:drc                   27,179 V1 enclosures by M2, 1,502 M3 and 168 M2 corner spacings, M4 bends and
                           spacing, and 16 shapes of the database missing from the GDS. The enclosures and
                           corner spacings have the same cause as tieq:routing. The 16 shapes are not
                           traced.
tieq:lvs                   64 shorts and 16 shapes missing from the GDS, in the pass-1 wiring.
tieq:slack:hold/\*         -68.5 ps at SS (253 endpoints), -73.4 ps at TT (450) and -77.6 ps at FF
                           (1,209), both modes, worst on scan paths between shadow-bank registers behind
                           different clock gates. The ECO stage placed no hold cells, because its
                           detailed route would have started on every violation of the pass-1 wiring.
tieq:clocks:slew/\*        3 of 9,106 clock pins over 60 ps at TT (81.5 ps worst), behind the shadow
                           bank's clock gates.
tieq:electrical            Slew over 0.32 ns on 7 pins at SS (0.3227 ns worst) and 17 at FF (0.3258 ns),
                           the scan enable pins of extractor registers.
tieq:faults:               The clock report already fails on the clean final database, so it cannot show
sram_clock_delay           the planted SRAM clock delay apart from those misses.
=========================  ==============================================================================

The clock targets of section 3.2 are missed as well, on the project's own
clock report.

5. Known limitations
====================

The release has the following known limitations:

- The layout and every figure of run route-fourth come from the RTL before the
  DR-14 change, which took the sample itself as the extractor's error in place
  of its second difference. The current RTL has been laid out only to the
  router's second pass (run route-fifth).
- No route has reached the router's end, the ECO stage's hold cells have not
  been placed, and ``make signoff`` has not run from a clean checkout.
- The SRAM macros are the kit's placeholders. Their Liberty files are typical
  only, so every timing figure that rests on them is an estimate, and the GDS
  holds them as empty cells.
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
