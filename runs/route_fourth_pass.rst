.. ==========================================================================
.. route_fourth_pass.rst  Clock leaves, repair after global route, pass 1
.. ==========================================================================

====================================================
Fourth pass: clock leaves, routed repair and pass 1
====================================================

This pass (run route-fourth) is the first layout of the RTL after the freeze
(doc/spec.rst, section 11). Synthesis to the tree ran in a side build from that
RTL and the flow of commit cc9ae94. The stages after the tree were rebuilt with
the flow of commits 0e42fe4 and b69f71b. Figures are the flow's own unless a
section names sign-off.

1. Clock leaves and the SRAM feed
=================================

On the routed database of run route-third, 239 clock pins broke the 60 ps
clock slew limit at TT, all of them behind the shadow bank's clock gates.
The tree builder sizes those small trees by sink count. Their leaves spanned
up to 63 x 21 um, and one leaf had 244 um of wire for nine flops. A new
session ahead of the hold repair (flow/post_tree.tcl) halves every leaf
whose sinks span more than 40 um (half perimeter) along its longer side and
gives each group a BUFx8 at its centre. Leaves along one row are left whole
up to 60 um, since they held about 20 ps.

The same session bisects the SRAM trunk, which had fed the eleven channel
buffers along the 240 um macro row from one BUFx12f, into a six-buffer tree,
and upsizes the channel buffers to BUFx24. It also puts a buffer on each of
the nine scan outputs, which sign-off's electrical check had found driven
straight by their AND gates (4_2_post_tree.log):

.. code-block:: text

   [INFO FLW-0930] post_tree.tcl: 202 leaf nets over 40 um split by 701 buffers
   [INFO FLW-0932] post_tree.tcl: SRAM trunk split by 6 buffers, 11 channel buffers upsized
   [INFO FLW-0933] post_tree.tcl: 9 scan output buffers

The hold stage then placed 1,139 cells at SS and 6,267 at FF (7,406 in all,
7,744 for the same RTL without the split).

2. Repair after global routing
==============================

On sign-off's extraction of route-third, the worst setup path went from the
reset flop u_clocks.rst_div into a shadow-bank clock-gate enable through a
NAND2x1 carrying 26 fF at 429 ps of slew. On global-route parasitics of this
pass the same enables missed by 81.7 ps at SS, through placement buffers too
weak for their routed loads and a NAND2x1 four wire buffers away from its
gate. A hook after global routing (flow/grt_repair.tcl) runs repair_design
with 20% slew and capacitance margin and then repair_timing for setup, and
routes the changed nets incrementally (5_1_grt.log):

.. code-block:: text

   [INFO RSZ-0034] Found 357 slew violations.
   [INFO RSZ-0039] Resized 72 instances.
   [INFO RSZ-0038] Inserted 445 buffers in 257 nets.
   [INFO RSZ-0094] Found 67 endpoints with setup violations.
   [INFO RSZ-0051] Resized 100 instances: 34 up, 0 up match, 0 down, 66 VT

The following table gives the global-route database in a session with the
slow corner alone, func mode, global-route parasitics. The first build of
this pass had the leaf split and repair_design, but neither the SRAM feed nor
the scan output buffers nor repair_timing. The second is the run's own.

============================  =================  =================
Figure                        First build        Run route-fourth
============================  =================  =================
Setup WNS at SS               -81.7 ps           +16.1 ps
Setup TNS at SS               -491.3 ps          0
Overflow                      0                  0
Wirelength                    733,627 um         730,815 um
============================  =================  =================

At TT, 22 register and SRAM
clock pins stay over 60 ps on global-route parasitics, all of them SRAM clock
pins (104 to 177 ps) but one. Upsizing the channel buffers did not help,
and the trunk's new tree shows 253 ps at its first two inputs, so the wires
of the SRAM feed are the cause. That is open.

3. Detailed routing
===================

The router now runs to its own end, and writes a database after each pass.
At twelve threads (part of the time beside a CI run) it went as follows
(5_2_route.log):

=====  ==========  ===========
Pass   Minutes     Violations
=====  ==========  ===========
0      57          21,672
1      76          2,578
=====  ==========  ===========

The violations after pass 1 lie mostly on M2 (eolKeepOut 633, Recheck 306,
EOL 135) and M3 (Metal Spacing 333). Pass 2 was still running when the
session's time for sign-off came. The layout of this run therefore takes pass
1 as it stands (``make route-from-pass DROUTE_PASS=1``, in a copy of the build
so that the router could go on), with the ECO stage measuring only
(TIEQ_ECO_REPAIR=0 on the command line), because the ECO's own detailed route
would otherwise start on all 2,578 violations.

4. ECO measurement on the extracted database
============================================

The ECO stage's extraction of the pass-1 wiring gave the following worst
slacks (5_4_eco_slow.log, 5_4_eco_fast.log):

