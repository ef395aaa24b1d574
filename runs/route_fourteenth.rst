.. ==========================================================================
.. route_fourteenth.rst  Register read cut by dsp_rst_n, and run route-fourteenth
.. ==========================================================================

=====================================================================
Register read cut by a short dsp_rst_n, and run route-fourteenth
=====================================================================

1. The read cut by dsp_rst_n
============================

The case. clk_dsp 1 ns, clk_reg 10.03 ns, STEP holding 0x7777 and the host
reading it. The div4 side answered the read and raised the acknowledge of
the access's pair; the first stage of the front end's acknowledge
synchronizer took it; a dsp_rst_n pulse of about 1 ns then cleared the
acknowledge at its first reset edge. The request was still high at E(b),
so the div4 side took it again at the second clk_div4 edge after E(b) and
reloaded read_data with 0x1010 (STEP's default) one edge later, while the
front end took read_data on the acknowledge that its synchronizer already
held, 0.3 ns after that load. In the layout the change reaches the 32
capturing flops anywhere within the 4 ns that the constraints give the
path, so reg_rdata could carry bits of both words with reg_ack high. The
same repeat let the capture of the old request meet the front end's load of
the held words for the host's next access.

The mend (commits a1afde4 and c1eb7ef, rtl/tieq_regfile.sv). At each reset
edge the div4 side keeps an acknowledge whose request its synchronizer still
shows (acknowledge & request_sync); otherwise it clears it as before. An answered access is therefore not done again,
read_data keeps its word until the request falls, and the front end, which
starts an access only once both acknowledges read low, cannot change the
held words while the div4 side can still take the old request. An access
not answered at the reset is done after it and answered on its own
acknowledge. The interface datasheet, section 6, gives the rule.

The test (tb/tieq_tb.sv, task reads_cut_short, in run test=dsp_reset). 200
reads of STEP (0x7777), each cut by a dsp_rst_n pulse of 1.0 to 2.0 ns
whose fall is swept in 0.25 ns steps from 20 to 70 ns after reg_req rises.
A read must return 0x7777 or the default; a default must have its reg_ack
no earlier than the repeat's own acknowledge allows, three clk_div4 periods
and two clk_reg cycles after E(b) (less 0.5 ns). A default taken earlier
was taken on an older acknowledge while the read word changed. The cut
writes of test=dsp_reset, test=reset_frames and test=collide are judged the
same way (function cut_repeated): an acknowledge kept over the reset
reaches reg_ack no later than three clk_reg cycles after one clk_div4
period before E(b), a repeat no earlier than the bound above, and a reg_ack
between the two fails.

``signoff run --only bench`` with its own output folder, on the tree of
commit a1afde4 and on a copy of it with the RTL before the mend
(rtl/tieq_regfile.sv of commit d5ef0b5); the bench of commit c1eb7ef gives
the same counts as a1afde4:

=============================  ==================================  ==================================
Run                            RTL before the mend                 RTL of commit a1afde4
=============================  ==================================  ==================================
test=dsp_reset, cut reads      17 of 200 defaults taken early      155 return 0x7777, 45 the default
                               (reg_ack 14.4 to 15.9 ns after      on the repeat's acknowledge, 0
                               E(b), bound 31.56 ns); 125 return   early
                               0x7777, 58 the default
test=dsp_reset, cut writes     cuts 4 and 5 done again though      10 of 10 as judged
                               acknowledged before the reset
                               (reg_ack 1.8 and 0.5 ns after E(b))
test=collide                   32 errors, first: cut 32 reads      passes
                               0x4820, expected the default
                               (reg_ack 4.4 ns after E(b))
bench, all items               14 of 16                            16 of 16
=============================  ==================================  ==================================

On the mended RTL ``signoff run --only lock,design,coverage,mutants``
passed, as did ``make xprop`` (four adc_frame patterns) and ``make
reset-phase``.

The four-state netlist. Commit a1afde4 kept the FSM of the port (IDLE, BUSY,
ACK), with the reset's next state taken from the acknowledge and the
request synchronizer. make floorplan in the run's clean clone gave the
netlist, and ``scripts/netlist_sim.sh`` ran the four-state bench on it:
reg_ack unknown from 225.5 ns and the status read never answered, for
adc_frame periodic and absent in reset. A probe of the netlist's flops
showed why: the clk_div4 side has one known clock edge in reset after
power-up (the divider has no reset), the request synchronizer is still
unknown at it, and the three-bit state that synthesis had made of the FSM,
and the acknowledge behind its enable, stayed unknown after the release
although the synchronizer read 0. The run was stopped in its clock tree
stage. A first mend, an IDLE branch that clears the acknowledge, failed the
same way on its floorplan netlist. Commit c1eb7ef holds the handshake in a
busy flag and the acknowledge pair, each with its next value written out
in full (busy and issued cleared by the reset, the acknowledge ANDed with
the synchronized requests), and idle as neither. On its floorplan netlist
(make floorplan in a copy of the tree) ``make xprop-netlist``'s bench
passed for all four adc_frame patterns. Bench, coverage and mutants pass on
it. The second hazard, a capture meeting a change of the held
words, is closed by the reasoning above and not by a simulation: a
zero-delay simulation cannot show a capture that meets a change.

2. Run route-fourteenth
=======================

``make signoff FLOW_THREADS=12 JOBS=11`` in a clean clone of commit c1eb7ef,
01:16:51 to 03:10:36 (1 h 54 min), the first run on this machine, with CI at
low priority beside it for its first 10 minutes. A first start from commit
a1afde4 was stopped in its clock tree stage (section 1). Stages (from the
databases' dates): synthesis to the hold stage 16 min, global route 11 min,
detailed route 11.8 min (0 violations after 5 passes, 14,991 / 1,306 / 654 /
7 / 0), ECO and the two rounds of the closing pass 41.5 min (1,467 hold
cells; round 1: 4 buffers split, 9 window cells, one upsize and one
repeater for slew, 36 cells placed of which 14 hold cells, router 1,022 /
103 / 48 / 2 / 0; round 2: 8 buffers split, 23 cells placed of which 7 hold
cells, router 439 / 36 / 18 / 0), final database and GDS 3.2 min, sign-off
with the own checks and views 30 min.

Sign-off (runs/signoff_route_fourteenth_excerpt.txt): SIGNOFF FAIL, 27
passed; failed routing, slack and record.

- routing: no rule is broken (the M5 spacing of route-thirteenth is gone),
  and the check failed only on the pending row
  tieq:routing:rules/Metal_Spacing/M5, under which nothing failed. The row
  is removed.
- slack: setup +32.9 ps at SS; hold +15.6 / +11.8 ps at SS / TT and -0.079
  ps at FF, one endpoint of 19,235 in func and the same in shift:
  u_adapt.u_tapset_store inner_address[2] to the addr_in[2] pin of
  g_inner[3]'s SRAM. Round 2 of the closing pass met its 5 ps hold goal on
  its own extraction before its route; the route of its 23 cells' 44 nets
  moved this path.
- record: wire length 545,917 um against runs/signoff.csv's 559,480
  (route-twelfth's), outside 2%; the RTL change moved the layout. Every
  other figure is within 2%.

Clock slew 52.6 ps at TT (0 of 9,081 register clock pins over 60 ps),
worst slew 293.2 ps at SS (0 pins over), faults 8 of 8, bench 16 of 16,
gatesim 24 of 24, coverage 98.17% of lines and 95.37% of branches, mutants
caught 100% and 100%. Power 69.9 mW, cell area 10,459 um2, die 34,861 um2
(248.778 x 140.130 um).

Own checks: four-state and 100-reset on the RTL and the final netlist
pass, scan shift passes, SLVT share 2.18% without taps and fillers,
crossing report complete, views read back, clock report passes
(build/scripts/clock_report):

==================================  =====================  =====================  =======
Figure                              SS (ps)                FF (ps)                Limit
==================================  =====================  =====================  =======
insertion clk_dsp / div2 / div4     347.3 / 370.0 / 358.9  243.0 / 222.2 / 245.0  350/420
skew clk_div4                       58.0                   47.7                   80
skew clk_dsp / clk_div2 / clk_reg   56.0 / 72.2 / 12.9     57.5 / 39.5 / 7.0      80
crossing clk_dsp / clk_div4         45.6                   46.4                   80
crossing clk_dsp / clk_div2         65.1                   31.5                   80
==================================  =====================  =====================  =======

3. A third round of the closing pass (run route-fourteenth-close3)
==================================================================

The miss of section 2 followed a route, so the closing pass measures again
after its own route (commit 42a41ae, flow/flow.mk: a third round on round
2's database). It ran alone as ``make eco-close-last FLOW_THREADS=4`` in a
clone of commit 42a41ae whose build folder is a copy of route-fourteenth's;
the ECO's content stamp was renewed first, since flow/eco_close.tcl's
comment had changed, so that make took rounds 1 and 2 as built. 03:07 to
03:34. The round read hold -0.1 ps at FF on its own extraction (sign-off:
-0.079 ps), split two clock buffers, placed 17 cells of which 13 hold
cells, and routed 37 nets again (router 343 / 11 / 5 / 0). ``make signoff
FLOW_THREADS=12 JOBS=11`` on that build then rebuilt the final database and
GDS and ran sign-off; it was stopped once sign-off had printed the slack
check, at 04:23:

- slack: hold -1.53 ps at FF, again one endpoint of 19,235, in both modes,
  now u_adapt.u_residual_store g_bank[15] write_data[30] to its SRAM's
  wd_in[30] pin; the address pin of section 2 passes. Round 3's route moved
  this path by more than the 5 ps of its goal.
- routing passes with no rule broken and no pending row; electrical,
  clocks, crossings, lvs, drc-free checks printed before the stop passed
  (placement, size, structure, design, grid, parasitics, electrical,
  corners, equiv, crossings, macros, lvs, clocks, constrained, exceptions,
  sdc, coverage, routing, power).

Before that, a dry run (``make -n signoff``) in the same clone ran the
sign-off once on the database without round 3, because make runs the
recipe lines that call $(MAKE), and the signoff target's line also calls
signoff; it took 28 minutes and its output was overwritten.

4. Rounds 4 and 5 (run route-fourteenth-close4)
===============================================

Commit 582714b runs the closing pass five times; a round with nothing
under its goals leaves the database unchanged, and ``make eco-close-round
ROUND=N`` runs round N alone on round N-1's database.

Round 4 (``make eco-close-round ROUND=4 FLOW_THREADS=12``, the ECO's content
stamp renewed first as in section 3, 04:24 to 04:37) read hold -1.5 ps at
FF on its own extraction, split one clock buffer, upsized two cells, placed
5 cells of which 3 hold cells and routed 27 nets again (router 154 / 15 / 5
/ 0). Round 5 (04:37 to 04:50) read -0.2 ps after round 4's route, placed
3 hold cells and routed 25 nets again (router 136 / 11 / 5 / 0), with no
clock or slew change. ``make signoff FLOW_THREADS=12 JOBS=11
'CONFIG=--record signoff/tieq.toml'`` then rebuilt the final database, GDS
and picture and ran the whole sign-off with the own checks and views,
04:50 to 05:30; ``--record`` wrote this run's figures into
runs/signoff.csv (the layout and its wire length moved with the RTL
change), so the record check reads not applicable in this run.

Sign-off (runs/signoff_route_fourteenth_close4_excerpt.txt): **SIGNOFF
PASS**, 29 checks passed; not applicable frozen, antenna, rebuilt, levels
and record. Setup +32.8 ps at SS; hold +15.6 / +11.8 / +5.1 ps at SS / TT
/ FF (worst at FF: u_adapt.u_tapset_store inner_address[3] to
g_inner[1]'s SRAM addr_in[3]); clock slew 52.6 ps at TT, none of 9,081
register clock pins over 60 ps; worst slew 293.2 ps at SS; routing 0
rules broken, 0 opens, 0 shorts; faults 8 of 8; power 69.9 mW, cell area
10,462 um2, wire 545,998 um, 75,655 placed instances.

What this run is and is not. Stages to the ECO's round 2 are route-fourteenth's
(make signoff from a clean clone of c1eb7ef). Rounds 3 to 5 ran one by
one on that build, round 3 at four threads and rounds 4 and 5 at twelve,
as commit 582714b's flow/flow.mk chains them, and the final stages and the
whole sign-off ran by ``make signoff`` on that build. A ``make signoff``
from a clean checkout of 582714b runs all five rounds at one thread count
and was not made; its rounds 3 to 5 can differ from these.
