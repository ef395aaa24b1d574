.. ==========================================================================
.. route_second_pass.rst  SRAM clock feed, hold stage and routing
.. ==========================================================================

==============================================
Second pass: SRAM clock feed, hold and routing
==============================================

This pass rebuilt every stage from synthesis on an empty build folder, with
the RTL of commit 0fc5af4 and the flow of commit 94dba38. Clock and timing
figures are the flow's own or the project's scripts', named with each table.
Sign-off figures are in section 4.

1. SRAM clock feed
==================

In the first pass each SRAM hung on its own buffer from a leaf net of the
clk_div4 register tree. Those buffers stood at the SRAMs, 50 to 76 um from
the tree, and their input wire made the residual-store flops on the same nets
the latest clk_div4 sinks. The SRAM clock pins now have a small tree of their
own: a BUFx12f beside the clk_div4 root gate, a BUFx12f trunk under the middle
of the macro row, and one BUFx8 under each pin channel clocking the two SRAMs
that face each other across it (eleven channel buffers for 22 SRAMs). The
SRAMs need 50 ps of input hold, so their clock is set 40 ps ahead of the mean
clk_div4 register arrival. The flow's log (4_1_cts.log) shows that the feed
met that target with no delay buffer:

.. code-block:: text

   [INFO FLW-0914] post_cts.tcl: mean clock arrival (ps) clk_dsp 422.5 clk_div2 398.6 clk_div4 400.8
   [INFO FLW-0916] post_cts.tcl: SRAM clock arrival 379.2 ps, target 378.6 ps

The following table compares scripts/clock_report.tcl on the clock-tree
databases of both passes (placement parasitics, derates off).

=====================================  ===========  ===========  ========
Figure at SS                           First pass   This pass    Target
=====================================  ===========  ===========  ========
Insertion clk_dsp                      490 ps       490 ps       350 ps
Insertion clk_div2                     445 ps       445 ps       420 ps
Insertion clk_div4                     570 ps       484 ps       420 ps
Skew clk_dsp                           n/a          71 ps        80 ps
Skew clk_div2                          n/a          65 ps        80 ps
Skew clk_div4, SRAM pins included      189 ps       151 ps       80 ps
Skew clk_dsp to clk_div2 at crossings  51 ps        51 ps        80 ps
Skew clk_dsp to clk_div4 at crossings  133 ps       96 ps        80 ps
=====================================  ===========  ===========  ========

At FF the insertion delays are 316, 286 and 330 ps, within their targets, and
clk_div4 skew is 111 ps. The clk_div4 skew is now set by the SRAM pins, which
are early by design, against the latest residual-store flop (ce[15]). The
insertion delays at SS remain over their targets in every clock.

2. Hold stage
=============

Hold repair after the tree stopped at its cap of 6% of the instances (4,295
buffers) with 3,850 endpoints failing at first. The resizer then spent about
one minute for every 65 endpoints, and on global-route parasitics about one
minute for every 30, which made a full repair at either stage longer than the
detailed route. A hold stage (flow/hold_fix.tcl) now follows the tree. In each
round it finds every endpoint under the 8 ps margin, puts one BUFx2 in front
of it (one buffer for the failing loads of one net) where the endpoint's setup
slack is at least 60 ps, and times once. Its log (4_2_hold.log):

.. code-block:: text

   [INFO FLW-0930] hold_fix.tcl: round 1, 4690 endpoints under the margin, 4550 buffered, 0 without setup slack, 0 ports
   [INFO FLW-0930] hold_fix.tcl: round 4, 1384 endpoints under the margin, 1325 buffered, 0 without setup slack, 0 ports
   [INFO FLW-0930] hold_fix.tcl: round 8, 54 endpoints under the margin, 54 buffered, 0 without setup slack, 0 ports
   [INFO FLW-0931] hold_fix.tcl: 12323 hold buffers

The stage took about five minutes. Every endpoint had the setup slack for its
buffers. Most of them are scan inputs, whose shift paths have no logic between
flops. The count is high because every round adds the same small delay and
some endpoints needed eight rounds. A delay cell would need fewer, but the
platform bars the HB cells through its don't-use list, which the project keeps.

The following table gives timing of the global-route database, one corner a
session in the func mode, with placement parasitics
(build/flow/reports/grt_corner_SS.log and _FF.log).

=======  ===================  ==================  ==================  =================
Corner   Setup WNS, first     Hold WNS, first     Setup WNS, this     Hold WNS, this
=======  ===================  ==================  ==================  =================
SS       +18.8 ps             -160.3 ps           +18.8 ps            +9.0 ps
FF       +381.2 ps            -156.8 ps           +383.3 ps           -8.2 ps
=======  ===================  ==================  ==================  =================

