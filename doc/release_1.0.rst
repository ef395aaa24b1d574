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

2. Release run
==============

Release 1.0 hands GDS, LEF, Liberty, netlist, SPEF and SDC to chip
integration, with the crossing report, the chip integration datasheet and this
note, all from one ``make signoff`` on a clean checkout of the release commit.
That target builds the design to GDS (``make gds``), runs the whole sign-off
into build/signoff/tieq/, and then runs the project's own checks and writes
the hand-off views on sign-off's extraction (``make xprop xprop-netlist
reset-phase reset-phase-netlist own-layout-checks views views-check`` with
SPEF=build/signoff/tieq/parasitics/CORNER.spef). Every figure of sections 4
and 5 comes from that one run, and its Run and Commit columns name it. The
release run is named in the following table.

============================  ============================================================
Item                          Release 1.0
============================  ============================================================
Release run                   not yet made
Commit of the clean checkout  not yet made
Tag                           v1.0, not yet set
Sign-off verdict              not yet made (last line of the sign-off run, verdict of
                              build/signoff/tieq/report.json)
Own checks and views          not yet made (exit status of make signoff)
Released database             not yet made (build/flow/final.odb and final.gds of the
                              release run)
============================  ============================================================

The tag v1.0 is set on the commit of the release run once its figures stand
in this note. tieq is signed off only if that run's sign-off reads SIGNOFF
PASS and every own check of ``make signoff`` passes.

If the closure ends with misses, release 1.0 goes out from the best routed
database and is not signed off. The table above then names the run and
commit of that database, section 3 says that tieq is not signed off and why,
and section 5 lists every miss with its figure and cause, as the sign-off
pending list holds it. A miss stays listed there when it is a fault of the
sign-off command or a target that three different, well-founded attempts
have missed. The README says the same.

3. State of this draft
======================

No release run has been made, so no v1.0 tag is set and this note stands
as the draft of release 1.0. The latest database, of run
route-fourteenth-close4 (README), reads SIGNOFF PASS; it was not made by
one ``make signoff`` from a clean checkout, which the release run of
section 2 needs. Its RTL includes the register port's kept acknowledge: an
access that the div4 side acknowledged before a dsp_rst_n is not done
again, so a read cut by dsp_rst_n returns one whole word (interface
datasheet, section 6).

The tables of sections 4 and 5 still carry the figures of run route-sixth,
and every row that carries one reads "route-sixth (draft)" in its Run
column; they are out of date. Two later runs reached a whole sign-off on a
finished route: route-eighth (commit 98c5119) and route-tenth (clean clone
of commit 16edd53, ECO stage at commit 98378f3). Route-tenth's sign-off
ended in SIGNOFF FAIL with 21 checks passed; its figures, misses and causes
stand in the README's targets table and in the sign-off pending list, and
replace route-sixth's here when the release run is made. The misses at
route-tenth are hold after the ECO (115 endpoints at FF, worst -37.3 ps),
the clk_div4 skew and crossing of the own clock report (140.9 and 129.8 ps
at SS against 80 ps, which also keeps the planted SRAM clock fault from
showing), one clock-gate enable over its slew limit and one routing-rule
miss.
Run route-tenth-eco2 (commit 34628d5, the ECO stage keeping the clock's
wires) on the same routed database leaves hold at one endpoint at FF (-0.7
ps), five routing-rule misses, three pins over the slew limit and the same
clock report misses (clk_div4 skew 118.7 ps at SS).
Run route-eleventh (``make signoff`` in a clean clone of commit 529b477)
went through in one piece: SIGNOFF FAIL with 24 checks passed, no routing
rule or electrical miss, and the misses are the clock report (clk_div4
insertion 424.5 ps, skew 89.9 ps and crossing 102.0 ps at SS), 19 clock
pins over the 60 ps slew limit at TT, setup -12.2 ps at SS and hold -0.17
ps at FF, each on one endpoint (runs/route_eleventh.rst).

4. Targets
==========

Each row names the report that gives its figure. A sign-off entry names the
check and its items in build/signoff/tieq/report.json, and an own check names
its make target and the report file that it writes.

4.1 Limits of the sign-off configuration
----------------------------------------

The following table gives each limit and goal of the sign-off configuration
against its measured figure. The key of the limits file is given in
parentheses.

=====================================  ================  ======================  ===  ================================  ===========  ========
Target                                 Limit             Measured                Met  Report                            Run          Commit
=====================================  ================  ======================  ===  ================================  ===========  ========
Cells (cells)                          1.5 times the     61,596 without buffers  yes  sign-off size, item cells,        route-sixth  8cb2814
                                       planned 100,000   and ties, 66,227 in          figure synth_cells                (draft)
                                                         all
