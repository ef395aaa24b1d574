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

(to follow)
