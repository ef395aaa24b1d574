.. ==========================================================================
.. integration.rst  Chip integration notes of tieq
.. ==========================================================================

===================================
tieq chip integration: datasheet
===================================

1. Design
=========

tieq is the two-stage interleave equalizer of one 8 GS/s digitizer channel, a
flat ASAP7 block closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and
checked at the fast corner (FF). Every clk_dsp cycle it takes 8 samples of 10
bits from the converter back-end, and every clk_div2 cycle it returns 16
corrected samples of 12 bits to acquisition memory, 16 ns after the oldest
sample came in. Both buses sit on the south edge. A register port on the west
edge, clocked by the chip's control clock clk_reg, reaches every coefficient
and memory. The block holds 22 SRAM macros and about 75,000 standard cells
(75,323 instances without taps or fill at global routing in run route-fifth).

Every figure below names the run that made it. Run route-fourth is the last
layout taken to a GDS and a whole sign-off run. It was made from the RTL before
the DR-14 change, which touches only the residual extractor (specification,
section 11). Run route-fifth is the first layout of the current RTL and
stopped in the router's second pass. tieq is not signed off (section 11).

2. Outline and floorplan
========================

2.1 Outline
-----------

The outline follows from the macro row and 52% utilization at the floorplan
stage (specification, section 8.3). The following table gives it for the
netlist of run route-fifth, as the floorplan script derives it, and for the
routed database of run route-fourth, whose die and core area sign-off
measured. The channel of run route-fourth is derived from its core width.
Coordinates are in um from the lower left corner of the die.

==================================  ====================  ====================
Item                                Run route-fifth       Run route-fourth
==================================  ====================  ====================
Die                                 248.778 x 140.130     251.316 x 141.480
Die area (um2)                      34,861                35,556
Core                                244.458 x 135.810     246.996 x 137.160
Core origin                         2.16, 2.16            2.16, 2.16
Aspect of the core                  1.80:1                1.80:1
Utilization at the floorplan stage  52.0%                 51.9%
Pin channel of the macro row        7.726                 7.980
==================================  ====================  ====================

The die area must lie between 34,800 and 35,600 um2, with the long side south
and an aspect between 1.8:1 and 2.2:1.

2.2 Derivation
--------------

The macro row sets the width. Ten pairs of 256x32 macros, 8.36 um wide each,
with a pin channel of at least 7.5 um per pair need 10 x (2 x 8.36 + 7.5) =
242.2 um. The netlist of run route-fifth places 8,746.9 um2 of cells, 661.3
um2 of growth from the scan swap, 101.4 um2 of tap cells and 7,744.7 um2 of
macros, 17,254.3 um2 in all. At 52% over 242.2 um the core would be 17,254.3 /
(0.52 x 242.2) = 137.0 um high, which is 1.77:1 and below the range. The width
is therefore raised to the square root of 1.8 x 17,254.3 / 0.52, which is
244.39 um and rounds up to 244.458 um on the 0.054 um site. The height is then
17,254.3 / (0.52 x 244.458) = 135.73 um, which rounds up to 135.810 um on the
0.270 um row. The ten channels share the extra width, 244.458 / 10 - 2 x 8.36 =
7.726 um each. A margin of 2.16 um on every side, for the pins and their first
buffers, gives the die of 248.778 x 140.130 um.

That die is 61 um2 above the lower limit of its area, so a netlist about 0.2%
smaller in placed area would give a die below the range.

2.3 Macro placement
-------------------

The twenty 256x32 macros form one row along the north edge in ten pairs. In
each pair the west macro is mirrored (MY) and the east macro is not (R0), so
that both face their pins into the channel between them, and the back of each
pair abuts the next. The two 128x64 macros are stacked on the west edge under
the row, mirrored so that their pins face east, with a gap of 4.32 um below the
row for the first channel's escape. The following table gives the slots that
the floorplan script's rules give for the outline of run route-fifth.

