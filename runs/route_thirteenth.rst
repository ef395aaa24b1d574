.. ==========================================================================
.. route_thirteenth.rst  Route-twelfth's misses on its extraction, the closing pass's clock leaves, run route-thirteenth
.. ==========================================================================

=====================================================================
Route-twelfth's misses at their cause, and run route-thirteenth
=====================================================================

1. What route-twelfth's sign-off extraction shows
=================================================

Route-twelfth's final database (build/flow/final.odb) was read with
sign-off's own SPEF of each corner in OpenSTA sessions of
scripts/corner_session.tcl, derates off, every register and SRAM clock pin
under the one clock that reaches it (late rising arrival, slew).

clk_div4's spread. The latest sinks are the shadow bank's g_path[16]
registers behind two group buffers: clkbuf_grp_69 (ten registers, 396.6 to
409.8 ps, 67.1 ps of slew at SS at its far register) and clkbuf_grp_67
(eleven, 400.9 to 409.5 ps). The earliest are 19 leaves with a sink under
335 ps: nine SRAM feeds (clkbuf_sram_*, 320.7 to 333.4 ps) and ten register
leaves of the residual store, LMS engine and tap-set store
(clkbuf_leaf_*_clk_div4_regs, 328.2 to 335.1 ps). The global route had put
these later (its wide-rule SRAM feeds above all), so its window did not pad
them.

The crossing. 13 flop pairs of clk_dsp and clk_div4 are over 72 ps. In
the clk_dsp to clk_div4 direction the only clk_dsp register is
u_clocks.rst_div (321.2 ps, the divided reset, to every g_path[16]
register: 88.6 ps). In the other direction nine u_inner coefficient
registers (clk_dsp, 322.2 to 336.1 ps) capture from g_path[16] and
g_path[31] registers (up to 85.7 ps). A first reading that took every
startpoint of a crossing path's fan-in also counted clk_div4 registers of
the LMS engine; the clock report, and this count, keep only the pins that
the path's own clock reaches.

Clock slew. The 16 pins over 60 ps at TT are the far registers of five
group buffers (clkbuf_grp_136, 133, 152, 159, 228). Their slew at SS is
1.03 to 1.31 times their slew at TT (median 1.15 over pins above 40 ps at
TT). The 22 SRAM clock pins read 73 to 85 ps at TT; sign-off's clock slew
check counts the 9,083 register clock pins and not these, and the own
clock report gives no slew figure (listed weakness, section 5).

Electrical. scan_enable_3_0 hangs on the scan_en port's net. Round 1 of
the closing pass upsized it three times (BUFx8 to BUFx16f) for
scan_enable_2_1/A (353.5 ps), each step under 300 ps at its own input in
the session; the cell's move then routed the port's net again and
sign-off read 358.8 ps at its input.

2. Changes for run route-thirteenth
===================================

All in the ECO's closing pass (flow/eco_close.tcl), commits b46d27a and
4edd723; every stage before the ECO is unchanged.

- Clock leaves on the extraction (flow/eco_clock.tcl, new), in the SS
  session with derates off, as the clock report reads the tree:

  - the window: a clk_div4 or clk_div2 leaf buffer (register leaves and
    SRAM feeds alike) whose first sink is more than 72 ps (and 1 ps) before
    its clock's latest sink gets a delay cell (BUFx4f) ahead of its input,
    where its own latest sink stays 16 ps under that latest sink; two
    rounds, measured again after each;
  - the crossing: a clk_dsp register at either end of a path to or from a
    divided clock's register or SRAM whose clock comes more than 72 ps
    later gets a delay cell at its own clock pin, where clk_dsp's latest
    sink stays 16 ps above it. Every arrival is taken before the path
    search (the first test aborted on a freed path end);
  - the split: a group buffer whose register clock pins are over 62 ps of
    slew at SS, or that clocks a sink within 8 ps of clk_div4's latest,
    takes a twin on the same input net, the loads halved along the longer
    side of their extent and each buffer at the centre of its half. 62 ps
    at SS is about 55 ps at TT on route-twelfth's ratio.

  The window and the crossing are measured before any split, since a new
  net has no parasitics until it is routed. The new cells and the split
  buffers are legalized with every other cell locked, and the nets that
  they cut are routed again with theirs.