.. code-block:: text

   [INFO FLW-0920] eco.tcl: slow routed, setup 19.1 ps, hold -68.5 ps
   [INFO FLW-0920] eco.tcl: fast routed, setup 347.6 ps, hold -77.6 ps

Setup now meets at SS, where route-third missed by 170 ps. Hold misses
remain, and the ECO's hold cells were not placed, since its detailed route
would have run over the whole block.

5. Sign-off
===========

The whole run (``signoff run signoff/tieq.toml -j 6 --record``) ran on the
GDS of this pass beside the router, so that the router was stopped by the
kernel for memory during its third pass (see section 7). Its figures are in
runs/signoff.csv and its console output in runs/signoff_route_fourth_excerpt.txt.
The following table compares the checks that differ from run route-third.

===========  =====================================  =====================================
Check        Run route-third                        This run
===========  =====================================  =====================================
slack        setup -170.0 ps at SS (64 endpoints),  setup met (+19.1 ps at SS); hold
             hold -73.0 / -66.3 / -66.5 ps          -68.5 / -73.4 / -77.6 ps at SS / TT /
                                                    FF (253 / 450 / 1,209 endpoints)
clocks       239 pins over 60 ps (162 ps worst)     3 pins over 60 ps (81.5 ps worst)
electrical   591 slew pins at SS (0.526 ns), one    7 slew pins at SS (0.3227 ns), 17 at
             load, 9 scan outputs unbuffered        FF (0.3258 ns); load and port buffers
                                                    pass
lvs          770 shorts, 18 missing shapes          64 shorts, 16 missing shapes
routing      first-pass wiring                      7,966 corner-spacing misses (M3 4,761,
                                                    M4 2,408), 133 cut spacing, 2 cut
                                                    shorts
drc          V1.M2.EN.2 26,335, M3.S.6 1,708        V1.M2.EN.2 27,179, M3.S.6 1,502,
                                                    M2.S.6 168
bench,       test=collide fails (DR-16, DR-17),     pass (98.18% lines, 95.14% branches,
coverage,    coverage and mutants cannot run        30 of 30, 20 of 20)
mutants
gatesim      test=collide fails on both netlists    pass
rtl          50 extractor registers pair wrongly    pass
===========  =====================================  =====================================

Static IR drop with the bump sources is 0.76% on VDD and 0.90% on VSS. The
hold misses are now the only timing misses. The worst runs from one shadow-bank
register to another behind a different clock gate (skew_fraction QN to SI, a
scan path that func mode times too), where the leaf split added a buffer
stage to some trees and not to others. The ECO stage repairs exactly these,
once the route is clean.

Two findings change the plan for routing. The M2 enclosure of V1 did not fall
at all from the first pass of route-third (26,335) to the second pass here
(27,179), so it is not a matter of unfinished passes. The router's own count
holds no corner spacing, while sign-off's routing check finds 7,966 such
misses, 7,584 of them between two signal nets. Both are to be traced on a
few marked places before the next full route.

6. Own scripts on the final database
====================================

The scan shift simulation passed on all nine chains (9,104 flops), the
four-state and 100-reset simulations passed, and the SLVT share is 0.27%.
The clock report ran on sign-off's extraction (runs/clock_report_fourth_excerpt.txt)
and fails as before. At SS the insertion delay is 484, 442 and 528 ps for
clk_dsp, clk_div2 and clk_div4 against 350, 420 and 420 ps, the skew 100, 76
and 178 ps against 80 ps, and the clk_dsp to clk_div4 crossing 131 ps. The
split leaves made the shadow bank's registers the latest clk_div4 sinks. The
crossing report (runs/crossing_report.txt) gives the same worst slacks as
sign-off: +19.1 ps of setup (clk_dsp to clk_dsp at SS) and -77.6 ps of hold
(clk_div4 to clk_div4 at FF).

7. Not done, and next
=====================

The router's third pass was at 50% with 2,185 violations after 36 minutes
when the kernel stopped it for memory beside the sign-off run. Its databases
after passes 0 and 1 stay in the build folder. After the sign-off run,
``make route-resume DROUTE_PASS=1`` was started on the second at ten threads.
It was stopped when its first pass had reached 30% with 1,030 violations
after 16 minutes, at about the pace of the first run's pass 0, so the router
seems to route again from the guides rather than keep the pass's wiring. That
was not measured to the end. The global-route database was put back in the
build folder. The ECO
stage's hold cells, its incremental detailed route and the full `make
signoff` from a clean checkout have not run on this design.

The next pass should, in order: trace the V1 enclosure and the corner
spacing on a few marked places, finish the route from pass 1, run the ECO
with its hold cells, and then balance the split shadow-bank leaves against
the other clk_div4 registers, so that fewer hold cells are needed.
