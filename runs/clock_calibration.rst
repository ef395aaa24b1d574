.. ==========================================================================
.. clock_calibration.rst  Clock wire estimate against extraction
.. ==========================================================================

==============================================
Clock wire estimate against extraction
==============================================

1. Question
===========

Route-sixth's clk_div4 skew read 106.8 ps at SS on the tree stage's
placement estimate and 149.4 ps on sign-off's extraction. The tree stage
pads early leaves by that estimate, so an error in it moves skew, the
clk_dsp to clk_div4 crossing and the hold-cell count. This record finds
where the estimate and the extraction part.

2. Method
=========

``make clock-compare DB=... SPEF=...`` runs scripts/clock_sinks.tcl twice at
SS on one database, once on placement parasitics with the platform's clock
wire (51 ohm/um, 0.145 fF/um, the model of the tree stage's padding step)
and once on the SPEF, and lists every sink's arrival in both. With
CLOCK_NETS_OUT set, the same script writes each clock net's driver and
latest-load arrival, so that the wire delay of each net can be compared.
``make clock-wires DB=...`` (scripts/clock_wires.py) gives each routed clock
net's length against the half perimeter of its pins' box. The global
route's guides give the same length before detailed routing.

3. Route-sixth, estimate against extraction
===========================================

The following table gives route-sixth's final database at SS, estimate
against sign-off's SPEF (derates off).

=========  =====  ==============  ==============  ===============================
Clock      Sinks  Insertion, ps   Skew, ps        Extracted less estimated, ps
=========  =====  ==============  ==============  ===============================
clk_dsp    3,583  336.4 / 340.2   42.8 / 75.5     mean -25.2, -42.3 to +6.7
clk_div2   1,231  362.6 / 333.5   62.8 / 59.4     mean -40.3, -61.2 to -8.0
clk_div4   4,130  385.8 / 391.2   106.8 / 149.4   mean -12.3, -53.0 to +65.4
clk_reg    152    123.2 / 112.2   10.8 / 13.4     mean -13.5, -17.8 to -11.0
=========  =====  ==============  ==============  ===============================

The estimate is pessimistic on average, but not evenly. Against the clk_div4
mean, the shadow bank's gated leaves come out 35 to 58 ps later and the SRAM
feeds 36 to 39 ps earlier. The leaf with the largest error,
clkbuf_leaf_16_clk_div4_regs (+73.9 ps), hangs on delaynet_0_clk_dsp, which
is routed 246 um for a box of 85 um.

Per net, the error follows the route's detour. Over the 1,232 clock nets the
extra wire delay on extraction correlates with routed length less box at
0.75, as the following table shows.

=================  ====  ======  ==============  ===============
Routed / box       Nets  Box um  Estimate, ps    Extraction, ps
=================  ====  ======  ==============  ===============
under 1.2          241   28      6.0             4.6
1.2 to 1.6         453   26      3.8             3.9
1.6 to 2.2         189   46      6.5             9.5
2.2 to 3.0         64    71      10.7            25.6
3.0 and more       36    62      7.6             33.8
=================  ====  ======  ==============  ===============

A net routed within 1.6 times its box is estimated well. The resistance and
capacitance per um of the routed clock wire are close to M4 and M5 (the
output net of one shadow-bank gate: 4.28 kohm and 22.5 fF over 180 um of
route, for a box of 53 um), so the estimate's error is length, not the wire
model. That net ran 99 um on M5, upward and back, for two loads that lie
within 2 um of each other in y.

4. Where the detours come from
==============================

The global route's guides give the same lengths as the detailed route
(route-sixth: 1.83 times the box on the gates' output nets in the guides,
1.80 routed), so the detours are decided in global routing and can be
judged there. The following table gives guide length over box by kind of
net.

=================  =====  ===========  ============  ======  ======
Kind               Nets   route-sixth  route-seventh  trialA  trialB
=================  =====  ===========  ============  ======  ======
Gate output        152    1.83         1.98           1.92    1.56
Shadow bank leaf   570    2.11         1.41           1.41    1.28
Other leaf         1,122  1.29         1.31           1.28    1.26
SRAM feed          52     1.10         1.21           1.24    1.04
Trunk and other    251    1.33         1.41           1.37    1.23
=================  =====  ===========  ============  ======  ======

(Net counts are route-seventh's; route-sixth had 152, 208, 606, 19 and 248.)
Route-seventh's leaf split took the shadow-bank leaves from 2.11 to 1.41,
but doubled the box of the gates' output nets (11,590 um against 5,884), and
those kept their detours.

The tree builder puts a non-default rule of double spacing on 790 of the
clock nets. Clock nets route on M4 to M7, and each such net takes two tracks
there. Trial trialB is trialA's hold-stage database with that rule taken off
every net that carries it (the SRAM feeds keep their own rule of triple
width), routed globally again. The following table compares the two.

=============================  ==========  ==========
Figure at global routing       trialA      trialB
=============================  ==========  ==========
Total wire, um                 760,159     686,775
Overflow                       0           0
Setup at SS (flow)             +30.4 ps    +39.4 ps
Gate outputs, guide / box      1.92        1.56
=============================  ==========  ==========

The rule cost 73,000 um of global-route wire, not only on the clock: the
signal nets that share M4 and M5 with the clock detoured as well. The tree
stage now builds the tree without it (flow/cts.mk, ``-apply_ndr none``).
Trial trialC ran that flow from the tree stage on, at commit 6a5d1e4. Its
tree and hold stage came out as trialA's (705 and 5,057 hold cells, the same
padding of 490 cells on 415 early clk_div4 leaves), because the tree stage's
estimate does not see the rule, and its global route equals trialB's to the
um (686,775 um, setup +39.4 ps, the same guide ratios).

5. Not measured
===============

No route of trialC exists, so its clock figures on extraction are not
known. The tree stage still pads early leaves on the placement estimate,
which errs by the route's detours. Route-seventh's own comparison waits for
its finished route (``make clock-compare`` on its database and sign-off's
SPEF).