==============  ===============================  ==================  ==================
Slot            Macros, west to east             x (um)              y (um)
==============  ===============================  ==================  ==================
Row pair 0      inner tap sets of T/H 0 and 1    2.160 to 26.606     95.952 to 137.952
Row pair 1      inner tap sets of T/H 2 and 3    26.606 to 51.052    95.952 to 137.952
Row pair p      residual banks 2p - 4, 2p - 3    2.160 + 24.446 p,   95.952 to 137.952
(p = 2 to 9)                                     24.446 wide
Stack, upper    first-rank tap set memory 0      2.160 to 18.880     70.032 to 91.632
Stack, lower    first-rank tap set memory 1      2.160 to 18.880     48.432 to 70.032
==============  ===============================  ==================  ==================

The row's lower edge lies on an M4 track step, so that every macro pin meets an
M4 track. Standard-cell rows are cut 4.163 um either side of each macro across
x and 1.08 um along y, which keeps every cell out of the pin channels. The
macros' obstructions cover M1 to M4, so the block's own wiring crosses the row
on M5 to M7.

2.4 Layers
----------

Signals use M2 to M7 and clock nets M4 to M7. M1 carries the cell pins and
rails only. M8 and M9 carry the power grid only, and its straps take two
fifths of their tracks over the whole core.

3. Pins
=======

3.1 Sides
---------

Every port sits on the south, west or east edge, as the following table gives.
South pins are on M5, west and east pins on M4, each centred on a track of its
layer. The positions are those of the floorplan script's rules for the outline
of run route-fifth. The LEF view of the final run gives the placed pins.

========  ======  ===============================================  =================================
Edge      Layer   Ports, in order                                  Pin centres (um)
========  ======  ===============================================  =================================
South     M5      adc_data, adc_frame (section 3.2)                x = 6.156 to 120.396, about 1.43
                                                                   apart
South     M5      clk_dsp, dsp_rst_n                               x = 124.380, 125.868
South     M5      acq_data, acq_valid, acq_frame, acq_phase        x = 128.412 to 242.604, about
                  (section 3.3)                                    0.59 apart
West      M4      reg_rst_n, clk_reg, reg_req, reg_we, reg_ack,    y = 4.140 to 46.428, about 0.50
                  reg_addr[0] to [15], reg_wdata[0] to [31],       apart
                  reg_rdata[0] to [31]
East      M4      scan_in[8], scan_out[8]                          y = 3.180, 4.140
East      M4      scan_in[c], scan_out[c], c = 0 to 7              about 0.5 either side of y = 7.954
                                                                   + 11.589 c (section 9)
East      M4      test_mode, scan_en                               y = 92.892, 93.852
========  ======  ===============================================  =================================

South pins are listed west to east, west and east pins south to north. clk_dsp
enters at the middle of the south edge, where the clock root sits.

3.2 Input bus in converter order
--------------------------------

The input bus keeps the converter's order (interface datasheet, section 2).
From west to east the pins run through slot k = 0 to 7, each slot from bit 0
to bit 9 (adc_data[10k] to adc_data[10k+9]), and end with adc_frame. Slot k
carries time index j = bitrev3(k) from track-and-hold r = j mod 4, as the
following table gives.

======  ======================  ======  =====  ===================
Slot k  Pins                    Time j  T/H r  x (um)
======  ======================  ======  =====  ===================
0       adc_data[0] to [9]      0       0      6.156 to 19.020
1       adc_data[10] to [19]    4       0      20.460 to 33.276
2       adc_data[20] to [29]    2       2      34.716 to 47.580
3       adc_data[30] to [39]    6       2      48.972 to 61.836
4       adc_data[40] to [49]    1       1      63.276 to 76.140
5       adc_data[50] to [59]    5       1      77.532 to 90.396
6       adc_data[60] to [69]    3       3      91.836 to 104.700
7       adc_data[70] to [79]    7       3      106.092 to 118.956
frame   adc_frame               -       -      120.396
======  ======================  ======  =====  ===================

3.3 Output bus in time order
----------------------------

The output bus is in time order east of clk_dsp and dsp_rst_n. From west to
east the pins run through sample m = 0 (oldest) to 15, each sample from bit 0
to bit 11 (acq_data[12m] to acq_data[12m+11]), and end with acq_valid,
acq_frame and acq_phase. Samples 0 to 7 come from the older of the word's two
input cycles and samples 8 to 15 from the newer (specification, section 4), as
the following table gives.

