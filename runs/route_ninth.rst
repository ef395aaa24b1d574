.. ==========================================================================
.. route_ninth.rst  Run route-ninth: make signoff of main from a clean clone
.. ==========================================================================

==================
Run route-ninth
==================

1. The run
==========

Run route-ninth is ``make signoff FLOW_THREADS=12 JOBS=12`` in a clean clone
of commit 41ef853 (the flow of 12e7c16 with the pending list of route-eighth),
with an empty build folder, on an otherwise idle machine. Against route-eighth
it carries the outline widened to 248.832 x 139.860 um, the split of the
shadow-bank leaves that held a dummy load of the tree builder, the SRAM feed
rule on M5 to M7 only, and the ECO stage that routes the whole block again
from its guides.

The following table gives the stages of the first start, from the flow's
logs.

=====================  ===========  ===============================================
Stage                  Minutes      Result
=====================  ===========  ===============================================
Synthesis              2.2
Floorplan              0.8          248.832 x 139.860 um (34,802 um2)
Global placement       4.3
Detailed placement     1.4
Tree                   3.3          208 wide leaves split, 167 early clk_div4
                                    leaves delayed by 168 cells
Hold                   1.0          597 cells at SS, 4,893 at FF
Global route           4.3          682,278 um, setup +20.1 ps (flow)
Detailed route         16.2         1 violation after 46 passes (11 minutes)
ECO                    -            stopped after its route (section 3)
=====================  ===========  ===============================================

2. The detailed router
======================

``make droute-passes``:

====  ==============  ==========  =======  =======  ==================================================
Pass  Kind            Violations  Minutes  Peak GB  Largest classes
====  ==============  ==========  =======  =======  ==================================================
0     optimization    15,660      3.7      12.6     Recheck 6,525, eolKeepOut 5,453, Short 1,712
1     optimization    1,198       3.8      13.7     eolKeepOut 574, Recheck 236, Metal Spacing 121
2     optimization    603         1.6      13.7     eolKeepOut 269, Recheck 139, Metal Spacing 59
3     optimization    4           0.4      13.7     Metal Spacing 3, eolKeepOut 1
4-60  mixed           1           1.5      13.7     Metal Spacing 1 (42 passes, 19 skipped)
====  ==============  ==========  =======  =======  ==================================================

Alone on the machine the router took 11 minutes, against route-eighth's 33.8
beside other runs, with the same classes and the same single spacing
violation left at its end.

3. The ECO stage, first start
=============================

On the ECO's extraction the routed database read setup +24.0 ps and hold
-19.1 ps at SS, hold -24.4 ps at FF. The slow session placed 35 cells and
the fast one 1,048 (route-eighth: 23 and 425). The whole block was routed
again from its guides, and the stage then stopped on its own net check:

::

   [INFO FLW-0922] eco.tcl: 1083 hold cells placed, wires of 749 nets removed
   [INFO FLW-0924] eco.tcl: wires of 72547 more nets removed, routed again from their guides
   [ERROR FLW-0923] eco.tcl: 1 nets without wire after the ECO route: holdeco_slow_1net_1212686

The net joins a slow-session hold cell (holdeco_slow_1_1212687, BUFx2) to
the SI pin of the residual-store register g_bank[14].read_word[6]. Its pins
had been connected again at the start of the fast session's incremental
global route, as route-eighth's fix did, and still the router left it
without wire. The global router printed nothing for it.

4. The ECO stage, second start
==============================

Commit 046dcc9 connects every pin of the new cells again just ahead of
``global_route -end_incremental``, and gives a net that is still without
wire one more incremental global route and detailed route of its own before
the check. The stage was started again from the routed database in the same
clone at 16:59; no earlier stage's input changed. It placed the same 1,083
cells and stopped on the same net after both routes:

::

   [WARNING FLW-0925] eco.tcl: 1 nets without wire, guided and routed again: holdeco_slow_1net_1212686
   [ERROR FLW-0923] eco.tcl: 1 nets without wire after the ECO route: holdeco_slow_1net_1212686

So a missing guide from a missed reconnection is not the cause. In the slow
session's database the hold cell stands where the hold repair put it, over
the register (cell at x = 222.827 um, register at 222.318 um with its SI pin
at 222.779 to 222.908 um, same row), and only the fast session's detailed
placement legalizes it. The fast session's database is not written when the
stage stops, so where the cell went and whether its output pin then touched
the SI pin, which would leave the router nothing to draw, was not read. The
next step is to write that database before the check and read the two pins'
shapes and the net's guides.

5. Not reached
==============

The final database, the GDS, the sign-off run, the own checks and the views
of this layout were not reached. The flow ran from 14:12 to 14:48 (synthesis
to the end of detailed routing in 36 minutes), and the ECO stage stopped
twice. Route-eighth's sign-off remains the last one (route_eighth.rst).
