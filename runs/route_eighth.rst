.. ==========================================================================
.. route_eighth.rst  Run route-eighth: the first finished route
.. ==========================================================================

===================
Run route-eighth
===================

1. The run
==========

Run route-eighth is the flow of commit 98c5119 from a clean clone, with an
empty build folder, at twelve threads (``FLOW_THREADS=12 JOBS=12``), on
22 December. Against route-seventh it carries the register-port fix, the
tree stage that repairs setup only, and the tree without the builder's
double-spacing rule (hold_classes.rst, clock_calibration.rst).

``make grt`` ran first, so that the detailed router would not start while
route-seventh's resumed router still held the machine (route_seventh.rst,
section 6); that router was stopped at 05:04, and ``make signoff`` then
went on in the same clone from 05:19. For the first 27 minutes the stages
ran at nice 10 beside that router, so the synthesis to global-placement
times below are high.

=====================  ===========  ===============================================
Stage                  Minutes      Result
=====================  ===========  ===============================================
Synthesis              5.0          66,130 cells
Floorplan              2.3          248.724 x 139.860 um (34,787 um2)
Global placement       11.7
Detailed placement     3.5
Tree                   7.1          no hold repair in the tree stage
Hold                   3.0          707 cells at SS, 5,048 at FF
Global route           9.3          683,899 um, overflow 0, setup +10.2 ps
Detailed route         34.3         1 violation after 48 passes (33.8 min)
ECO                    22.8         448 hold cells, 1 violation after 6 passes
Final and GDS          7.0
Sign-off run           46           SIGNOFF FAIL (section 4)
=====================  ===========  ===============================================

The ECO stage first stopped at once: this OpenROAD refuses the router's
-bottom_routing_layer (DRT-0509). Commit 1c5403a dropped the option, and
``make signoff`` went on from the ECO stage in the same clone; no earlier
stage's input changed.

2. The detailed router to its end
=================================

``make droute-passes`` (scripts/droute_passes.py, which now reads the
router's guide-tile and stubborn-tile passes as well):

====  ==============  ==========  =======  =======  =============================================
Pass  Kind            Violations  Minutes  Peak GB  Largest classes
====  ==============  ==========  =======  =======  =============================================
0     optimization    15,879      8.0      12.8     Recheck 6,547, eolKeepOut 5,539, Short 1,707
1     optimization    1,490       8.0      13.9     eolKeepOut 660, Recheck 343, Metal Spacing 137
2     optimization    712         3.3      14.1     eolKeepOut 284, Recheck 187, Metal Spacing 66
3     optimization    11          1.0      14.1     Rect Only 6, Metal Spacing 2, Short 2
4-5   guides tiles    4           0.2      14.1     Rect Only 3, Metal Spacing 1
6-60  mixed           1           5.2      14.1     Metal Spacing 1 (42 passes, 17 skipped)
====  ==============  ==========  =======  =======  =============================================

The router ended after 33.8 minutes with one violation, an M4 spacing
between the tap-set SRAM g_fir[1] and the net g_fir[0].macro_data[0] at
(18.86, 69.74) um, between the two stacked 128x64 macros. Route-seventh's
first three passes had taken 84, 135 and 94 minutes at up to 31.9 GB; here
they took 8, 8 and 3 minutes at up to 14.1 GB, on 3% fewer violations after
pass 0.

Where the time went. Between the two runs the tree lost its double-spacing
rule on 790 clock nets, the hold cells fell from 8,404 to 5,755, global-route
wire fell from 770,912 to 683,899 um, and route-seventh's passes had
two-thread trials beside them. The pass times fell tenfold and the memory
by half, far more than the 11% less wire and 31% fewer hold cells would
explain by themselves, which points at the rule. That the rule is the main
cause was not isolated by a run of its own: a route of trialA's global-route
database (tree with the rule, setup-only repair) would separate it.

3. The ECO
==========

On the ECO's extraction the routed database read setup +37.8 ps and hold
-26.5 ps at SS, hold -20.8 ps at FF. The slow session placed 23 cells and
the fast one 425, the nets of 339 were routed again in 6 passes to the one
violation left by the router. Two faults of the stage showed at sign-off
(section 4) and were mended on main:

- The slow session's cells predate the fast session's incremental global
  route, so four of their nets, whose wires the stage removes, got no guides
  and stayed without wire: four LVS opens and four nets without parasitics.
  The fast session now reconnects their pins after it starts the incremental
  route, and the stage stops on any signal net without wire
  (flow/net_check.tcl, which lists those four on this ECO database and none
  on the routed one).
- One cell's path, the residual store's we[14] into its SRAM's we_in, met
  the 3 ps margin on the estimate of its new net and missed by 3.2 ps at
  FF at sign-off. The margin is now the hold stage's 8 ps.

4. Sign-off
===========

The whole ``signoff run`` (46 minutes beside other runs) ended in SIGNOFF
FAIL: 21 checks passed; drc, parasitics, goals and record failed; routing,
lvs, slack, clocks and faults failed on pending rows
(signoff_route_eighth_excerpt.txt).

- drc: the GDS is clean (0 violations); the check failed only because the
  pending row for DRC had nothing left under it.
- lvs and parasitics: the four ECO nets above.
- slack: setup +37.7 ps at SS (func), hold +4.2 ps at SS, +4.8 ps at TT,
  -3.2 ps at FF on one endpoint (section 3).
- routing: 158 rule misses, nearly all at the SRAM feed nets' clock pins on
  M4 (44 shorts with the macro, 69 rectangle-only, 24 spacing, 20 corner
  spacing), where the three-track rule met the narrow pin beside the
  macro's blockage, and one M5 spacing between an SRAM feed net and an ECO
  net.
- clocks: 32 of 9,083 register clock pins over 60 ps at TT, worst 88.2 ps,
  all on seven shadow-bank leaves of 64 to 74 um that were never split:
  each had one of the tree builder's dummy loads (a BUFx8) among its sinks,
  and the tree stage took any buffer sink for a branch.
- goals: die area 34,787 um2 against the goal's 34,800: the register-port
  fix made the netlist smaller, and the outline at 52% lost one row.
- record: the recorded figures were route-sixth's.
- faults: sram_clock_delay cannot be shown while the project's clock
  report fails on the clean database: clk_div4 skew 83.9 ps at SS and
  95.4 ps at FF, and the clk_dsp to clk_div4 crossing 83.9 ps at FF, against
  80 ps (route-sixth: 149.4, 121.2 and 95.5 ps).

Passed, among others: equiv, electrical, corners, crossings, bench,
coverage, exceptions, constrained, sdc, macros, power (69.2 mW at TT),
gatesim, mutants, ir (0.95%, 6.6 mV) and rtl.