========  =======================  ==============  ==========  ===================
Sample m  Pins                     Input cycle     Latency     x (um)
========  =======================  ==============  ==========  ===================
0         acq_data[0] to [11]      older, j = 0    16 ns       128.412 to 134.844
1         acq_data[12] to [23]     older, j = 1    16 ns       135.468 to 141.948
2         acq_data[24] to [35]     older, j = 2    16 ns       142.524 to 149.004
3         acq_data[36] to [47]     older, j = 3    16 ns       149.580 to 156.060
4         acq_data[48] to [59]     older, j = 4    16 ns       156.636 to 163.116
5         acq_data[60] to [71]     older, j = 5    16 ns       163.740 to 170.172
6         acq_data[72] to [83]     older, j = 6    16 ns       170.796 to 177.276
7         acq_data[84] to [95]     older, j = 7    16 ns       177.852 to 184.332
8         acq_data[96] to [107]    newer, j = 0    15 ns       184.908 to 191.388
9         acq_data[108] to [119]   newer, j = 1    15 ns       191.964 to 198.444
10        acq_data[120] to [131]   newer, j = 2    15 ns       199.068 to 205.500
11        acq_data[132] to [143]   newer, j = 3    15 ns       206.124 to 212.604
12        acq_data[144] to [155]   newer, j = 4    15 ns       213.180 to 219.660
13        acq_data[156] to [167]   newer, j = 5    15 ns       220.236 to 226.716
14        acq_data[168] to [179]   newer, j = 6    15 ns       227.292 to 233.772
15        acq_data[180] to [191]   newer, j = 7    15 ns       234.396 to 240.828
-         acq_valid                -               -           241.452
-         acq_frame                -               -           242.028
-         acq_phase                -               -           242.604
========  =======================  ==============  ==========  ===================

The testbench measured these latencies in the workload run of the sign-off of
run route-fourth (16,000 ps for the oldest sample and 15,000 ps for the
newest). The 100-reset simulation of the same run, which checks them after
every reset, passed.

4. Clocks
=========

4.1 Clock ports
---------------

The block has two clock ports, listed in the following table. clk_div2 and
clk_div4 are made inside the block by two clock gates on clk_dsp at the root,
so their rising edges coincide with clk_dsp rising edges, and they have no
port.

========  ===============  ==========  ==========  ===============================================
Port      Edge             func        shift       Loads
========  ===============  ==========  ==========  ===============================================
clk_dsp   south, middle    1 ns        5 ns        the whole datapath, and through the root gates
                                                   clk_div2, clk_div4 and all 22 SRAM macros
clk_reg   west             10 ns       5 ns        register port front end and scan chain 8
========  ===============  ==========  ==========  ===============================================

clk_reg is asynchronous to clk_dsp. The constraints time it at 10 ns in
operation, and a faster control clock is outside them. Setup uncertainty is 3%
of each period and hold uncertainty 8 ps.

4.2 Insertion delay and skew
----------------------------

The following table gives the latest arrival of the rising edge at any sink
and the spread of arrivals in each domain, SRAM clock pins included, from the
project's clock report on sign-off's extraction of run route-fourth (derates
off).

===========  ===============  ===============  ============  ============
Clock        Insertion SS     Insertion FF     Skew SS       Skew FF
===========  ===============  ===============  ============  ============
clk_dsp      484.4 ps         297.3 ps         99.9 ps       77.9 ps
clk_div2     442.0 ps         267.2 ps         75.5 ps       64.8 ps
clk_div4     527.6 ps         330.9 ps         178.3 ps      122.7 ps
clk_reg      140.1 ps         83.8 ps          6.9 ps        6.7 ps
===========  ===============  ===============  ============  ============

The limits are 350 ps of insertion for clk_dsp, 420 ps for the divided clocks
and 80 ps of skew. Run route-fourth misses every insertion limit at SS, and the
skew limit in clk_dsp at SS and in clk_div4 at both corners (section 11). The
tree of run route-fifth, at the hold stage on placement parasitics, gave 336,
363 and 386 ps of insertion for clk_dsp, clk_div2 and clk_div4 at SS (241, 263
and 299 ps at FF), and 43, 63 and 107 ps of skew (38, 67 and 99 ps at FF). No
figure of that tree after routing exists.

