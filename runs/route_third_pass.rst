.. ==========================================================================
.. route_third_pass.rst  Hold by corner, layer capacities, first routed pass
.. ==========================================================================

==================================================
Third pass: hold by corner, layers and routed GDS
==================================================

This pass (run route-third) started from the clock-tree database of run
route-second-grt (RTL of commit 0fc5af4, synthesis through the tree of flow
commit 94dba38) and rebuilt the hold stage and everything after it with the
flow of commits 16b4c88 to 0c1abe7. Figures are the flow's own unless a
section names sign-off.

1. Hold stage, one corner a session
===================================

The hold stage of the second pass timed both corners in one session. There a
divided clock carries the slow corner's latency up to its root gate at the
fast corner too, which makes hold at FF look worse than sign-off sees it. On
the same tree database the stage found 4,690 endpoints under its 8 ps margin,
where a session with only the fast corner loaded found 2,566 below zero (and
the slow corner 489). The stage now runs twice: a session at SS repairs its
own misses and writes every endpoint's setup slack, and a session at FF
charges the slow delay of each of its cells against that slack. Each endpoint
gets an HB4xp67, HB2xp67 or BUFx2 by the size of its miss, where the second
pass put one BUFx2 per round. The platform keeps the HB cells from the
resizer, but they are placed here by name. The logs (4_2_hold_slow.log,
4_2_hold_fast.log):

.. code-block:: text

   [INFO FLW-0930] hold_fix.tcl: slow round 1, 750 endpoints under the margin, 750 buffered, 0 without setup slack, 0 ports
   [INFO FLW-0931] hold_fix.tcl: slow, 905 hold cells
   [INFO FLW-0930] hold_fix.tcl: fast round 1, 3881 endpoints under the margin, 3753 buffered, 0 without setup slack, 0 ports
   [INFO FLW-0930] hold_fix.tcl: fast round 4, 64 endpoints under the margin, 64 buffered, 0 without setup slack, 0 ports
   [INFO FLW-0931] hold_fix.tcl: fast, 5960 hold cells

The following table compares the two hold stages on the global-route
database, one corner a session, func mode, placement parasitics.

=============================  ================  ================
Figure                         Second pass       This pass
=============================  ================  ================
Hold cells                     12,323            6,865
Instances, macros included     85,877            82,726
Setup WNS at SS                +18.8 ps          +18.8 ps
Hold WNS at SS                 +9.0 ps           +9.0 ps
Hold WNS at FF                 -8.2 ps           +8.0 ps
Endpoints failing hold or      5 (FF hold)       0
setup, either corner
=============================  ================  ================

2. Layer capacities in global routing
=====================================

The global router now takes the capacities of the layer trial of the second
pass (flow/fastroute_layers.tcl: M2 0.60, M3 0.50, M4 0.35, M5 to M7 0.20),
set in PRE_GLOBAL_ROUTE_TCL so that the placer never reads them. The stage
took 14 minutes and ended with no overflow. The following table gives the
router's demand by layer (5_1_grt.log).

=====  ==============  ==============
Layer  Second pass     This pass
=====  ==============  ==============
M2     274,687         165,181
M3     292,016         244,737
M4     204,852         236,819
M5     69,524          169,987
M6     77,627          140,775
M7     1,464           18,854
=====  ==============  ==============

Wirelength rose from 661,756 to 695,582 um, and the routed nets fell from
86,291 to 80,833 with the fewer hold cells.

3. Detailed routing
===================

The router's first pass (pass 0) over this database took 50 minutes at ten
threads and left 20,585 violations, against 29,496 after 59 to 68 minutes in
the second pass. The following table gives them by kind on the lower layers
(5_2_route.log).

=============  ======  ======  ======  ======  ======
Kind           M2      M3      M4      M5      V3/V4
=============  ======  ======  ======  ======  ======
eolKeepOut     5,160   374     1,124   72
Recheck        3,902   2,569   869     212
Short          976     327     445     197     20/43
Metal spacing  362     945     578     204
EOL            700     111     249     16
Cut spacing                                    318/243
=============  ======  ======  ======  ======  ======

A first run went on into pass 1, which had brought the count to 15,054 at 30%
and 10,613 at 60% after 58 minutes. At that rate the router would have
needed most of the session to finish, and a stopped router leaves nothing, so
that run was stopped. The router now writes a database after every pass
(flow/droute_snapshot.tcl), and this pass of the flow ends after pass 0, so
that an ECO, a GDS and a whole sign-off run exist however dirty the routing
is. The violations stand in the pending list.

4. ECO stage and final database
===============================

