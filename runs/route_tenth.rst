.. ==========================================================================
.. route_tenth.rst  Run route-tenth: make signoff of main from a clean clone
.. ==========================================================================

==================
Run route-tenth
==================

1. The run
==========

Run route-tenth is ``make signoff FLOW_THREADS=12 JOBS=12`` in a clean clone
of commit 16edd53 (route-ninth's flow, with an ECO stage that logs a net
left without wire and writes its database before stopping), with an empty
build folder. From 18:31 to 18:52 a global-route trial at three threads ran
beside it (section 5), so the global route and the first half of the
detailed route shared the machine.

The following table gives the stages, from the result files' times.

=====================  ===========  ===============================================
Stage                  Minutes      Result
=====================  ===========  ===============================================
Synthesis              4.2
Floorplan              1.7          248.832 x 139.860 um (34,802 um2)
Global placement       9.7
Detailed placement     2.9
Tree                   8.0          208 wide leaves split, 167 early clk_div4
                                    leaves delayed by 168 cells
Hold                   4.0          597 cells at SS, 4,893 at FF
Global route           9.5          682,278 um, overflow 0
Detailed route         36.0         1 violation after 60 passes (router 30.7
                                    minutes, peak 14.4 GB)
ECO, first start       44           stopped on one net without wire (section 2)
=====================  ===========  ===============================================

The tree, hold cell counts and global-route length equal route-ninth's, as
the same inputs at the same thread count should give. The stages ran about
twice as long as route-ninth's on its idle machine; the router's 60 passes
against route-ninth's 46 ended on the same single spacing violation.

2. The ECO stage's net without wire
===================================

The ECO read setup +24.0 ps and hold -19.1 ps at SS and -24.4 ps at FF on
the routed database's extraction, placed 35 + 1,048 hold cells (the same as
route-ninth), and the placement check after them passed. After the route,
and after a second guided route of its own, one net had no wire again:
holdeco_slow_1net_1212686, from the slow session's BUFx2 holdeco_slow_1_1212687
(Y pin at x 222.949 to 223.056 um, y 92.097 to 92.313 um, orientation MX) to
the SI pin of u_adapt.u_residual_store/g_bank[14].read_word[6] (x 222.779 to
222.908 um, y 91.906 to 92.007 um). The pins do not touch; they lie in
neighbouring gcells (0.57 um). The stage's log gave the net **0 guides**.

On the stopped database (5_4_eco_failed.odb), 903 of the 1,083 ECO nets span
two or more gcells and 179 lie in one; every one of them has guides and wire
except this net. A session that reads the database, starts an incremental
global route, connects the net's two pins again and ends it reports
"rerouting 0 nets": an incremental global route that starts in a session
with no global route of its own routes only the nets that its callbacks
mark, and connecting pins again marks nothing. The previous fix (046dcc9,
connect every new pin again ahead of the end of the incremental route) so
did nothing, and this net was missed by whatever marked the others.

A full global route on the same database (``pin_access`` and
``global_route`` with the global-route stage's layers and capacities) gave
the net two guides and left no signal net without guides. Commit 98378f3
makes the ECO stage do that: after the hold cells are placed and every
signal wire is removed, the block is routed globally again in full, then
in detail. The ECO stage of route-tenth was started again at 98378f3 on the
same routed database (the stages before it are unchanged by content).

3. Clock figures on the routed database
=======================================

``make clock-report`` on the routed database with the ECO stage's extraction
(before the ECO's cells; derates off):

====================================  =========  =========  =======
Figure                                SS, ps     FF, ps     Limit
====================================  =========  =========  =======
insertion clk_dsp                     352.5      251.2      350
insertion clk_div2 / clk_div4         313.1 / 395.0  207.4 / 274.0  420
skew clk_dsp                          85.3       77.6       80
skew clk_div2                         51.2       40.8       80
skew clk_div4                         116.0      89.5       80
crossing clk_dsp to clk_div2          34.0       28.1       80
crossing clk_dsp to clk_div4          109.7      90.9       80
====================================  =========  =========  =======

This is worse than route-eighth's (clk_div4 83.9 / 95.4 ps). The clk_div4
sinks at SS lie mostly between 300 and 350 ps (p5 302.7, median 325.3, p95
361.7 ps); the SRAM clock pins come first (279.1 to 300 ps) and 233 sinks
lie after 360 ps, up to 395.0 ps, all on the shadow bank's gated leaves.
The clk_dsp late end is the inner equalizer's gated coefficient leaves (335
to 352.5 ps against a bulk of 270 to 300 ps).

Cause of the late tail. Each shadow-bank clock gate drives one buffer,
which the tree stage's leaf split (flow/post_cts.tcl, "Wide tree nets") left
driving all the split leaves of the gate's registers, spread over some 90 x
40 um. For the skew gate of g_path[23] that net runs 264 um, with 47 fF and
5.2 kohm on extraction; the buffer's output slew is 60 ps and its farthest
leaf's input arrives 60 ps after it (84.3 ps from the buffer's output to the
leaf's output). Of the 156 clock gates, 96 drive such a net over a box of
more than 90 um (half perimeter), the longest 284 um. The coefficient tree
of the inner equalizer has the same one level higher (14 leaves, 61 fF, 61
ps).

Estimate against extraction (``make clock-compare``, route-tenth's routed
database): the tree stage's placement estimate (51 ohm/um clock wire) gives
clk_div4 skew 72.1 ps where the extraction gives 116.0, and per leaf it errs
from -62 to +68 ps: the plain clk_div4 leaves come out 60 ps earlier on
extraction than estimated, the gated shadow-bank leaves up to 65 ps later.
The estimate's latest sink (395.4 ps) equals the extraction's; its error is
in the bulk. So the tree stage's early-leaf padding (goal 70 ps on that
estimate) padded too few leaves and the wrong ones.