4.3 What the neighbours must allow for
--------------------------------------

Port budgets count from the mean clock arrival at the registers of each port,
at each corner. They assume that the chip clocks the converter back-end,
acquisition memory and the control logic so that their edges coincide with
that mean arrival.
A converter back-end clocked earlier than it loses hold margin at the block's
input registers, and an acquisition register clocked later than it loses hold
margin on the block's outputs, by the difference. Sign-off's clock check holds
the registers of every port path close to their mean arrival, and in run
route-fourth that check failed on clock slew alone.

No run has measured the mean arrival at the port registers itself. The latest
arrivals of section 4.2 bound it from above. Between SS and FF the latest
clk_dsp arrival moves by 484.4 - 297.3 = 187 ps, clk_div2 by 175 ps and
clk_reg by 56 ps. A chip tree that does not follow the block's across corners
must take that difference out of the neighbour's share of the budget. The
Liberty views count their arcs from the clock pins, so a chip timing run with
them sees the insertion delay of its corner.

The constraints drive every input, clock ports included, as a
BUFx4_ASAP7_75t_R does. A weaker driver on clk_dsp or clk_reg gives a slower
edge at the root and a longer insertion delay than these figures.

Acquisition memory gets no clk_div2. It captures acq_data at those clk_dsp
edges at which acq_phase, sampled at the same edge, is low (specification,
section 4). The block's constraints time acq_data, acq_valid and acq_frame
against clk_div2, a 2 ns path. The chip's constraints must give these paths
the same relation, by a generated clock or by a two-cycle multicycle path
whose written reason is that rule.

5. Port budgets
===============

The following table gives the budgets of the constraints in each mode, in ps
after the mean clock arrival at the port registers. The minimum delay is 0 for
every port in both modes. Every input is driven as by a BUFx4_ASAP7_75t_R and
every output is loaded with 10 fF.

=====================================  ====================  ====================
Ports                                  func                  shift
=====================================  ====================  ====================
adc_data, adc_frame                    450 in, clk_dsp       2,000 in, clk_dsp
acq_data, acq_valid, acq_frame         900 out, clk_div2     2,000 out, clk_dsp
acq_phase                              450 out, clk_dsp      2,000 out, clk_dsp
reg_req, reg_we, reg_addr, reg_wdata   4,000 in, clk_reg     2,000 in, clk_reg
reg_ack, reg_rdata                     4,000 out, clk_reg    2,000 out, clk_reg
test_mode, scan_en, scan_in[7:0]       held at 0             2,000 in, clk_dsp
scan_out[7:0]                          held low              2,000 out, clk_dsp
scan_in[8]                             held at 0             2,000 in, clk_reg
scan_out[8]                            held low              2,000 out, clk_reg
dsp_rst_n                              asynchronous          asynchronous
reg_rst_n                              asynchronous          asynchronous
=====================================  ====================  ====================

Each reset port enters only the first stage of its two-stage synchronizer. The
constraints bound the path from dsp_rst_n to 1 ns and from reg_rst_n to 4 ns,
with no hold check. In operation test_mode, scan_en and scan_in must be held
low, and scan_out then stays low.

The block keeps for its own side of a path the period less the budget and the
setup uncertainty of the capturing clock, as the following table derives.
Sign-off applies its 5% derate within that.

==================================  ========  ========  ===========  ==========
Path                                Period    Budget    Uncertainty  Block side
==================================  ========  ========  ===========  ==========
adc_data to the input register      1,000     450       30           520
output register to acq_data         2,000     900       60           1,040
register to acq_phase               1,000     450       30           520
register port, in and out           10,000    4,000     300          5,700
every port in shift                 5,000     2,000     150          2,850
==================================  ========  ========  ===========  ==========

Setup was met on every path in both modes at SS and FF in the sign-off of run
route-fourth, with a worst slack of +19.1 ps (clk_dsp to clk_dsp at SS). The
slacks of the port paths alone are not recorded.