- Slew (flow/eco_slew.tcl): a cell on a port's net is not upsized, an
  upsize that takes the cell's own input over the goal is taken back, and
  pins still over 300 ps after the upsizing passes get a repeater (BUFx8)
  halfway between the driver and the centre of its farther half of loads.
- Two rounds (flow/flow.mk): round 1 on the ECO's database (results stem
  5_5_close), round 2 on round 1's (5_6_close), each with its own
  extraction, so that round 2 measures what round 1's route moved.

3. The pass on route-twelfth's ECO database
===========================================

The two rounds were run on route-twelfth's results/5_4_eco.odb in a build
folder of their own (4 threads, beside run route-thirteenth's first
stages; round 1 reused route-twelfth's extraction of that database, which
is the same input).

Round 1. Extraction: setup +5.8 ps at SS, hold +17.1 ps at SS. The window
put 22 delay cells ahead of 21 leaves (nine register leaves at 328.2 to
335.1 ps, eleven SRAM feeds, one twice); the crossing put delay cells at
u_clocks.rst_div and three u_inner coefficient registers (322.4 to 323.5
ps), and left six coefficient registers at 327.9 to 336.4 ps without room
under clk_dsp's latest sink (343.3 ps); 13 group buffers were split
(eleven for slew, clkbuf_grp_67 and _69 for the late band). Setup after the
clock leaves -8.1 ps; five drivers upsized for slew, scan_enable_3_0 left on
the port's net and a repeater put in for four of its eight loads; the
setup passes brought setup to +26.2 ps in the session. FF: hold -14.9 ps
(the SRAM feeds now later), 164 hold cells in four rounds. 224 cells
placed, the wires of 182 nets removed; the router ended at 0 violations
(1,611, 42, 22, 0).

Round 2. Extraction: setup +15.6 ps, hold +17.8 ps at SS; clk_div4 336.4
to 400.2 ps (route-twelfth 320.7 to 409.9); no leaf for the window and no
crossing pair over 72 ps; three late-band buffers split; no pin over 300 ps;
setup +25.1 ps after 7 upsizings. FF: hold -3.5 ps, 16 hold cells. 23 cells
placed, 24 nets routed again, the router at 0 violations (351, 8, 2, 0).

An own extraction of the result (rcx_patterns.rules, one corner) read at
SS with derates off: spread clk_dsp 37.2, clk_div2 32.0, clk_div4 66.9
(336.2 to 403.1 ps), clk_reg 12.4 ps; at TT the slowest register clock pin
55.5 ps (u_adapt.u_shadow/g_path[2].gain[3], clkbuf_grp_190). The
crossing was not counted on this database.

4. Run route-thirteenth
=======================