4. The ECO stage again, and sign-off
====================================

The ECO stage was started again at commit 98378f3 on the same routed
database (20:17). Its two sessions placed the same 35 + 1,048 hold cells;
the full global route gave 685,876 um with no signal net left without
guides; the detailed route took 23.7 minutes (50 passes, 15,273 / 1,247 /
646 / 17 violations after passes 0 to 3, one at its end, peak 15.5 GB), and
no net was left without wire. The stage took 36 minutes, the final database
and GDS 6.

The whole ``signoff run`` (runs/signoff_route_tenth_excerpt.txt) ended in
SIGNOFF FAIL with 21 checks passed:

- lvs, parasitics, clocks (slew) and goals (die area, 34,802 um2) failed
  only on their pending rows, under which nothing failed any more: the four
  fixes of route-ninth (whole-block ECO route and net check, leaf split
  without the dummy load, SRAM feed rule on M5 to M7, wider outline) hold.
  The rows are removed.
- routing: 1 miss, the router's one leftover M4 spacing beside the west
  SRAM pair (route-eighth: 158). drc passed (0 on the GDS).
- electrical: one clock-gate enable at 351 ps of slew against 320 at SS,
  a NAND2x1 driving 45 um to a gate that the tree stage moved to its
  registers' centre.
- slack: setup +12.0 ps; hold -9.8 ps at SS, -27.5 at TT, -37.3 at FF (115
  endpoints), all on scan and data paths into the shadow bank's gated
  leaves. The ECO stage had removed the clock's wires with the others and
  the clock came out routed differently: against the extraction that the
  ECO used, sign-off's extraction moves each clock sink by -54 to +56 ps
  (3.3 ps on average), and the capture clock of the worst endpoint by +56.1
  ps (361.4 to 417.5 ps). Commit 34628d5 keeps the clock wires in the ECO.
- faults: sram_clock_delay stays open, since the own clock report fails on
  the clean database.
- record: the recorded figures were route-sixth's; runs/signoff.csv now
  holds route-tenth's (scripts/record_figures.py).

The own clock report on the final database with sign-off's extraction
(``tclsh scripts/clock_report.tcl`` with -spef of the run's CORNER.spef):
clk_div4 skew 140.9 ps at SS and 110.3 at FF, clk_dsp to clk_div4 crossing
129.8 and 109.8 ps, clk_div4 insertion 417.9 ps at SS (limit 420); clk_dsp
skew 75.5 / 65.4 ps and insertion 348.5 ps now pass. The clock tree is the
same as in section 3; only its routing differs, and with it the skew by 25
ps. Power 68.9 mW, IR drop, SLVT share and the function checks passed.

The same flow with the clock wires kept (commit 34628d5) was run from
route-tenth's routed database into a build folder of its own (run
route-tenth-eco2); section 7 gives what it reached.

5. Trial on the global route (a local branch, not landed)
=========================================================