6. Power
========

6.1 Grid and bump sites
-----------------------

VDD and VSS run on the kit's rails on M1 and M2, straps on M5 to M7, and straps
on M8 and M9 over the whole core. The M9 straps are 1.6 um wide and run south
to north, VSS centred at x = 3.16 + 8i um and VDD at x = 7.16 + 8i um. Each rail
is fed at bump sites on a 50 um pitch, and sign-off takes each site as the
points that a 16 um pad covers on that rail's M9 straps, 4 um apart along each
strap. Both rails share the columns, and their rows are 25 um apart, so that a
VDD and a VSS site both lie over the 128x64 stack. The following table gives
the sites of the sign-off configuration, in um from the die origin.

======  ========================================  ======================  =====
Rail    Columns x                                 Rows y                  Sites
======  ========================================  ======================  =====
VDD     10.52, 60.52, 110.52, 160.52, 210.52      9.16, 59.16, 109.16     15
VSS     10.52, 60.52, 110.52, 160.52, 210.52      34.16, 84.16, 134.16    15
======  ========================================  ======================  =====

The grid starts from the core origin, which every outline keeps at 2.16 um, so
the straps under the sites do not move with the outline. In the outline of run
route-fifth the stack spans y = 48.432 to 91.632 um, under the VDD site at
59.16 um and the VSS site at 84.16 um.

6.2 Static drop
---------------

The block's share of the static drop is 3% of the supply on each rail, from
the bump sites to every cell and macro pin. Sign-off computes it at the typical
corner (0.70 V), where 3% is 21 mV. The drop from the chip's supply to the bump
sites (package, bumps and redistribution) is outside the block's figure, so the
chip's own budget must hold it in addition. The following table gives the
block's figures from the sign-off of run route-fourth.

========  ===============  ===============
Rail      Limit            Measured
========  ===============  ===============
VDD       3% (21 mV)       0.76% (5.3 mV)
VSS       3% (21 mV)       0.90% (6.3 mV)
========  ===============  ===============

The drop analysis of that run rests on the workload run of the testbench, for
which sign-off reports 68.7 mW, and on 1.2 mW for each 256x32 macro and 1.8 mW
for each 128x64 macro. At 0.70 V, 68.7 mW is 98 mA on each rail, or about 6.5
mA per site if the 15 sites of a rail share it evenly. The run's records do
not say whether the 68.7 mW holds the 27.6 mW of the macros, and no run has
reported the current of single sites.

7. Resets
=========

7.1 Sequence
------------

A start from power-up runs as follows:

1. Start clk_dsp and clk_reg and hold dsp_rst_n and reg_rst_n low. Both clocks
   must run while their reset is low, because every register except the first
   synchronizer stages resets synchronously. The divider has no reset and
   counts through reset, so clk_div2 and clk_div4 run as well.
2. Release dsp_rst_n. The clk_dsp domain leaves reset two clk_dsp edges later
   (specification, section 6.1).
3. Drive adc_frame high in every fourth cycle. The first adc_frame that the
   input register captures after the release, at edge E(f), locks the divider
   at E(f + 1), and the divided domains leave reset at E(f + 4)
   (specification, section 5.2).
4. Acquisition captures the first word with acq_valid high at E(f + 20),
   because the word whose older cycle is f + 4 is launched at E(f + 18) and
   captured two cycles later.
5. Release reg_rst_n, before or after dsp_rst_n. The front end takes its first
   request 16 clk_reg cycles after its reset ends, once the returned
   acknowledge reads low (interface datasheet, section 6).
6. Read STATUS until bit 1 (locked) is 1 and bit 0 (DSP in reset) is 0. Every
   other address waits for reg_ack until then, and for ever if adc_frame never
   comes.

ADAPT_EN is 0 after reset, so the block runs with its default coefficients,
which pass 4 x[t] through, until the host writes and loads a set or starts
adaptation.

7.2 Ports during each reset
---------------------------

The following table gives what each reset does at the ports, from its
assertion until the logic behind the port leaves reset.

