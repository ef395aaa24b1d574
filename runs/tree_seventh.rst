.. ==========================================================================
.. tree_seventh.rst  Clock tree edits measured on route-sixth's saved tree
.. ==========================================================================

=====================================
Clock tree edits on a saved tree
=====================================

1. Method
=========

The tree stage saves the tree as the builder made it (4_1_cts_tree.odb)
before flow/post_cts.tcl edits it. Each trial below read route-sixth's
saved tree, ran flow/post_cts.tcl up to its repair section (about five
minutes at four threads), and was read by scripts/clock_report.tcl, which
takes the platform's wire estimate and one corner a session. The figures are
on placement parasitics, so they are lower than on sign-off's extraction:
route-sixth's tree read 106.8 ps of clk_div4 skew here and 149.4 ps after
routing. Hold repair, the hold stage and routing were not run on any trial.

2. Causes
=========

The clock report and the route-sixth extraction gave four causes.

- The SRAM row's clock pins lie at the top of the macros, 45 um above the
  nearest row. A BUFx24 under the row fed two facing SRAMs through 1.4
  kohm of channel wire, which gave 93 to 147 ps of slew at their pins (TT,
  extracted) from 10 ps at the buffer.
- The shadow bank's gated leaves spread over up to 57 x 33 um with a dozen
  registers on one BUFx12f, and 78 such leaves held 487 of the 508 register
  clock pins over 60 ps at TT.
- Inside the ungated clk_div4 register subtree, clkbuf_1_0_0_clk_div4_regs
  (BUFx8) stood 55 um from its 13 loads, and one of its leaves took 143 ps
  of wire at SS.
- The SRAM arrival step delayed all SRAMs together, so the fir tap-set pair
  stayed 41 ps ahead of the others.

3. Trials
=========

Each row adds to or changes the row before it, and gives clk_div4 skew and
the clk_dsp to clk_div4 crossing at SS and FF, and the SS insertion delay
of clk_div4, in ps.

====  ==================================================  ============  ============  =========
Row   Change                                              div4 skew     crossing      div4 ins.
====  ==================================================  ============  ============  =========
0     route-sixth as built                                106.8 / 98.9  66.5 / 76.2   385.8
1     one feed buffer a SRAM with a three-track rule,     96.7 / 102.6  61.9 / 71.9   394.4
      leaves over 45 um split into siblings, wide weak
      trunk buffers upsized, SRAM branches balanced
2     row 1 and trunk buffers moved to their loads        119.7 / 107.2 89.6 / 78.7   413.1
3     row 1 with a 24 ps delay step (15 ps overshot)      92.0 / 100.7  78.9 / 79.6   394.4
4     row 3 and repeaters at far trunk loads              120.3 / 114.9 100.4 / 92.0  419.8
5     row 3 and early leaves padded on the M5 estimate    94.9 / 102.6  78.9 / 79.6   394.4
6     row 5 on the platform's clock wire, every clock     68.5 / 85.0   63.5 / 74.3   394.4
7     row 6 for the divided clocks only, goal 55 ps       61.1 / 85.3   78.9 / 79.6   394.4
8     row 6 for the divided clocks only, goal 70 ps       72.2 / 87.9   78.9 / 79.6   394.4
====  ==================================================  ============  ============  =========

Rows 2 and 4 moved wire from a buffer's output to its input, or added a
stage, and made the late end later; they were dropped. In row 5 the padding
step saw no early leaf, because on the M5 wire estimate that sized the tree
the latest clk_div4 sink read 356 ps. On the platform's estimate it reads
421 ps, and row 6 padded 66 clk_div4 leaves. Row 6 also padded 602 clk_dsp
leaves, because the registers that OpenSTA gives for clk_dsp include the
divided clocks' registers, so row 8 pads the divided clocks only. Row 7
needed 693 delay cells for 11 ps less skew at SS and none at FF.

Row 8 is the committed tree stage: 189 leaves split by 384 buffers, 11
trunk buffers upsized, 20 SRAM branch delay cells, and 352 leaf delay
cells. clk_dsp keeps 333.8 ps of insertion and 40.2 ps of skew at SS,
clk_div2 361.1 ps and 63.5 ps. The clk_div4 skew at FF (87.9 ps) still
misses 80 ps. Its early end is the shadow bank's gated leaves, which the
padding step, measuring at SS, does not move enough at FF.

4. Later rows
=============

The following rows change the tree stage after route-seventh and were run
from route-seventh's detailed placement through global routing
(hold_classes.rst, clock_calibration.rst). They leave the tree's arrivals on
the placement estimate as in route-seventh (clk_div4 skew 72.0 / 79.3 ps,
crossing 86.1 / 77.6 ps, clk_div4 insertion 404.3 ps at SS), so the columns
here give what they do change.

====  ==================================================  ==========  =============  ===============
Row   Change                                              Hold cells  Global route   Gate output
                                                                      um             guide / box
====  ==================================================  ==========  =============  ===============
9     route-seventh (row 8 in its own flow)               8,404       770,912        1.98
10    repair after the tree for setup only (trialA)       5,762       760,159        1.92
11    row 10 and no non-default rule on the tree          5,762       686,775        1.56
      (trialC)
====  ==================================================  ==========  =============  ===============

Row 11 is the tree stage of the next run.

5. Not measured here
====================

Clock slew was not read on these trials, since the placement estimate does
not show the channel wire to the SRAM pins. The flow run after these edits
gives the tree's figures on sign-off's extraction.
