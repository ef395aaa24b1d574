.. ==========================================================================
.. route_sixth.rst  Run route-sixth: the route-fifth flow, rebuilt
.. ==========================================================================

================
Run route-sixth
================

1. What changed
===============

Run route-sixth rebuilds run route-fifth from the committed flow on a new
machine, because route-fifth's build folder did not survive. The RTL
(commit ea90549) and every stage input are unchanged, so the stages up to
global routing repeat route-fifth's figures exactly at the same thread
counts: 4,111 hold cells in the tree step, 4,140 in the hold stage, 585
scan_en buffers, 730,905 um of global route with no overflow, setup +50.4 ps
and hold -88.6 ps after the repair at global routing (both corners in one
session).

Stage times at eight threads, from the stage logs: synthesis 4 min,
floorplan 2, global placement 7, repair and detailed placement 2, tree 14,
hold stage 3; global routing with its repair 18 min at twelve threads. The
machine is faster than route-fifth's (global placement took 13 min there).

2. Hold and setup per corner at global routing
==============================================

With one corner a session (scripts/crossing_report.tcl on the global-route
database, placement parasitics), hold among the related clocks is no worse
than -9.7 ps at FF (clk_div4 to clk_div4) and +21.7 ps at SS, and setup no
worse than +77.9 ps (clk_dsp to clk_div4 at SS). The -88.6 ps of the
two-corner session is the fast corner read with the slow corner's latency up
to the divided clocks' root gate.

==================  =========  ========  ========  ========  ========
Launch to capture   Endpoints  Setup SS  Hold SS   Setup FF  Hold FF
==================  =========  ========  ========  ========  ========
clk_dsp  clk_dsp    7,159        149.6      24.8     406.1       8.0
clk_dsp  clk_div2     234        265.6      47.5     506.9       8.0
clk_dsp  clk_div4   2,598         77.9      71.5     354.6      14.9
clk_div2 clk_div2   2,441        697.7      21.7     853.9       8.0
clk_div4 clk_div4   9,294      2,009.7      22.5   2,831.8      -9.7
==================  =========  ========  ========  ========  ========

3. The clk_div4 skew
=====================

The project's clock report on the global-route database (placement
parasitics, derates off) repeats route-fifth's tree: insertion 336 / 363 /
386 ps at SS against 350 / 420 / 420 ps, skew 43 / 63 / 107 ps against 80
ps, crossings 55 and 66 ps. Only the clk_div4 skew fails, at SS (106.8 ps)
and at FF (98.9 ps). The arrivals of its 4,130 sinks at SS, in 10 ps bins
from 270 ps, are 4, 0, 2, 404, 744, 1,670, 434, 602, 78, 31, 80 and 103, so
two groups set the spread:

- The two fir tap-set SRAMs (g_fir[0] and g_fir[1]) are clocked at 279 ps
  by clkbuf_sram_8, 41 ps before the next SRAM (320 ps) and 20 ps before
  the earliest register. The SRAM arrival step in flow/post_cts.tcl leaves
  this branch early.
- 214 registers after 355 ps, nearly all on the leaves of the ungated
  register net clk_div4_regs (clkbuf_leaf_0 to _20), end at 389 ps
  (tapset_store inner_pending[0]). The gated shadow-bank leaves, which the
  tree builder balanced separately, arrive between 299 and 340 ps.

A delay of about 30 ps on the clkbuf_sram_8 branch and a faster
clk_div4_regs subtree would bring the spread near 70 ps. Both are changes
to the tree stage, which would restart the flow from the tree; they are
left to the next run.

4. Detailed routing
===================

