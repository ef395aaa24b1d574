.. ==========================================================================
.. route_seventh.rst  Run route-seventh: grid, tree, scan order, hold, ports
.. ==========================================================================

==================
Run route-seventh
==================

1. What changed
===============

Run route-seventh is ``make signoff FLOW_THREADS=12 JOBS=12`` in a clean
clone, with the build folder empty at its first start, last started at
commit 7238afd. Against route-sixth it changes five things, each from a
record of its own.

- The core grid's M5 pairs stand 5.4 um apart instead of 2.16 um
  (route_markers.rst).
- The tree stage gives each SRAM its own feed buffer and a three-track rule,
  splits wide leaves into siblings, upsizes weak wide trunk buffers, balances
  the SRAM branches and pads early divided-clock leaves (tree_seventh.rst).
- Scan chains take a clock gate's flops together within 20 um columns.
- The hold stage and the ECO share one hold-cell procedure, and a scan hop
  between two clock nets takes a 15 ps margin in the hold stage.
- Every port's driver is placed and held at its pin (port_drivers.rst).

The RTL is the frozen one: the phase load in reset was taken out after its
review (reset_phase_netlist.rst).

2. Attempts
===========

The run was started four times from the same clean clone. The make target
reruns only the stages whose inputs changed, so the later starts took the
earlier stages as built.

=======  ==========================================  ================================================
Commit   Change at the start                         Result
=======  ==========================================  ================================================
d06ce8a  first start                                 hold stage placed 9,391 cells at FF with a 25 ps
                                                     margin on every scan input; stopped
9d8342f  margin only on hops between clock nets      global routing did not remove its overflow in 66
                                                     iterations and dropped 23 root rules; stopped.
                                                     The chains, taking each gate's flops in loop
                                                     order, had grown from 21,214 to 75,839 um and the
                                                     placement wiring by 12.8%
4331cb8  gate's flops together within 20 um only    global routing converged in 11 iterations, but
                                                     the incremental route after the repair stopped
                                                     on four gcells one track over above the shadow
                                                     bank (GRT-0116); stopped
7238afd  incremental routes keep residual overflow   this record
=======  ==========================================  ================================================

3. Placement, tree and hold
===========================

Placement wiring is 419,177 um after detailed placement, 2.1% above the
grid trial's 410,368 um, from the longer chains (31,108 um against 21,214
um) and the port cells. The 372 port cells stand at most 3.67 um from their
pins. Scan hops between clock gates fell from 3,355 to 1,423.

The tree stage split 190 leaves with 391 buffers, upsized 11 trunk buffers,
put 20 delay cells on early SRAM branches and 490 on 415 early clk_div4
leaves, and its hold repair stopped at its cap of 4,166 buffers. The hold
stage then placed 76 cells at SS and 4,162 at FF, for 8,404 hold cells in
all against route-sixth's 8,251.

The project's clock report on the hold-stage database (route-sixth: its
tree-stage database; placement parasitics, derates off) gives the following
figures at SS and FF, in ps.

==========================  ==============  ==============  ======
Figure                      route-sixth     route-seventh   Limit
==========================  ==============  ==============  ======
clk_dsp insertion           336.4 / 240.9   336.2 / 242.6   350
clk_div2 insertion          362.6 / 262.8   360.6 / 265.1   420
clk_div4 insertion          385.8 / 299.2   404.3 / 301.7   420
clk_dsp skew                42.8 / 38.1     46.8 / 45.5     80
clk_div2 skew               62.8 / 67.4     65.6 / 68.0     80
clk_div4 skew               106.8 / 98.9    72.0 / 79.3     80
clk_dsp to clk_div2         54.8 / 51.8     53.8 / 39.4     80
clk_dsp to clk_div4         66.5 / 76.2     86.1 / 77.6     80
==========================  ==============  ==============  ======

The clk_div4 skew now passes on this estimate. The clk_dsp to clk_div4
crossing misses by 6.1 ps at SS, from the shadow bank's gain registers of
path 15 into the inner equalizer's coefficients; it was not traced further. route-sixth's figures rose by
43 ps of clk_div4 skew from this estimate to sign-off's extraction, so the
figures of this table are not a verdict.

4. Global routing
=================

The first global route removed its overflow in 11 extra iterations, as
route-sixth's did, with 770,912 um of wire (route-sixth 730,905 um, the grid
trial 719,578 um). M2 to M4 carry 52.4%, 45.4% and 47.4% of their capacity.
The repair then inserted buffers on 309 nets with slew misses and repaired
48 setup endpoints, and its incremental route left four gcells one track
over above the shadow bank, on the split leaves and root nets of the gated
shadow-bank trees. Those are left to the router. Setup after the repair is
+9.3 ps at SS (route-sixth +50.4 ps) and hold -133.5 ps, both from the
flow's session with both corners loaded, which overstates hold at FF.

5. Detailed routing
===================

The router's first pass ran at twelve threads from 20:31. Its running counts
(before the check that ends each pass) are compared in the following table
with route-sixth's and the grid trial's at the same points of the pass.