A global-route stage that measures each divided clock's leaves on the
global route's own parasitics (SS, derates of the SDC on) and pads the early
ones was run from route-tenth's hold database at three threads. Before any
padding the global route gave clk_div4 registers from 293.1 to 428.5 ps, the
SRAM pins 293.1 to 335.1 ps, and the same late leaves as the extraction
(the g_path[23] skew gate's leaves first, 427.8 to 428.5 ps; 395.0 ps on
extraction with derates off, so the global-route figure, taken back by the 5%
derate, is 13 ps above). With a goal of 55 ps it would have padded 638
leaves with 910 cells, which pads around the late tail rather than removing
it, and cannot bring the clk_dsp to clk_div4 crossing down, since that is
set by the latest clk_div4 sinks against early clk_dsp launch registers.

A second trial split each parent of leaves whose leaves spread over more than
90 um into siblings fed from its own input (96 parents, 96 buffers) before
the root balance. Its global route came out 697,304 um (15,000 more) and its
clk_div4 registers 293.6 to 433.8 ps: the late tail did not move. The clock
path to u_adapt.u_shadow/g_path[0].gain[0] on that global route (SS,
derates off, from the trial's hold database routed again in a session of
its own) shows why: the clock gate (ICGx4) now drives the two sibling
buffers over 31.5 fF of wire, with 93.6 ps of output slew and 38.5 ps of
delay, and the sibling takes 53.7 ps; from the clk_div4 leaf that feeds the
gate to the register it is 118 ps, against 123 ps through the single buffer
on route-tenth's extraction. The split moved the long wire onto the weaker
gate. Neither change is on main.

6. Where the clock work goes next
=================================

The gated subtrees are one level deeper than the plain clk_div4 leaves (a
clk_div4 leaf, the gate, the gate's buffer, the split leaf), and their
registers spread over 90 um; together these put their registers 40 to 70 ps
after the bulk. Measures that follow from the figures above, none yet
tried:

- Feed each clock gate from the input net of the clk_div4 leaf that drives
  only gates (one buffer, about 22 ps, less), so that the gated subtrees
  start earlier.
- Keep the gate's single strong buffer beside the gate and split its load
  one level down, not beside the gate, so the long wire stays on a
  BUFx12f-class driver.
- Pad the remaining early leaves on the global route's parasitics (the
  trial's grt_clock.tcl), which reads the late leaves within 13 ps of
  extraction, against 60 ps errors of the placement estimate.

A third trial took out the 35 tree buffers that fed only clock gates and hung
the 118 gates on their input nets. On the tree stage's placement estimate the
latest clk_div4 sink moved from 395.4 to 413.8 ps and the clk_div2 one from
339.7 to 381.6 ps (the parent nets took the gates' wire), and the trial was
stopped before its global route to free the machine for the ECO run.

Each moves the tree, so each needs a route to be judged on extraction. The
ECO's second route of the same clock tree moved clk_div4 skew from 116.0 to
140.9 ps at SS (section 4), so the clock's routing itself varies by tens of
ps; a measure that holds on extraction has to fix the clock's routes (for
example keep them from the ECO, as main now does) as well as the tree.

7. Run route-tenth-eco2
=======================

Commit 34628d5 (clock wires kept in the ECO) in a clean clone, with
route-tenth's build folder copied up to its routed database; ECO stage at
eight threads from 21:25, beside route-tenth's sign-off and own checks:
35 + 1,048 hold cells as before, final database and GDS at 22:17. Its
whole ``signoff run`` (22:23 to 23:18, beside route-tenth's own checks and a
CI run; runs/signoff_route_tenth_eco2_excerpt.txt) ended in SIGNOFF FAIL with
21 checks passed, the same classes as route-tenth:

- slack: setup +12.9 ps; hold met at SS and TT, -0.7 ps at FF on one
  endpoint of 19,239 (u_adapt.u_residual_store/g_bank[0].write_data[9] into
  its SRAM's wd_in). Keeping the clock's wires removed route-tenth's 115
  misses.
- routing: 5 misses, the router's M4 spacing and 4 M5 spacings between the
  SRAM feed clock nets, whose wide wires the ECO now keeps, and signal nets
  of the ECO's route beside them.
- electrical: 3 shadow-bank pins over 320 ps of slew at SS (328 ps worst);
  route-tenth's enable pin is within on this route.
- lvs, parasitics, clocks and goals fail only on the pending rows that
  route-tenth already showed stale; faults and record as in route-tenth.

The own clock report on its final database with its sign-off extraction:
clk_div4 skew 118.7 ps at SS and 92.0 at FF, crossing 115.0 and 95.1 ps,
clk_dsp skew 87.7 ps and insertion 355.0 ps at SS (route-tenth: 75.5 and
348.5). Its own checks (four-state and 100-reset netlist runs, scan, views)
had not ended when this record was written. runs/signoff.csv holds this
run's figures.