Static drop per rail (ir_drop_pct)     at most 3.0%      0.72% VDD, 0.94% VSS    yes  sign-off ir, items drop/VDD,      route-sixth  8cb2814
                                                                                      drop/VSS                          (draft)
Clocks (timing.clock)                  as the            as the specification    yes  sign-off sdc, items period/MODE,  route-sixth  8cb2814
                                       specification                                  uncertainty/MODE                  (draft)
Port budgets (timing.port)             as the            as the specification    yes  sign-off sdc, items               route-sixth  8cb2814
                                       specification                                  input_delay/MODE,                 (draft)
                                                                                      output_delay/MODE, driver/MODE,
                                                                                      load/MODE
Longest bound (max_delay_ns)           at most 4.0 ns    4.0 ns in the           yes  sign-off sdc                      route-sixth  8cb2814
                                                         constraints                                                    (draft)
Top layers (routing)                   M7 signal, M9     no net above M7, none   yes  sign-off routing, items           route-sixth  8cb2814
                                       supply            above M9                     top_layer, top_supply_layer       (draft)
Throughput (bench_samples_per_kcycle)  at least 8,000    8,000 per 1,000         yes  sign-off goals, bench run         route-sixth  8cb2814
                                                         clk_dsp cycles               test=workload                     (draft)
Latency (bench_latency_ps)             exactly 16,000    16,000 ps, newest       yes  sign-off goals, items             route-sixth  8cb2814
                                       ps                15,000 ps                    bench_latency_ps/min, /max        (draft)
Die area (die_area_um2)                34,800 to 35,600  34,861 um2              yes  sign-off goals, items             route-sixth  8cb2814
                                       um2                                            die_area_um2/min, /max            (draft)
=====================================  ================  ======================  ===  ================================  ===========  ========

The clock, port and bound rows are held by sign-off's sdc check. The routing
check stayed open on the router's open violations (section 5), but both of
its layer items passed. The flow routes signals on M2 to M7 and puts only the
grid on M8 and M9.

4.2 Targets of the specification
--------------------------------

The following table gives the targets that the specification adds, measured
by sign-off or by the project's own scripts on the final database. The clock
report runs on sign-off's extraction, and its figures are given at SS with FF
in parentheses.

==================================  ================  ==============================  ===  ==================================  ===========  ============
Target                              Limit             Measured                        Met  Report                              Run          Commit
==================================  ================  ==============================  ===  ==================================  ===========  ============
Setup, both modes, SS and FF        met with 5% OCV   met, worst +84.3 ps (func, SS)  yes  sign-off slack, items               route-sixth  8cb2814
                                                                                           setup/MODE/CORNER,                  (draft)
                                                                                           timing/MODE/CORNER/setup.rpt
Hold, both modes, SS and FF         met with 5% OCV   -50.0 ps at SS, -69.5 ps at FF  no   sign-off slack, items               route-sixth  8cb2814
                                                                                           hold/MODE/CORNER,                   (draft)
                                                                                           timing/MODE/CORNER/hold.rpt
Insertion delay clk_dsp             at most 350 ps    340.2 ps (236.3 ps)             yes  make clock-report, clock_SS.txt     route-sixth  not recorded
                                                                                           and clock_FF.txt in                 (draft)
                                                                                           build/scripts/clock_report/
Insertion delay clk_div2, clk_div4  at most 420 ps    333.5, 391.2 ps (220.0, 283.3   yes  make clock-report, as above         route-sixth  not recorded
                                                      ps)                                                                      (draft)
Skew in each domain, SRAM pins      at most 80 ps     clk_dsp 75.4, clk_div2 59.4,    no   make clock-report, as above         route-sixth  not recorded
                                                      clk_div4 149.4 ps (64.5, 53.2,                                           (draft)
                                                      121.2 ps)
Skew at clk_dsp crossing flops      at most 80 ps     clk_div2 26.0, clk_div4 105.1   no   make clock-report, as above         route-sixth  not recorded
                                                      ps (21.0, 95.5 ps)                                                       (draft)
SLVT share of instances             at most 35%       1.67%, 1.90% without tap and    yes  make slvt, printed table            route-sixth  not recorded
                                                      fill                                                                     (draft)
Outline aspect and utilization      1.8:1 to 2.2:1,   1.80:1, 52.0%                   yes  make floorplan,                     route-sixth  d6470cd
                                    52% at floorplan                                       build/flow/plan/plan.json           (draft)
