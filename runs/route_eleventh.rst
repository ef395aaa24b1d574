.. ==========================================================================
.. route_eleventh.rst  Clock trials on the global route, and run route-eleventh
.. ==========================================================================

=====================================================
Clock trials on the global route, and route-eleventh
=====================================================

1. Where route-tenth's clock skew comes from, on the global route
=================================================================

Route-tenth's and route-tenth-eco2's clock reports failed on clk_div4 skew
(116 to 141 ps at SS against 80), the clk_dsp to clk_div4 crossing (110 to
130 ps) and, on eco2, clk_dsp insertion (355.0 ps against 350). The tree
stage balances on the placement estimate, which errs by 60 ps per leaf
against extraction (route_tenth.rst, section 3), so the trials below were
judged on a global route of the hold stage's database: a session of its own
(``pin_access``, ``global_route`` with the stage's layers and capacities,
``estimate_parasitics -global_routing``), SS, derates off, late rising
edge at every register and SRAM clock pin. On route-tenth's own hold
database this gives clk_div4 279.3 to 405.1 ps (125.7 ps), clk_dsp 282.4
to 366.5 ps and clk_div2 276.5 to 328.8 ps, against 277.0 to 417.9, 273.0
to 348.5 and 254.4 to 312.0 ps on route-tenth's sign-off extraction.

