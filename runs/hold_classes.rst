.. ==========================================================================
.. hold_classes.rst  Hold cells by clock pair, and the tree stage's repair
.. ==========================================================================

==================================================
Hold cells by clock pair, and the tree's repair
==================================================

1. Count by class
=================

``make hold-classes DB=... HOLD_CORNER=FF`` (scripts/hold_classes.tcl)
opens one corner, walks every hold cell (names hold*, from the tree stage's
repair, and holdfix_* or holdeco_*, from the hold stage and the ECO) to the
pins that it serves, and classes each cell by the launch and capture clock of
the worst path into the first register or macro pin that it reaches, and by
scan input (SI) against any other pin. It then takes the hold cells out
again (remove_buffers), estimates placement parasitics, and lists the
endpoints under 8 ps of hold slack by the same classes, with the delay that
they miss. Both tables are on placement parasitics. The stage of a cell is
read from the last part of its name: a first version read the whole
hierarchical name, so 776 hold-stage cells inside u_adapt counted as the tree
stage's on clk_div4 functional paths (2,080 and 7 where 1,304 and 783 are
right); the table below is from the corrected script.

The following table gives the 8,398 hold cells of route-seventh's hold-stage
database (build of commit 7238afd) at FF, split by the stage that placed
them, and the endpoints that miss without any of them at FF and at SS.

==========  ==========  ==========  =====  =====  =====  =========  ==========  =========
Launch      Capture     Path        Cells  Tree   Hold   Misses FF  Missing ps  Misses SS
==========  ==========  ==========  =====  =====  =====  =========  ==========  =========
clk_div2    clk_div2    functional    111      8    103         69       1,071          2
clk_div2    clk_div2    scan          377     25    352        177       1,975         12
clk_div2    clk_div4    functional  1,568  1,568      0        126         889          0
clk_div2    clk_div4    scan           12      7      5          4         142          3
clk_div4    clk_div4    functional  2,087  1,304    783        725      19,259          2
clk_div4    clk_div4    scan        2,190    524  1,666        796      12,360        162
clk_div4    clk_dsp     functional     18      0     18         15          41          0
clk_dsp     clk_div2    functional    430    325    105        152       3,302        103
clk_dsp     clk_div2    scan            7      6      1          3          64          2
clk_dsp     clk_dsp     functional    457    276    181        104       3,530         81
clk_dsp     clk_dsp     scan          991     55    936        219       1,433          7
clk_reg     clk_reg     functional     84     49     35         49         643         21
clk_reg     clk_reg     scan           26      2     24          3           7          0
==========  ==========  ==========  =====  =====  =====  =========  ==========  =========

Another 39 cells (10 tree, 29 hold) serve scan inputs whose worst path has no
clock. No path runs from clk_dsp to clk_div4 in this design. The crossings into
clk_div4 come from clk_div2, and without hold cells only 130 of them miss at
FF, by 7 ps on average. The class that dominates is inside clk_div4: 1,521
endpoints and 31,600 ps, two thirds of all the delay missing at FF, at a
clk_div4 skew of 79.3 ps at FF on the same parasitics (route_seventh.rst,
section 3).

The tree stage placed 4,166 cells, its cap of 6% of the instances. 1,568 of
them sit on clk_div2 to clk_div4 paths, where only 126 endpoints miss at FF,
and 1,304 on clk_div4 functional paths. That repair times both corners in one
session, where each divided clock carries the slow corner's latency up to its
root gate at FF too (route_third_pass.rst found the same for the hold stage), so
it repairs misses that a session with the fast corner alone does not see.
Which of its cells a one-corner session needs was not separated.

2. Repair without the tree stage's hold
=======================================

Trial trialA took route-seventh's detailed placement (same inputs up to the
detailed-placement stage) and changed only the tree stage: its repair after
the tree is setup only, and hold is left to the hold stage, which times one
corner a session. Tree and hold stage ran at two threads beside the router.

============================  =================  ==================
Figure                        route-seventh      trialA
============================  =================  ==================
Hold cells, tree stage        4,166 (cap)        0
Hold cells, hold stage SS     76                 705
Hold cells, hold stage FF     4,162              5,057
Hold cells in all             8,404              5,762
Setup after the hold stage    +3.4 ps at SS      -0.7 ps at SS
============================  =================  ==================

The hold stage at FF started with 3,749 endpoints under its margins
(8 ps, and 15 ps on scan inputs whose launching register hangs on another
clock net) and needed six rounds. 2,533 scan inputs got cells: 1,806 one,
463 two, 198 three, 56 four and 10 five in a chain, some of them with cells of
both the SS and the FF session. Why one round's cell, chosen for the miss
read at 20 ps slew and 1.4 fF, leaves the pin short again was not traced.

3. The clean-checkout build of commit 98c5119
=============================================

Run route-eighth (``make signoff`` from a clean clone of commit 98c5119,
twelve threads; runs/route_eighth.rst) has the setup-only tree stage and the
tree without the double-spacing rule. Its hold stage placed 707 cells at SS
and 5,048 at FF (logs of the 4_2_hold steps), 5,755 in all, and the tree
stage none. ``make hold-classes`` on its global-route database at FF, with
the corrected script:

==========  ==========  ==========  =====  =========  ==========
Launch      Capture     Path        Cells  Misses FF  Missing ps
==========  ==========  ==========  =====  =========  ==========
clk_div2    clk_div2    functional     80         54       1,079
clk_div2    clk_div2    scan          458        196       2,251
clk_div2    clk_div4    functional     56         49         223
clk_div2    clk_div4    scan            9          4         127
clk_div4    clk_div4    functional  1,083        761      17,505
clk_div4    clk_div4    scan        2,070        805      10,231
clk_div4    clk_dsp     functional      7          5           7
clk_div4    clk_dsp     scan            1          0           0
clk_dsp     clk_div2    functional    474        171       4,779
clk_dsp     clk_div2    scan           10          4         131
clk_dsp     clk_dsp     functional    317         92       4,193
clk_dsp     clk_dsp     scan        1,001        259       1,584
clk_reg     clk_reg     functional    131         50       1,062
clk_reg     clk_reg     scan           28         13          63
==========  ==========  ==========  =====  =========  ==========

Another 30 cells serve scan inputs whose worst path has no clock. The
clk_div2 to clk_div4 class fell from 1,580 cells to 65, so the tree stage's
two-corner repair was the cause of that class. clk_div4 internal paths hold
3,153 cells (55%) and miss 27,736 ps of 43,235 without them (64%), as in
route-seventh: the next cut in hold cells lies in the clk_div4 tree's skew
and the scan order inside clk_div4, not in the crossings.
