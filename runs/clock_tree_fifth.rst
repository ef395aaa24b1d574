.. ==========================================================================
.. clock_tree_fifth.rst  Clock tree trials ahead of run route-fifth
.. ==========================================================================

=================================
Clock tree trials for route-fifth
=================================

1. Cause
========

Run route-fourth missed every clock target on sign-off's extraction: 484 /
442 / 528 ps insertion at SS against 350 / 420 / 420 ps, 178 ps of skew in
clk_div4 and a 131 ps clk_dsp to clk_div4 crossing. Its latest clk_div4
register, in the shadow bank, was clocked through the div4 root gate, five
tree levels with two balancing buffers, a leaf that fed the bank's gate, the
gate (ICGx2, RVT), two levels of its own subtree (one of 72 ps) and a leaf
split buffer (63 ps). The tree builder sizes each gated subtree for its sink
count, while the placer had left each gate near its enable logic, up to 60
um from its registers, and then balances every other branch up to the latest
one.

2. Trials
=========

Each trial builds the tree on the placed database of route-fourth (current
RTL before the DR-14 change, flow of commit b69f71b) in a session of its own,
with the tree edits of flow/post_cts.tcl (SRAM feed, root balance) and no
timing repair. The figures come from the project's clock report
(scripts/clock_report.tcl) on placement parasitics, one corner a session:
insertion is the latest sink's arrival, skew the spread in the domain with
the SRAM clock pins, and the crossing the largest arrival difference between
the two ends of a clk_dsp to clk_div4 path. Hold endpoints are the failing
hold endpoints at FF on the same parasitics, before any hold repair. The
following table gives the figures at SS.

=====================================  ===================  ==================  =======  ========  ============
Trial                                  Insertion dsp/2/4    Skew dsp/2/4        Cross 4  Buffers   Hold at FF
=====================================  ===================  ==================  =======  ========  ============
e0: flow of route-fourth               508 / 449 / 470      98 / 69 / 141       135      1,529     3,650
e1: SLVT buffers, BUFx16f root,        414 / 384 / 401      90 / 64 / 123       114      1,515     3,203
ICGx4 (SLVT) gates
e2: e1 and each gate at the centre     351 / 364 / 362      55 / 70 / 85        57       1,500     n/a
of its registers
e5: e2 and an SLVT SRAM feed           351 / 364 / 363      56 / 70 / 105       57       1,500     2,369
e6: e5 and sink clusters of 16         342 / 355 / 361      46 / 61 / 103       57       1,424     2,461
within 25 um
e8: e6 and the leaf split of           360 / 380 / 364      46 / 67 / 97        56       2,141     2,646
route-fourth (692 buffers)
e10: flow of route-fifth (e6, trunk    342 / 355 / 361      46 / 61 / 94        53       n/a       2,454
bisected ahead of the SRAM step)
=====================================  ===================  ==================  =======  ========  ============

The insertion limits are 350 / 420 / 420 ps and the skew and crossing limits
80 ps. Trial e10 meets them at SS except the clk_div4 skew, 94 ps between the
two fir SRAM clock pins (267 ps) and the register-port synchroniser (361 ps).
At FF its skew is 43 / 69 / 92 ps. The option -balance_levels changed no
figure (trial e4), and the leaf split only added insertion, so it is left
out.

3. Scan chain order by clock gate
=================================

Shift hops between registers of different gated subtrees were the largest
class of hold misses in route-fourth (702 of 2,635 failing endpoints at FF in
trial e2 were shift hops inside the shadow bank). Ordering each chain by the
nearest clock gate was tried on the globally placed database, counting gate
changes and Manhattan length between successive flops:

==========================================================  ==========  ============
Chain order                                                 Gate hops   Length (mm)
==========================================================  ==========  ============
By place only (flow as it stands)                           3,258       20.3
All flops grouped by their nearest gate                     470         73.2
Gates of up to 64 flops grouped, each group at its centre   988         71.7
==========================================================  ==========  ============

The shadow bank's flops sit among other logic, so a chain that keeps a gate's
flops together crosses that logic for each of them. The 51 mm of extra scan
wire is 7% of the routed length, so the order stays by place, and the shift
hops are left to the tree's skew and the hold stage.

4. Not checked
==============

The trials use placement parasitics only. The SRAM arrival step of
flow/post_cts.tcl measures in a session with both corners loaded, where the
divided clocks mix the corners' latencies: it read 309.7 ps for the latest
SRAM pin where the one-corner clock report read 267 ps, so its 30 ps lead
was not reached as set.