Divider phase over 100 resets       identical         identical on the RTL, power-up  no   make reset-phase, make              route-sixth  not recorded
                                                      release included; on the final       reset-phase-netlist, sim.log in     (draft)
                                                      netlist the 100 resets pass          build/own/reset_phase_tb/ and
                                                      and the power-up release shows       reset_phase_tb_netlist/
                                                      20 errors
Control outputs known after reset   none              all known on the RTL; on the    no   make xprop, make xprop-netlist,     route-sixth  not recorded
                                                      final netlist acq_data is            sim.log in build/own/xprop_tb/ and  (draft)
                                                      unknown with acq_valid high,         xprop_tb_netlist/
                                                      and reg_ack never comes
Scan shift through every chain      every chain       9 chains, 9,072 flops, passed   yes  make scan-shift, report.txt in      route-sixth  not recorded
                                                                                           build/scripts/scan_shift/           (draft)
Crossing report                     every related     9 pairs of mode func at SS and  yes  make crossing-report,               route-sixth  not recorded
                                    pair, slack and   FF, 11 exceptions of func and        runs/crossing_report.txt            (draft)
                                    reasons           10 of shift with their
                                                      reasons; the shift table
                                                      leaves out 6,513 registers
                                                      behind clock gates, which
                                                      sign-off times
Hand-off views read back            every view        38 of 42 Liberty figures        no   make views-check,                   route-sixth  not recorded
                                    agrees            within 5 ps at each corner;          build/views/readback.txt            (draft)
                                                      acq_valid and acq_data[191]
                                                      too fast
==================================  ================  ==============================  ===  ==================================  ===========  ============

The divider phase and four-state rows fail on the netlist only, in the
release after power-up (section 6). The crossing report's gap in mode shift
is set out in the run record "Crossing report in both modes", section 3.

4.3 Checks of the sign-off command
----------------------------------

The following table gives the checks whose bars are the sign-off command's
own. Each row names checks of build/signoff/tieq/report.json, and each
check's folder there holds its logs.

==================================  ====================================================  ===  ===========  =======
Check                               Result                                                Met  Run          Commit
==================================  ====================================================  ===  ===========  =======
lock, design, size, structure       passed                                                yes  route-sixth  8cb2814
                                                                                               (draft)
placement, grid, equiv, parasitics  passed                                                yes  route-sixth  8cb2814
                                                                                               (draft)
corners, crossings, macros          passed                                                yes  route-sixth  8cb2814
                                                                                               (draft)
constrained, exceptions, sdc        passed                                                yes  route-sixth  8cb2814
                                                                                               (draft)
power, ir, goals                    passed                                                yes  route-sixth  8cb2814
                                                                                               (draft)
bench                               16 of 16 items, 12 runs                               yes  route-sixth  8cb2814
                                                                                               (draft)
coverage                            98.18% of lines, 95.49% of branches (98.2% and 95.1%  yes  route-sixth  8cb2814
                                    by the testbench alone)                                    (draft)
mutants                             30 of 30 and 20 of 20 caught                          yes  route-sixth  8cb2814
                                                                                               (draft)
gatesim                             12 tests on the synthesized and on the final          yes  route-sixth  8cb2814
                                    netlist, each passing from the four starts seed1,          (draft)
                                    seed2, seed3 and ones
rtl                                 passed, with 48 of 28,502 compare points resting on   yes  route-sixth  8cb2814
                                    64 random runs of 20,000 cycles, not on a proof            (draft)
electrical                          every slew and capacitance item passed (worst slew    yes  route-sixth  8cb2814
                                    0.2884 ns at SS against 0.32 ns); the check failed         (draft)
                                    only on the pending row tieq:electrical, under which
                                    nothing failed (row since removed)
slack                               setup met, hold missed (section 5)                    no   route-sixth  8cb2814
                                                                                               (draft)
clocks                              488 of 9,074 clock pins over 60 ps at TT, port skew   no   route-sixth  8cb2814
                                    within its bars                                            (draft)
routing, drc, lvs                   pass-2 wiring (section 5)                             no   route-sixth  8cb2814
                                                                                               (draft)
faults                              7 of 8 planted faults caught, SRAM clock fault not    no   route-sixth  8cb2814
                                    shown (section 5)                                          (draft)
frozen, antenna, rebuilt            not applicable (no frozen design, no antenna rules    -    route-sixth  8cb2814
                                    in the kit, no rebuilt view)                               (draft)
levels, record                      not applicable (one level, figures recorded without   -    route-sixth  8cb2814
                                    comparison)                                                (draft)