All trials ran in a build folder of their own (trial-only edits in a
clone of commit e2c3454, route-tenth's placement reused by content hash);
the edits that held were then committed together (section 3).

Trial A: wide parents regrouped
-------------------------------

The shadow bank's 96 gated subtrees each had a gate buffer (BUFx12f beside
the gate) driving the split leaves of some 20 registers spread over up to
90 x 40 um; the buffer's net ran up to 284 um. In trial A each parent of
leaves wider than 90 um (half perimeter) and of at most 64 registers drives
one BUFx12f for each group of its registers (at most 70 um and 16
registers, at the group's centre) and the old leaves are taken out: 96
parents, 605 leaves out, 300 group buffers in; the hold stage then placed
519 + 4,821 cells (route-tenth: 597 + 4,893).

On the global route the shadow bank's registers ran from 309.8 to 388.5
ps (route-tenth's tree: 312.4 to 405.1 ps), and within each gated subtree
they now lie 5 ps apart (median of the 96 subtrees). clk_div4 as a whole:
282.3 to 388.5 ps (106.2 ps), clk_dsp 283.4 to 362.2 ps, clk_div2 261.9 to
316.2 ps.

What is left is the gates' own clock. From the same global route, the
clock arrives at the shadow bank's gates' CLK pins from 237 to 278 ps; the
latest gates (those of g_path[0], [1], [2], [16], [17], [19], [21] and [23]
among them, at 277 to 278 ps) sit behind two delay buffers that the tree
builder put in on its own wire estimate (delaybuf_12_clk_div4 and
delaybuf_7_clk_dsp, 41.4 ps together). From gate to register a gated subtree takes 80 to 124 ps on the
global route: for g_path[0]'s gain gate the gate buffer's net reads 41.0
fF (19.2 fF on the placement estimate) and the group buffer takes 55.6 ps
(32.8 ps on the estimate). Taking out the tree builder's 43 delay buffers
would move the early end more than the late one (clk_div4 215.2 to 375.5
ps, added up from each buffer's own delay on the same route), so they stay.

Trial B: one clock window on the global route
---------------------------------------------

Trial A's database, with the inner equalizer's coefficient parent (13
leaves over 101 um, 61 fF on route-tenth's extraction, the parent of
clk_dsp's latest registers) also given a level of buffers between it and
its leaves, went through the global-route stage with a new step
(flow/grt_clock.tcl) between the slew repair and the setup repair: every
register and SRAM clock pin of clk_dsp, clk_div2 and clk_div4 is timed on
the global route's parasitics (SS, the SDC's derates), and each leaf whose
first sink is more than 60 ps before the latest sink of the three clocks
gets delay cells (BUFx4f, about 24 ps each) ahead of it, as many as keep
its own latest sink from passing that latest sink (for clk_dsp, clk_dsp's
own latest, since its insertion delay is at its limit).

====================  ======================  ======================  ============
Clock (derated)       Before, ps              After, ps               Delay cells
====================  ======================  ======================  ============
clk_div4              296.6 to 414.9 (118.3)  338.7 to 414.9 (76.3)   327
clk_div2              270.2 to 332.0 (61.8)   328.0 to 376.3 (48.3)   227
clk_dsp               293.0 to 406.0 (113.0)  338.2 to 406.0 (67.8)   494
====================  ======================  ======================  ============

The stage ended with setup +19.8 ps and hold -57.5 ps on the global route
(route-tenth's stage: +20.1 and -66.4 ps; the ECO stage repairs hold on
extraction), in 20.5 minutes against 9.5, and one pin over the slew limit:
a placement buffer (BUFx6f) that the setup repair left driving eight
shadow-bank pins 110 um away, 492 ps at SS.

The coefficient parent's extra level made clk_dsp later, not earlier:
406.0 ps derated against 362.2 ps without derates in trial A, where the
SDC's 5% derate alone gives about 380 ps. It is not kept; the parent
becomes a BUFx24 instead (not tried before the run).

2. Slew, routing and hold fixes, checked on route-tenth-eco2
============================================================

- Slew. On route-tenth-eco2's final database with its sign-off SS
  extraction, nine pins read over 288 ps (90% of the limit), all in the
  shadow bank, from three drivers (an OA21x2, an AND3x1, a NAND2x1, and an
  INVx4 at 303 ps). flow/eco_slew.tcl upsizes each driver to the next drive
  strength of its family, or, at the family's largest (OA21x2), to the next
  lower threshold voltage; after it no pin read over 288 ps on the same
  wiring. The ECO stage runs it in its slow session, and the fast session
  legalizes the resized cells with the hold cells.
- M5 spacing at the SRAM feeds. The ECO stage had kept every clock wire;
  the router keeps a non-default rule's spacing only around the nets that
  it routes, so four ECO-routed signal wires came within M5 spacing of the
  feeds' wide wires. The ECO now removes and routes again the feeds' wires
  with the signal nets (the register tree's wires stay).
- Hold margin. Route-tenth-eco2's one FF miss (-0.7 ps, residual store
  write data into its SRAM) read 8.7 ps less at sign-off than in the ECO,
  whose margin was 8 ps; the margin is now 12 ps.
- M4 spacing beside the west SRAM pair. The two 128x64 macros abutted, and
  the upper one's lowest east pin (rd_out[0], 48 nm above its lower edge)
  left its wire within M4 spacing of the lower macro's obstruction; this
  was the detailed router's one violation at its end on routes eighth to
  tenth. The macros now stand 0.48 um (ten M4 pitches) apart, and the
  floorplan check follows the plan's slots.

A test of the ECO stage on route-tenth's routed database with these
changes (the old floorplan, four threads, beside the trials) placed 51 +
1,553 hold cells and upsized two drivers (an AND3x1 at 298.9 ps and the
OA21x2 at 289.5 ps on the routed database's extraction), and removed the
wires of 71,431 nets, the 22 SRAM feeds among them.

3. Run route-eleventh
=====================

Commit 529b477 holds trial A, trial B without the coefficient parent's
extra level (such a parent becomes a BUFx24), a second slew repair at the
end of the global-route stage (for trial B's 492 ps pin), the slew upsizing
in up to three passes, and section 2's fixes. ``make signoff
FLOW_THREADS=12 JOBS=11`` ran in a clean clone with an empty build folder
from 01:52 (a first start at 01:47, from the same changes without the
second slew repair and the three passes, was stopped during synthesis).

Stages (minutes, from the logs; CI, an ECO test and a tree trial ran at
low priority beside it):

=====================  ===========  ===============================================
Stage                  Minutes      Result
=====================  ===========  ===============================================
Synthesis              5.1
Floorplan              1.8          macros 0.480 um apart, floorplan check passes
Global placement       9.0
Detailed placement     2.8
Tree                   7.2          206 wide leaves split by 422 buffers; 94 wide
                                    parents regrouped (576 leaves out, 277 group
                                    buffers in), none kept; 81 early clk_div4
                                    leaves delayed by 94 cells
Hold                   3.7          690 cells at SS, 5,103 at FF
Global route           19.4         682,864 um, overflow 0; 857 clock-window
                                    cells; setup +11.0 ps, hold -54.5 ps
Detailed route         24.6         **0 violations** after 5 passes (15,957 /
                                    1,541 / 757 / 5 / 0; router 19.2 minutes,
                                    peak 14.3 GB)
ECO                    41           133 + 1,758 hold cells, 7 drivers upsized;
                                    0 violations after its route
Final database, GDS    8.6          with the layout picture
Sign-off run           65           beside the four simulations
=====================  ===========  ===============================================

The placement moved with the 0.48 um between the west macros, and the tree
builder's latency balancing (its own estimate) put in 103 delay buffers
where route-tenth's had 87; the mean clock arrivals on the tree stage's
estimate came out clk_dsp 316.1, clk_div2 283.1 and clk_div4 345.4 ps
(route-tenth: 306.5, 300.3, 316.6), and the root balance then delayed
clk_dsp and clk_div2 to 330.1 and 327.5 ps. On the global route (SS, with
the SDC's derates):

====================  ======================  ======================  ============
Clock (derated)       Before, ps              After, ps               Delay cells
====================  ======================  ======================  ============
clk_div4              330.9 to 450.9 (120.0)  376.5 to 450.9 (74.5)   498
clk_div2              312.2 to 373.8 (61.7)   366.8 to 406.1 (39.3)   244
clk_dsp               326.5 to 369.9 (43.4)   338.1 to 369.9 (31.8)   115
====================  ======================  ======================  ============

Each clock's own spread is inside 80 ps on the global route, but the whole
window is 36 ps later than trial B's, so clk_div4's latest sink (450.9
ps derated, about 430 ps without derates) is past its 420 ps limit, and
clk_dsp, held under its own latest sink, cannot reach the window: 338.1
against 450.9 ps at the crossing.

ECO stage: the slow session read setup +33.5 ps and hold -25.8 ps at SS,
upsized seven shadow-bank drivers of pins at 289.6 to 316.0 ps (four
NAND2x1 clock-gate enable drivers, an AO221x1, an AND3x1 and a NOR2x1) and placed 133 hold cells; the fast
session read hold -22.1 ps at FF and placed 1,758. The 22 SRAM feeds were
routed again with the 71,796 signal nets.

The ECO's detailed route ended with 0 violations. The whole ``signoff
run`` ran from about 03:57 to 05:02 at eleven jobs, beside the four
simulations (runs/signoff_route_eleventh_excerpt.txt).

Sign-off: SIGNOFF FAIL, 24 checks passed (route-tenth-eco2: 21).

- routing and electrical failed only on their pending rows, under which
  nothing failed any more: no routing-rule miss (the detailed router ended
  with none for the first time, the macros 0.48 um apart; the ECO routed
  the SRAM feeds again) and no pin over its slew, capacitance or fanout
  limit (the ECO upsized seven drivers). The rows are removed.
- slack: setup -12.2 ps at SS on one endpoint (u_clocks.rst_div, on
  clk_dsp, into the enable of the shadow-bank gate g_path[3].u_offset_gate:
  the clock window padded clk_dsp leaves, rst_div's among them, and the
  gate's own clock pin is no leaf); hold met at SS and TT and -0.17 ps at
  FF on one endpoint (residual store write data into its SRAM; the ECO
  chose its cells on the routed extraction and then routed the SRAM feeds
  again).
- clocks: 19 of 9,083 clock pins over the 60 ps slew limit at TT, 86.1 ps
  worst, shadow-bank registers behind group buffers over groups of up to 70
  um (the leaf split had kept leaves within 45 um for this reason).
- faults: sram_clock_delay stays open, since the own clock report fails on
  the clean database. record: setup slack -12.2 ps against +12.9 ps
  recorded; runs/signoff.csv now holds this run's figures.
- Power 69.3 mW at TT, cell area 10,408 um2, die 34,802 um2, wire 559,430
  um, IR drop, DRC, LVS and the function checks passed.

Own clock report on the final database with sign-off's extraction
(runs/clock_report_eleventh_excerpt.txt):

====================================  =========  =========  =======
Figure                                SS, ps     FF, ps     Limit
====================================  =========  =========  =======
insertion clk_dsp                     345.2      235.2      350
insertion clk_div2 / clk_div4         373.9 / 424.5  238.3 / 293.2  420
skew clk_dsp                          38.6       37.5       80
skew clk_div2                         35.9       30.3       80
skew clk_div4                         89.9       73.2       80
crossing clk_dsp to clk_div2          51.0       23.3       80
crossing clk_dsp to clk_div4          102.0      81.0       80
====================================  =========  =========  =======

Against route-tenth-eco2: clk_dsp now passes (insertion 355.0 to 345.2
ps, skew 87.7 to 38.6 ps), clk_div4 skew fell from 118.7 to 89.9 ps at SS
and now passes at FF (92.0 to 73.2 ps), the crossing from 115.0 to 102.0
ps; clk_div4's latest sink (g_path[16]'s offset registers) went from 399.4
to 424.5 ps, and the early end is the residual store's SRAM clock pins and
u_clocks.rst_div. The global route read the window right within each
clock; it is its place, set by the tree builder's delay buffers, that
misses.

Own checks: four-state after reset on the RTL and on the final netlist
with all four adc_frame patterns, and the 100-reset divider phase on both,
passed (the netlist run of 100 resets took 1,593 s beside the sign-off
run); SLVT share 2.02% of instances without taps and fillers (1.78% of
all); scan shift on the final netlist passed (9 chains, 9,081 flops,
1,276 shift cycles); the crossing report was written (runs/crossing_report.txt)
and the views read-back passed. The whole ``make signoff`` ended at 05:10,
3 h 18 min after its start, with exit status 2 (the sign-off verdict and
the clock report).

4. Trial C: the tree builder's latency balancing
================================================

The tree builder balances each clock's gated subtrees against its plain
leaves with delay buffers chosen on its own wire estimate ("Balancing
latency for clock ..."): 103 on route-eleventh's placement, 87 on
route-tenth's. On the global route those buffers are what sent a group
of shadow-bank gates 40 ps late (trial A; the opening comment of
flow/grt_clock.tcl says five gates, which undercounts them), and on
route-eleventh, with 16 more of them, the whole window came out 36 ps
later than in trial B (clk_div4's latest sink 450.9 against 414.9 ps,
derated). The tree stage was run again on route-eleventh's
placement (trial-only edits of flow/cts.mk, in a build folder of its own):

- With ``-delay_buffer_derate 0`` the builder placed the same 103 delay
  buffers and every figure of the stage came out the same.
- With ``-no_insertion_delay`` it placed none. The mean arrivals on the
  tree stage's estimate fell from clk_dsp 316.1, clk_div2 283.1 and
  clk_div4 345.4 ps to 296.6, 271.2 and 306.7 ps; the clk_div4 latest sink
  from 408.8 to 395.5 ps, while clk_div2's gated extractor subtrees (288
  registers each, four levels below their gates) stood out at 441.8 ps
  against 416.0, and five wide parents were kept as BUFx24.

The trial's global route was lost to a second make started in the same
folder before the first had written its tree; it was stopped, and no
global-route figure of trial C is taken.

5. Where the clock work goes next
=================================

- The window of sections 1 and 3 works on the global route (each clock
  within 75 ps there, derated), but its place is set by the latest sink,
  and that is a gated subtree behind the tree builder's delay buffers. Take
  the builder's latency balancing out (``-no_insertion_delay``), so that
  the trees are as short as they can be, and feed the deep gated subtrees
  (the extractor's clk_div2 gates, the shadow bank's clk_div4 gates) from
  higher in their clock's tree, on the global route's parasitics.
- Align the three roots on the latest sinks rather than on the mean
  arrival, so that clk_dsp, whose insertion limit is 350 ps, sets the top
  of the window and the divided clocks' early leaves are padded up to it.