``make signoff FLOW_THREADS=12 JOBS=11`` in a clean clone of commit
b46d27a, 12:55 to 16:53 (3 h 58 min), with CI at low priority beside it
for 26 minutes. The pass's first test (section 3) aborted in the crossing
step while the run was in its global placement; the fix (commit 4edd723,
flow/eco_clock.tcl only) was pulled into the clone during the ECO stage,
before the closing pass started, and no earlier stage reads that file. So
every stage ran as commit 4edd723 gives it. Stages (from the logs' dates):
synthesis to the hold stage 27 min, global route 20 min, detailed route 21.6
min (0 violations after 5 passes, 15,664 / 1,445 / 720 / 3 / 0, peak 14.5
GB, as route-twelfth), ECO 35 min, closing pass round 1 27 min and round 2
25 min, final database, GDS and picture 9 min, sign-off, own checks and
views 73 min.

The closing pass read and changed the same as in its test (section 3):
round 1 22 window cells, 4 crossing cells, 13 buffers split, 5 upsizings
and one repeater for slew, 164 hold cells, router 1,611 / 42 / 22 / 0;
round 2 clk_div4 336.4 to 400.2 ps on its extraction, 3 buffers split, 16
hold cells, router 351 / 8 / 2 / 0.

Sign-off (runs/signoff_route_thirteenth_excerpt.txt): SIGNOFF FAIL, 25
passed; failed routing, slack, clocks, electrical; open faults. Of these:

- slack, clocks and electrical fail only on their pending rows, under which
  nothing fails now: setup +24.5 ps at SS, hold +17.8 / +12.3 / +4.7 ps at
  SS / TT / FF (route-twelfth: -0.93 ps at FF); clock slew 55.5 ps at TT,
  0 of 9,083 pins over 60 (route-twelfth: 16, 82.4 ps); no pin over its
  slew or capacitance limit (worst 299.7 ps at SS). The three rows are
  removed.
- routing: one rule, Metal_Spacing on M5 between the SRAM feed
  clkbuf_sram_9_net (wide rule, kept by the pass) and closepad1_21's net
  (the second delay cell that the window put ahead of clkbuf_sram_9,
  routed by the pass). The router keeps a rule's spacing only around the
  nets that it routes, which is why the ECO routes the SRAM feeds again
  (eco.tcl); the closing pass did not.
- faults:sram_clock_delay: the fault's command ran the clock report on
  placement parasitics (no SPEF), where u_clocks.rst_div's clock reads
  358.6 ps against clk_dsp's 350 ps limit (the cause within the estimate
  was not read); on sign-off's extraction the same report passes, with
  rst_div's clock at 341.5 ps (its delay cell adds 22.4 ps at SS).
- record passes: every main figure within 2% of runs/signoff.csv
  (route-twelfth's), so the file is kept.

Own checks: four-state and 100-reset on the RTL and the final netlist
pass, scan shift passes, SLVT share passes, crossing report complete,
views read-back passes, and the clock report passes for the first time
(runs/clock_report_thirteenth_excerpt.txt):

==================================  =====================  =====================  =======
Figure                              SS (ps)                FF (ps)                Limit
==================================  =====================  =====================  =======
insertion clk_dsp / div2 / div4     342.9 / 353.2 / 403.1  232.9 / 219.6 / 266.7  350/420
skew clk_div4                       66.9                   52.0                   80
skew clk_dsp / clk_div2 / clk_reg   37.2 / 32.0 / 12.4     35.7 / 23.7 / 8.5      80
crossing clk_dsp / clk_div4         69.5                   45.2                   80
crossing clk_dsp / clk_div2         33.4                   20.2                   80
==================================  =====================  =====================  =======

Power 69.3 mW, cell area 10,406 um2, die 34,802 um2, wire 559,457 um.

5. Where the work goes next
===========================

- The closing pass routes the SRAM feeds again whenever it changes
  anything (flow/eco_close.tcl after this run), so that the router keeps
  their wide rule's spacing around its own nets.
- The fault sram_clock_delay runs the clock report on the final
  database's own extraction (results/6_final.spef, one file for both
  corners), as the own check reads sign-off's, instead of the placement
  estimate (signoff/faults.toml after this run). ``signoff run --only
  faults`` with its own output folder on this run's build: the clean copy
  reads CLOCKS PASS, the planted delay cell CLOCKS FAIL (clk_div4 skew
  291.4 ps at SS), and the check asked for the pending row to be removed
  (runs/signoff_faults_thirteenth_excerpt.txt).
- The closing pass's change is a stage input of the next make signoff,
  which starts first in the next stretch of work; it is not yet measured.
- Listed weaknesses: the 22 SRAM clock pins read 73 to 85 ps of slew at TT
  on route-twelfth's extraction; sign-off's clock slew check counts
  register pins only and the clock report has no slew figure. The window
  padded clkbuf_sram_9 twice (its first delay cell left it 0.2 ps under
  the goal's 1 ps tolerance). The closing pass's crossing step repeats the
  capture and launch lookups (duplicates pair D1 in flow/eco_clock.tcl),
  kept as run.