=====================  ==============================================  ==========================================
Ports                  dsp_rst_n                                       reg_rst_n
=====================  ==============================================  ==========================================
adc_data               captured and processed as usual                 no effect
adc_frame              ignored until the release, then locks the       no effect
                       divider
acq_data, acq_frame    keep changing and carry no meaning while        no effect
                       acq_valid is low
acq_valid              low from the first clk_div2 edge after the      no effect
                       divided-domain reset rises
acq_phase              keeps toggling, in a phase that the lock sets   no effect
reg_ack                rises for STATUS, waits for every other         low from the second clk_reg edge after
                       address                                         reg_rst_n falls, no request taken
reg_rdata              holds its last value                            holds its last value
scan_out               low                                             low
=====================  ==============================================  ==========================================

The lock can only lengthen a divided period, never shorten it. A dsp_rst_n in
mid-traffic returns the coefficients to their defaults and abandons an
adaptation pass (specification, section 6.1). A write cut by reg_rst_n is done
whole or not at all, and a request cut by dsp_rst_n is done again after the
divided domains leave reset (interface datasheet, section 6). In a four-state
simulation of the chip, acq_phase, acq_frame and acq_data are unknown from
power-up until the first lock, because the divider has no reset.

8. Register port
================

The register port is a four-phase handshake synchronous to clk_reg at the pins
(interface datasheet, section 3), with the 4 ns budgets of section 5. Every
crossing between clk_reg and the clk_dsp domains is a synchronized request and
acknowledge with held words, and the constraints bound each such path to 4 ns
without a clock relation. The chip therefore needs no relation between clk_reg
and clk_dsp.

The host must keep reg_addr, reg_we and reg_wdata steady while reg_req is
high, take reg_rdata while reg_ack is high, and raise reg_req again only after
it has seen reg_ack low. STATUS is answered by the clk_reg front end alone.
Every other access passes through the clk_div4 side and takes at most 82 ns at
the operating point, or 96 ns when a synchronizer resolves late (interface
datasheet, section 6). A host time-out must be longer than that, and a
time-out on any address but STATUS can also mean that the divided domains are
in reset.

The wait of 16 clk_reg cycles after reg_rst_n covers the longest access only
for clk_dsp periods up to 3.3 ns at a 10 ns clk_reg (2.5 ns with a late
synchronizer). At a slower clk_dsp, for example in bring-up, a reg_rst_n in
mid-access lies outside what that wait covers.

9. Scan
=======

The block has full scan in nine chains. In shift mode test_mode and scan_en
are high and clk_dsp and clk_reg run at 200 MHz. test_mode opens both divider
gates, so every register of clk_dsp, clk_div2 and clk_div4 shifts on clk_dsp.
Chains 0 to 7 shift on clk_dsp and chain 8 on clk_reg, and no chain mixes the
two, so no lock-up latch is needed. The two first synchronizer stages are the
only registers off the chains, because no ASAP7 scan flop has an asynchronous
reset.

The chains are stitched after global placement. The clk_dsp registers fall
into eight bands of equal count from south to north. Chain c runs west along
the upper half of band c and back east along its lower half, once for each of
the three trees, so that both its pins sit on the east edge at the height of
the band. Each flop passes its QN output to the next flop's SI, so the data
inverts at every flop, and a chain of odd length delivers its input inverted
at scan_out. The flow writes the order and length of every chain into its
scan chain report, which the shift simulation reads.

Scan is inserted after synthesis, so sign-off compares the netlist with the
RTL with scan_en and test_mode held at 0. An equivalence check of the chip
must hold them the same way.

The following table gives the chains. No run has recorded the length of each
chain. The lengths given are derived from run route-fourth, which stitched
9,104 flops. Its clock report counts 152 clk_reg sinks, one of them a first
synchronizer stage, which leaves 151 flops for chain 8 and 8,953 for the eight
clk_dsp chains, split evenly by the stitch.

=======  ===========  ===========  ========  ================
Chain    Input        Output       Clock     Flops
=======  ===========  ===========  ========  ================
0 to 7   scan_in[c]   scan_out[c]  clk_dsp   1,119 or 1,120
8        scan_in[8]   scan_out[8]  clk_reg   151
=======  ===========  ===========  ========  ================