==========  ===========  =========  =============
Pass done   route-sixth  grid-5p4   route-seventh
==========  ===========  =========  =============
30%         4,305        3,922      4,985
60%         8,102        7,469      9,268
==========  ===========  =========  =============

The session's time ran out before the pass ended: the run was stopped
after 40 minutes of routing, at 70% of pass 0 (still 9,268), so its count after
the pass is not known. At 60% it stands 14% above route-sixth and 24% above
the grid trial. The likely cause is the longer wiring (770,912 um of global
route against 719,578 um for the grid trial), from the longer scan chains,
the 391 leaf siblings and the 510 clock delay cells over the same rows, but
the parts were not separated.

6. Detailed routing to its end
==============================

The detailed route was started again on the same global-route database
(build of commit 7238afd, stage inputs unchanged through commit e6fac00) at
twelve threads, at 22:40, with nothing else changed and only two-thread
trials and simulations beside it. ``make droute-passes``
(scripts/droute_passes.py) reads the router's log into the following table.

====  ==========  =======  =======  ==============================================================
Pass  Violations  Minutes  Peak GB  Largest classes
====  ==========  =======  =======  ==============================================================
0     21,748      84.0     27.2     Recheck 7,535, eolKeepOut 6,532, Metal Spacing 2,950, Short 2,615
1     2,278       134.9    31.9     eolKeepOut 879, Metal Spacing 457, Recheck 428, EOL 177
2     1,196       93.5     31.9     eolKeepOut 403, Metal Spacing 266, Recheck 225, CutSpcTbl 97
====  ==========  =======  =======  ==============================================================

Pass 3 had started when the session ended, and the run was stopped there
after about 5 h 25 min of routing (312 minutes in the three finished passes).

M2 holds 48% of the violations after passes 0 and 1, and 45% after pass 2. Route-sixth's passes took
47, 65 and 44 minutes for 20,512, 2,235 and 1,326 violations. Here pass 0
took 84 minutes for 6% more violations, pass 1 135 minutes for 2% more and
pass 2 94 minutes for 10% fewer, so the time per pass grew far more than the
count. The first pass
stalled in two parts of the die (60% to 70% of the pass took 18.5 minutes,
80% to 90% took 28.5). The router writes a database after each pass
(droute_passes/drt_iterN.odb), so the next session can go on from the last
one (``make route-resume DROUTE_PASS=N``).

The next session started ``make route-resume DROUTE_PASS=2`` at twelve
threads at 04:30 on 22 December, in a worktree at commit e6fac00 on the same
build folder. With the pass-2 wiring as its input the router does not go on
from pass 3: it starts its schedule again at pass 0, whose first three passes
rip up every net in each tile, and it carries the old wiring through them.
Its pass 0 was 4.5 times slower than the run from global route at the same
point (30% of the tiles after 26.8 minutes, against 6.0; 27.4 GB against
20.6 GB), with only the first stages of the next full build beside it at
nice 10. Going on this way would have repeated the three passes that had
taken 5 h 12 min, so the run was stopped after 34 minutes, at 05:04. The
route-seventh stage inputs are superseded on main (register-port fix, tree
stage without the non-default rule and without its hold repair), and two
routers of this size cannot run side by side (32 GB each on a 48 GB
machine), so the machine went to the clean-checkout ``make signoff`` of
main instead. Route-seventh has no finished route, and none of its
post-route checks were run. The log of the resumed run is kept with the
build (logs of the 5_2_route step).

The router's report after pass 1 was mapped by ``make marker-map`` on the
global-route database. Of the 2,278 markers, 1,104 are on M2, 447 on M3 and
436 on M4, and 97% lie in the core away from the SRAMs. The following lines
of the map point at what the later passes must clear.

- M3 and M4 markers sit on the M5 stripes' via stacks: within 0.3 um of a
  stripe lie 80% of the M3 spacing markers (ratio 4.79 against the row
  area), 88% of the M3 shorts (5.24) and 74% of the M4 shorts (4.44).
- Scan flops that abut another cell carry 2.73 times their share of
  markers, against 0.45 with a gap. The abutting sides of the clock buffers
  BUFx12f (4.82) and BUFx4f (4.54) and of ICGx4 (7.71) stand out as well.
- Pin access at the inner inputs of the complex gates remains: OA211x2 B
  (ratio 4.82), OA22x2 A2 (4.92), AO221x1 C (3.49), and the scan flop's SE
  pin with 77.5% of that master's markers.
- Bins of 60% to 80% cell density carry 2.4 times their share.

These point at padding for the scan flop and the clock cells and at the
complex gates, both changes of placement or synthesis that must be judged at
the router's end.

The map of the markers after pass 1 (M2 red, M3 blue, M4 green, other layers
orange, SRAMs grey), written by scripts/marker_map.py, shows them crowded in
the middle third of the core, under the SRAM row's centre.

.. image:: route_seventh_pass1_markers.png

7. Not run
==========

The ECO stage, the final database, the GDS, the whole sign-off run, the
project's own checks on a final netlist and the views with their read-back
were not reached in this session, so no figure of route-seventh is on
extracted parasitics.