==================================  ====================================================  ===  ===========  =======

5. Listed misses
================

The following table gives every row of the sign-off pending list with its
figure and cause, and two misses of the project's own scripts that are not
yet rows of that list.

===============================  ==================================================================  ===========
Pending row                      Figure and cause                                                    Run
===============================  ==================================================================  ===========
tieq:routing                     1,032 router violations by sign-off's count (M2 end-of-line         route-sixth
                                 keep-out 393, M2 end-of-line 76, M4 keep-out 78, cut spacing        (draft)
                                 tables on V3 to V5 84), on the router's pass 2 (1,326 violations
                                 by its own count, after 20,512 and 2,235). The router was stopped
                                 for time with pass 3 at 20%, and has not been run to its end.
tieq:drc                         49 markers in 8 rules (M4 spacing 18, M4 bends 14, V4 spacing 11,   route-sixth
                                 M3 width 2, V5 spacing 2, V3 spacing 2), all at the router's open   (draft)
                                 violations. The V1 enclosure and corner-spacing classes of
                                 route-fourth are gone, because the final database now keeps the
                                 router's 129,513 patches.
tieq:lvs                         47 shorts in the pass-2 wiring, at the router's open violations.    route-sixth
                                                                                                     (draft)
tieq:slack:hold/\*               -50.0 ps at SS (88 endpoints), -59.3 ps at TT (239) and -69.5 ps    route-sixth
                                 at FF (463), both modes. The worst endpoints are the scan inputs    (draft)
                                 of residual_store ce, we and read_pending behind
                                 clkbuf_leaf_16_clk_div4_regs, whose input net adds 70 ps of wire.
                                 371 of the 463 at FF are scan hops inside the shadow bank between
                                 registers behind different clock gates. The ECO stage placed no
                                 hold cells, because its detailed route would have started on every
                                 violation of the pass-2 wiring.
tieq:clocks:slew/\*              488 of 9,074 clock pins over 60 ps at TT (179.4 ps worst), on the   route-sixth
                                 shadow bank's gated leaves, which serve registers spread over up    (draft)
                                 to 56 x 33 um. The leaf split of route-fourth was dropped with the
                                 SLVT trees.
tieq:faults:sram_clock_delay     The clock report already fails on the clean final database          route-sixth
                                 (clk_div4 skew), so it cannot show the planted SRAM clock delay     (draft)
                                 apart from that miss.
clock_report                     On the project's clock report, clk_div4 skew of 149.4 ps at SS and  route-sixth
                                 121.2 ps at FF, and clk_dsp to clk_div4 skew at the crossing flops  (draft)
                                 of 105.1 and 95.5 ps, against 80 ps. The late end is the ungated
                                 clk_div4_regs subtree (clkbuf_leaf_16, 70 ps of wire at its
                                 input), the early end the first-rank tap-set SRAMs on
                                 clkbuf_sram_8, 41 ps ahead of the other SRAMs.
views                            The read-back of the hand-off views finds the Liberty models'       route-sixth
                                 clock to output of acq_data[191] (444.6 ps against the block's      (draft)
                                 460.5 ps at SS) and acq_valid (459.7 against 496.5 ps at SS, 273.4
                                 against 300.3 ps at FF) low by more than the 5 ps tolerance. The
                                 output buffers of those ports sit 35 and 99 um from their pins,
                                 and the timing model leaves that port wire out. The other 38 of 42
                                 figures agree.
not listed: xprop-netlist        make xprop-netlist on the final netlist: acq_data unknown with      route-sixth
                                 acq_valid high from 90.5 ns, and no reg_ack before the watchdog     (draft)
                                 (section 6).
not listed: reset-phase-netlist  The 100 resets pass on the final netlist. The release after         route-sixth
                                 power-up, which the target now judges, showed 20 errors (section    (draft)
                                 6).
===============================  ==================================================================  ===========

6. Known limitations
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
- On the netlist, the release after power-up fails both the reset-phase and
  the four-state testbench, because the phase counter and the register
  port's request synchronizer have no reset and stay unknown in a four-state
  netlist simulation until the first lock. Two RTL fixes were tried and taken
  out again (design review record, section 6), so the RTL is the frozen one
  and the fix is open. On the RTL both testbenches pass.
- Capture cycles in test (test_mode high, scan_en low) are not a mode of the
  constraints and have not been timed.
- The crossing report's sessions leave 6,513 gated registers unclocked in
  mode shift, so its shift table omits their paths. Sign-off times them
  (run record "Crossing report in both modes", section 3).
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