A full load of the longest chain takes 1,120 x 5 ns = 5.6 us. The shift
simulation of run route-fourth passed on all nine chains of the final
database. Only the shift mode is constrained. Capture cycles, with test_mode
high and scan_en low, are not a mode of the constraints and have not been
timed.

10. Hand-off views
==================

``make views`` writes the hand-off views from the final database into
build/views/. No recorded run has written them yet. The following table
gives what each view contains and how the chip reads it.

==============  ===========================================  ===========================================
View            Content                                      Use
==============  ===========================================  ===========================================
GDS             the routed layout on every drawn layer,      chip assembly and chip DRC
                with the kit's standard cells and the 22
                SRAM macros as empty cells
LEF abstract    the outline, every signal pin at its         chip floorplan and routing, with the pin
                placed position and layer, the M8 and M9     orders of section 3 and the bump sites of
                straps as VDD and VSS pins, obstructions     section 6.1
Liberty, SS     the block as one cell at one corner, with    chip timing at SS and FF with the block
and FF          setup and hold of each input and clock to    as a single cell
                output of each output, against the clock
                pins
Netlist         the final Verilog netlist, kit cells and     chip gate simulation and flat chip timing
                macros as instances, chains stitched
SPEF, SS and    parasitics of every net of the netlist at    flat chip timing with the netlist
FF              that corner
SDC, func and   the block's constraints for one mode         flat chip timing, and the budgets of
shift                                                        section 5
==============  ===========================================  ===========================================

The kit ships the SRAM macros as abstracts with no layout, so the GDS holds
them as empty cells and the chip's DRC and LVS see them only through their
LEF. Their Liberty files are typical only, so the constraints give them a 10%
derate, and every figure that rests on SRAM timing is an estimate. For gate
simulation the netlist needs the kit's cell models and behavioural models of
both macro types, because the kit's 256x32 model ORs each write into the old
word and the 128x64 has only a stub. The project's own models serve for that.

For flat timing, the netlist is read with the SPEF and kit Liberty of one
corner, the SRAM Liberty and the SDC of one mode. The Liberty views are enough
where only the ports matter. They leave out the block's internal paths, which
section 11 lists where they miss.

11. Not signed off
==================

tieq is not signed off. The sign-off pending list holds every open item of
the whole sign-off run of route-fourth, as the following table gives.

===================  ========================================================================
Item                 Figure
===================  ========================================================================
routing              7,966 corner-spacing misses on M1 to M6 (M3 4,761, M4 2,408, M2 479,
                     M5 301), 133 cut-spacing misses on V3 to V6 and 2 cut shorts, in the
                     router's pass 1 (2,578 violations by its own count)
drc                  27,179 V1 enclosures by M2, 1,502 M3 and 168 M2 corner spacings, M4
                     bends and spacing, and 16 shapes of the database missing from the GDS
lvs                  64 shorts and 16 missing shapes
hold                 -68.5 ps at SS, -73.4 ps at TT and -77.6 ps at FF (253, 450 and 1,209
                     endpoints) in both modes, between shadow-bank registers behind different
                     clock gates
clock slew           3 of 9,106 clock pins over 60 ps at TT, 81.5 ps worst
slew                 7 pins at SS (0.3227 ns) and 17 at FF (0.3258 ns) over 0.32 ns
SRAM clock fault     the planted SRAM clock delay cannot be told apart, because the clock
                     report already fails on the clean database
===================  ========================================================================

The pending list traces the routing and most of the DRC misses to router
patches that the ECO stage's extraction dropped before the final database was
written, which the flow now avoids. The 16 missing shapes are not traced. The
ECO stage placed no hold cells, because its detailed route would have started
on every violation of the pass-1 wiring.

The project's clock report fails on the same database, with the insertion and
skew figures of section 4.2 and a clk_dsp to clk_div4 skew at the crossing
flops of 130.8 ps at SS and 102.9 ps at FF against 80 ps.

Beyond these items, the following has not run on this design: the router to
its end, the ECO stage's hold cells, ``make signoff`` from a clean checkout,
any layout of the current RTL past the router's first pass, and the hand-off
views.