The ECO stage now works one corner a session, like the hold stage: the slow
session connects the supplies of the late cells, extracts once with the kit's
rules and measures, and the fast session measures. Its repair (hold cells,
placed and routed incrementally) stayed off in this pass, because the
router's own detailed route would have started on all 20,585 violations. The
stage took 3 minutes, the final stage and the GDS 8. The logs
(5_4_eco_slow.log, 5_4_eco_fast.log):

.. code-block:: text

   [INFO FLW-0920] eco.tcl: slow routed, setup -170.0 ps, hold -73.0 ps
   [INFO FLW-0920] eco.tcl: fast routed, setup 267.5 ps, hold -66.5 ps

These equal sign-off's figures below. With placement parasitics the same
database had +18.8 ps of setup and +8.0 ps of hold (section 1), so the
placement estimate misses the worst nets by up to 190 ps.

5. Sign-off
===========

The whole run (``signoff run signoff/tieq.toml -j 8 --record``, build/signoff/tieq)
took 64 minutes at eight jobs and ended SIGNOFF FAIL. Its figures are in
runs/signoff.csv and its console output in runs/signoff_route_third_excerpt.txt.
The following table gives each check that did not pass.

===========  ========  ==================================================================
Check        Result    Items that failed
===========  ========  ==================================================================
routing      fail      47 of 51: corner spacing on M1 to M7 (5,345 on M3, 2,167 on M4),
                       cut shorts on V2 to V6, and the rest of the router's violations
drc          fail      20 of 22: V1 enclosure by M2 (26,335), M3 corner spacing (1,708),
                       M4 bends and spacing, and 18 shapes missing from the GDS
lvs          fail      770 shorts, and the same 18 missing shapes
slack        fail      setup -170.0 ps at SS in func (64 endpoints); hold -73.0 ps at
                       SS, -66.3 ps at TT, -66.5 ps at FF in both modes
clocks       fail      clock slew at TT, 239 of 9,106 pins over 60 ps (162 ps worst)
electrical   fail      slew at every corner and mode (591 pins at SS, 0.526 ns worst),
                       capacitance of one hold cell (25.2 fF against 23.0)
faults       error     sram_clock_delay: the clock report already fails on the clean
                       database, so the planted fault cannot be told apart
bench        open      test=collide (DR-16, DR-17)
coverage     open      cannot run while test=collide fails
mutants      open      cannot run while test=collide fails
gatesim      open      test=collide on both netlists, as on the RTL
rtl          open      the 50 extractor registers of the unpacked product array
===========  ========  ==================================================================

Static IR drop with the bump sources passed: 0.77% on VDD and 0.91% on VSS
(5.4 and 6.4 mV, worst at the residual SRAM g_bank[15]). Power on the
workload at TT is 68.6 mW, 45.2 mW of it in the SRAMs by their Liberty. The
grid check, which failed on the global-route database, passes now that the
ECO stage connects the late cells' supplies.

The timing and slew misses share one place. The worst setup path runs from
the reset flop u_clocks.rst_div through a NAND2x1 that drives 26 fF with a
429 ps slew into the enables of the shadow bank's clock gates. The hold misses
are the shadow-bank registers behind those gates. The small trees behind the
gates (clknet_*_u_adapt.u_shadow/g_path[*].clk_*) carry up to 162 ps of slew
on the extracted wires, and those registers' clock arrives up to 189 ps after
the SRAM pins (own clock report). The flow repairs no slew or capacitance after the placement stage,
and placement parasitics showed none of it.

6. Own scripts on the final database
====================================

The scan shift simulation passed on every chain (SCAN PASS). The SLVT share
is 0.26% of every instance, inside the 35% bound. The clock report and the
crossing report ran on sign-off's extraction (runs/clock_report_routed_excerpt.txt;
runs/crossing_report.txt, which now holds the report of run route-fourth). The clock report gives at SS an insertion delay of
483, 397 and 509 ps for clk_dsp, clk_div2 and clk_div4 against 350, 420 and
420 ps, skew of 85, 47 and 189 ps against 80 ps, and 58 and 99 ps between
clk_dsp and the divided clocks at the crossing flops. At FF only the clk_div4
skew (121 ps) and its crossing (82 ps) miss. The crossing report gives the
same worst slacks as sign-off: -170.0 ps of setup (clk_dsp to clk_div4) and
-73.0 ps of hold (clk_div4 to clk_div4), both at SS.

7. Next pass
============

The following changes follow from the reports above, each to be judged at
global routing before the router starts:

- Slew and capacitance repair on global-route parasitics, and the reset flop
  rst_div duplicated for the shadow bank, so that its enable net is short.
- Stronger trees behind the shadow bank's clock gates, sized on extracted
  wires and balanced with the other clk_div4 registers.
- The detailed route run to completion from its pass databases, with the V1
  enclosure on M2 traced first: it has no counterpart in the stock designs.
- The RTL after the freeze (packed products, DR-16).