The router ran at twelve threads from the global-route database, as in
route-fifth, and repeated route-fifth's first pass exactly. The following
table gives its count after each complete pass (runs/droute_sixth_excerpt.txt
has the tool's tables).

====  ==========  ============  =========  =====================================
Pass  Violations  Time (min)    Peak (GB)  Largest classes
====  ==========  ============  =========  =====================================
0     20,512      47            29.2       M2 eolKeepOut 4,740, M2 recheck 3,586
1     2,235       65            33.9       M2 eolKeepOut 600, M3 spacing 292
2     1,326       44            33.9       M2 eolKeepOut 393, M3 spacing 185
====  ==========  ============  =========  =====================================

Pass 3 stood at 20% after 6 minutes when the router was stopped for time, at
2 h 43 min into the stage, so that sign-off could run within the session.
The layout takes pass 2 as it stands (make route-from-pass DROUTE_PASS=2),
and the ECO stage runs without its hold cells (TIEQ_ECO_REPAIR=0), because
its detailed route would start on every violation left. The count fell by
89% and then by 41% a pass. Whether the router ends at zero, and when, is
not measured: no run has gone past its fourth pass.
Compared with route-fourth's second pass (2,578), the same pass here left
2,235.

5. Hold on the extracted route
==============================

The ECO stage's sessions, one corner each on its own extraction of the pass-2
wiring, read setup +84.3 ps and hold -50.0 ps at SS, and setup +354.7 ps and
hold -69.5 ps at FF. With TIEQ_ECO_REPAIR=0 they placed no cells. A session
at FF on the same extraction (scripts/corner_session.tcl) finds 463 failing
hold endpoints. 371 of them lie inside the shadow bank (skew_fraction 84,
gain 71, gain_fraction 67, skew 64, offset 43, offset_fraction 42), 43 in
the extractor's early_sum and late_sum, and the rest are single paths. All
but a few are scan hops (QN to SI) between registers behind different clock
gates. The worst, -13.1 ps in that session, runs from late_sum[11] to
early_sum[11] of the extractor: the clk_early leaf buffer that clocks the
capturing register takes 63.8 ps after extraction against 33.3 ps for the
clk_late leaf of the launching register.

At global routing, on placement parasitics, the same corner read -9.7 ps
(section 2), so the hold stage's margin of 8 ps does not cover the step to
extracted clock wiring on these hops. Hold cells for them belong before the
route, with a larger margin on scan-input endpoints, or in the ECO stage
once the route is clean.

The worst hold endpoint is not a shadow-bank hop: at FF the scan input of
residual_store ce[6] misses by 69.5 ps (ce[2] by 68.2, read_pending[3] and
[5] by 64.3, we[6] by 63.0). Its capturing clock arrives at 289.5 ps against
181.3 ps for the launching register behind the bank's read gate. Of the
difference, 70 ps is wire at the input of clkbuf_leaf_16_clk_div4_regs (slew
210 ps at FF): the tree builder's delaybuf_0_clk_dsp drives six loads spread
over 66 um, and the leaf itself serves 16 registers spread over 57 um. This
is the same late clk_div4_regs subtree that sets the clk_div4 skew (section
3), so one tree change covers both classes.

6. Sign-off
===========

The whole sign-off run (signoff run signoff/tieq.toml -j 12, 37 minutes)
passed 22 checks and left routing, drc, lvs, slack (hold), clocks (slew) and
faults (sram_clock_delay) open; its verdict read SIGNOFF FAIL only because
the pending row for electrical had nothing left under it, and that row is
removed. runs/signoff_route_sixth_excerpt.txt holds its verdict lines. The
following table compares it with route-fourth's.

==================================  ==================  ==================
Figure                              route-fourth        route-sixth
==================================  ==================  ==================
Setup at SS, func (ps)              +19.1               +84.3
Hold at SS / FF (ps)                -68.5 / -77.6       -50.0 / -69.5
Hold endpoints failing at FF        1,209               463
Routing violations (sign-off)       over 8,000          1,032
DRC markers beyond stock            over 28,000         49
LVS shorts                          64                  47
Clock slew over 60 ps at TT         3 pins              488 pins
Slew over 0.32 ns                   7 (SS), 17 (FF)     none
Static IR drop                      0.90%               0.94%
Die area (um2)                      35,556              34,861
Cell area without macros (um2)      11,060              10,374
==================================  ==================  ==================

The patch check of the final stage read 129,513 router patches in both the
routed and the final database.