The hold misses left at FF are five clk_div4 scan inputs in the adaptation
control (u_lms.issue_wait[0], u_tapset_store.fir_pending[0] and three more),
at up to -8.2 ps, which ran out of rounds. Global routing ended with no
overflow (5_1_grt.log, 9 min): M2 37.5%, M3 32.1%, M4 28.5% of their
resources. The database then held 85,877 instances, 22 of them macros.

3. Detailed routing
===================

Detailed routing of this database ran twice at eight threads, and neither run
finished its second iteration in the session. The first run was stopped in
its second iteration, which had reached 10% after 7 minutes and was heading
for about 70. The second was started with DETAILED_ROUTE_END_ITERATION = 1
to get a routed database sooner, but the router counts that setting from
zero and went on into the same second iteration. Both first iterations gave
the same result (5_2_route.log):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29496.
   [INFO DRT-0267] cpu time = 08:51:10, elapsed time = 01:08:22, memory = 25758.82 (MB), peak = 28497.96 (MB)

The first pass's router had 16,430 violations at 80% of its first iteration,
against 17,217 here, so the 12,323 hold buffers are not the main cause. The
router's table after the first iteration (runs/droute_excerpt.txt) puts 17,051
of the violations on M2, 6,943 on M3 and 4,063 on M4, and almost none above.
On M2 they are mostly end-of-line keep-outs (7,824), rechecks (4,110), shorts
(2,856) and end-of-line spacing (1,561). The wiring is just as low: M2 to M4
carry 451,355 of 535,882 um, M5 and M6 about 84,000 um, and M7 870 um, with
504,052 vias from M2 to M3. Global routing shows no overflow and M2 at 37% of
its resources, so the crowding is local, at the cell pins. The second
iteration had brought the count to 22,138 at 30% when it was stopped for the
end of the session. Until the router finishes with few violations, there is
no routed database, no GDS and no whole sign-off run. The next run should
take capacity off M2 and M3 in global routing, so that longer nets climb to
M5 to M7, and spread the cells around the densest pins; both are judged at
global routing before the router starts again.

4. Sign-off
===========

Sign-off ran on the global-route database only, for the checks that read the
netlist or the placement (``signoff run --only`` with the database given as
build/flow/grt.odb, output in build/signoff/grt_logic). Its results are given
in the following table.

===========  ========  ==============================================================
Check        Result    Items that failed
===========  ========  ==============================================================
placement    pass
size         pass
structure    pass
macros       pass
crossings    pass
equiv        pass
gatesim      fail      test=collide on both netlists, as on the RTL (DR-16, DR-17)
rtl          fail      50 of 9,178 registers, all in the extractor's product array
grid         fail      33,246 supply pins of hold buffers on no net
===========  ========  ==============================================================

The rtl failure is a naming fault. Synthesis splits the 16-word product array
into two halves named product[0] and product[1], whose bit names collide with
the RTL's word names, so the check pairs 14 registers with the wrong RTL bits
and 36 accumulator registers behind them do not match. The grid failure comes
from the hold buffers of the tree stage and the hold stage, which reach the
rails by abutment but were never connected to the supply nets in the database.
The ECO stage now runs global_connect (commit c01b837), which has not run yet.

5. Clock insertion delay
========================

The clock path to the u_clocks.rst_div flop at SS, with the 5% late derate
and placement parasitics, was read on the hold-stage database. It arrives at
458.5 ps and shows where the delay goes, in ps:

.. code-block:: text

   clk_dsp (in)                                    30.9
   clkbuf_0_clk_dsp, clkbuf_1_0__f_clk_dsp        58.5   tree ahead of the root buffer
   u_clocks.u_dsp_root.u_cell (BUFx4f, RVT)        55.6   81.6 ps output slew
   delaybuf_12 .. delaybuf_16                     114.0   balancing against gated branches
   clkbuf_regs_0 .. clkbuf_leaf_20 (6 levels)     199.0

The tree builder balances the ungated registers against the branches behind
the unit clock gates (u_inner.u_coef_gate and others) with five delay buffers,
and builds two levels of its own ahead of the root buffer. The RVT root buffer
drives its loads with a slow edge. Each of these is a cause to remove before
the 350 ps target can be met. None was changed in this pass.

6. Not done in this pass
========================

The ECO stage, the GDS, the whole sign-off run, the routed layout picture and
the own scripts on the final database (scan shift, clock report, SLVT share,
crossing report) did not run, since no routed database exists. The static IR
drop with the bump sources is unmeasured.
