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
(75,301 placed cells by sign-off's count in run route-sixth).

Every figure below names the run that made it, and section 12 names the report
that gives it. The figures are those of run route-sixth, a draft until the
release run (release note, section 2) replaces them. Run route-sixth made the
final database from the current RTL, which includes the DR-14 change to the
residual extractor (specification, section 11). Its layout takes the router's
third pass (pass 2) as it stands, because the router was stopped for time, and
a whole sign-off run in both modes measured it. Run route-sixth measured every
item that run route-fourth, the last layout of the RTL before that change, had
measured, so no figure of route-fourth remains. tieq is not signed off (section
11).

2. Outline and floorplan
========================

2.1 Outline
-----------

The outline follows from the macro row and 52% utilization at the floorplan
stage (specification, section 8.3). The following table gives it for run
route-sixth. Sign-off's placement check measured the die, the core and the
final utilization on the final database. The utilization at the floorplan
stage and the channel are those of the floorplan script's plan (section 2.2).
Coordinates are in um from the lower left corner of the die.

==================================  ====================
Item                                Run route-sixth
==================================  ====================
Die                                 248.778 x 140.130
Die area (um2)                      34,861
Core                                244.458 x 135.810
Core area (um2)                     33,200
Core origin                         2.16, 2.16
Aspect of the core                  1.80:1
Utilization at the floorplan stage  52.0%
Utilization of the final database   54.8%
Pin channel of the macro row        7.726
==================================  ====================

The final database places 10,373.9 um2 of standard cells and 7,744.7 um2 of
macros. Its utilization is higher than at the floorplan stage because of the
tree, hold and repair cells added after the floorplan.

The die area must lie between 34,800 and 35,600 um2, with the long side south
and an aspect between 1.8:1 and 2.2:1.

2.2 Derivation
--------------

The macro row sets the width. Ten pairs of 256x32 macros, 8.36 um wide each,
with a pin channel of at least 7.5 um per pair need 10 x (2 x 8.36 + 7.5) =
242.2 um. The netlist of run route-sixth is that of run route-fifth (66,227
cells at synthesis in both). The floorplan script counts 8,746.9 um2 of cells
in it, 661.3 um2 of growth from the scan swap, 101.4 um2 of tap cells and
7,744.7 um2 of macros, 17,254.3 um2 in all. At 52% over 242.2 um the core
would be 17,254.3 / (0.52 x 242.2) = 137.0 um high, which is 1.77:1 and below
the range. The width is therefore raised to the square root of 1.8 x 17,254.3
/ 0.52, which is 244.39 um and rounds up to 244.458 um on the 0.054 um site.
The height is then 17,254.3 / (0.52 x 244.458) = 135.73 um, which rounds up to
135.810 um on the 0.270 um row. The ten channels share the extra width,
244.458 / 10 - 2 x 8.36 = 7.726 um each. A margin of 2.16 um on every side,
for the pins and their first buffers, gives the die of 248.778 x 140.130 um.

That die is 61 um2 above the lower limit of its area, so a netlist about 0.2%
smaller in placed area would give a die below the range.

2.3 Macro placement
-------------------

The twenty 256x32 macros form one row along the north edge in ten pairs. In
each pair the west macro is mirrored (MY) and the east macro is not (R0), so
that both face their pins into the channel between them, and the back of each
pair abuts the next. The two 128x64 macros are stacked on the west edge under
the row, mirrored so that their pins face east, with a gap of 4.32 um below the
row for the first channel's escape. The following table gives the slots in
which the macro placement of run route-sixth put them, as its log reports.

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
layer. The positions are those of the LEF view of run route-sixth
(build/views/tieq.lef), which agrees with the floorplan script's rules at the
pins checked for this table (the ends of each group and the scan pins).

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

The testbench measured these latencies in the workload run of sign-off's bench
check of run route-sixth (16,000 ps for the oldest sample and 15,000 ps for the
newest). The 100-reset simulation, which checks them after every reset, passed
in run route-sixth on the RTL and on the netlist of the final database, with
the same capture phase and 16,000 / 15,000 ps after each of the 100 resets. The
netlist run prints the release after power-up without judging it, and in that
run it showed 20 errors, because the phase counter and the register port's
request synchronizer have no reset and stay unknown in a four-state simulation
until the first lock (run record "100-reset simulation on the netlist", section
3). ``make reset-phase-netlist`` now judges that release too, and with it fails
on every netlist of the frozen RTL, as ``make xprop-netlist`` does.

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
project's clock report (``make clock-report`` on sign-off's extraction,
clock_SS.txt and clock_FF.txt in build/scripts/clock_report/) of run
route-sixth, with derates off.

===========  ===============  ===============  ============  ============
Clock        Insertion SS     Insertion FF     Skew SS       Skew FF
===========  ===============  ===============  ============  ============
clk_dsp      340.2 ps         236.3 ps         75.4 ps       64.5 ps
clk_div2     333.5 ps         220.0 ps         59.4 ps       53.2 ps
clk_div4     391.2 ps         283.3 ps         149.4 ps      121.2 ps
clk_reg      112.1 ps         69.9 ps          13.4 ps       8.6 ps
===========  ===============  ===============  ============  ============

The limits are 350 ps of insertion for clk_dsp, 420 ps for the divided clocks
and 80 ps of skew. Run route-sixth meets every insertion limit at both
corners. It misses the skew limit in clk_div4 alone, at both corners, where
the spread runs from the clock pin of the first-rank tap-set SRAM g_fir[1] to
residual_store we[7] at SS and to a shadow-bank register at FF. The skew
between clk_dsp and clk_div4 at the crossing flops is 105.1 ps at SS and 95.5
ps at FF against 80 ps, and that between clk_dsp and clk_div2 is 26.0 ps and
21.0 ps. On placement parasitics at global routing the same tree gave 336,
363 and 386 ps of insertion and 43, 63 and 107 ps of skew at SS for clk_dsp,
clk_div2 and clk_div4 (run record "Run route-sixth", section 3).

4.3 What the neighbours must allow for
--------------------------------------

Port budgets count from the mean clock arrival at the registers of each port,
at each corner. They assume that the chip clocks the converter back-end,
acquisition memory and the control logic so that their edges coincide with
that mean arrival.
A converter back-end clocked earlier than it loses hold margin at the block's
input registers, and an acquisition register clocked later than it loses hold
margin on the block's outputs, by the difference. Sign-off's clocks check
holds the registers of every port path close to their mean arrival. In run
route-sixth that check failed on clock slew alone, and the spread of the port
registers stayed within its bars (clk_dsp 17.0 ps against 50 ps, clk_div2 20.6
ps against 100 ps and clk_reg 7.7 ps against 500 ps, at SS in mode func, items
port_skew/func/SS/CLOCK).

The following table gives the mean clock arrival at the port registers in mode
func, as sign-off's clocks check reports it for run route-sixth (figures
clock_arrival_CLOCK_func_CORNER_ns). clk_div4 has no port, and its row is the
mean that sign-off reports for the clock.

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
clk_dsp     286.3 ps    223.5 ps    191.0 ps
clk_div2    290.3 ps    221.5 ps    186.3 ps
clk_div4    308.6 ps    241.3 ps    206.6 ps
clk_reg     103.6 ps    78.3 ps     65.5 ps
==========  ==========  ==========  ==========

Between SS and FF the mean arrival moves by 95.3 ps for clk_dsp, 104.0 ps for
clk_div2 and 38.1 ps for clk_reg. A chip tree that does not follow the block's
across corners must take that difference out of the neighbour's share of the
budget. In shift mode the mean clk_dsp arrival is 297.1 ps at SS and 197.6 ps
at FF, over 291 port registers in place of 82. The Liberty views count their
arcs from the clock pins, so a chip timing run with them sees the insertion
delay of its corner.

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

Setup was met on every path in both modes at SS and FF in sign-off's slack
check of run route-sixth (items setup/MODE/CORNER), with a worst slack of +84.3
ps (func at SS, from u_clocks.rst_div to the enable of a shadow-bank clock
gate). Sign-off reports the output ports apart from the other paths (items
output_setup and output_hold). Their worst setup slack in mode func is +358.0
ps at SS (acq_phase), and their worst hold slack +50.9 ps at FF
(reg_rdata[30]). The input port paths are not reported apart from the rest.
Hold is missed inside the block (section 11).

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
the sites of the sign-off configuration, which ``make power-sources`` writes
into signoff/power_sources.toml, in um from the die origin.

======  ========================================  ======================  =====
Rail    Columns x                                 Rows y                  Sites
======  ========================================  ======================  =====
VDD     10.52, 60.52, 110.52, 160.52, 210.52      9.16, 59.16, 109.16     15
VSS     10.52, 60.52, 110.52, 160.52, 210.52      34.16, 84.16, 134.16    15
======  ========================================  ======================  =====

The grid starts from the core origin, which every outline keeps at 2.16 um, so
the straps under the sites do not move with the outline. In run route-sixth
the stack spans y = 48.432 to 91.632 um, under the VDD site at 59.16 um and
the VSS site at 84.16 um.

6.2 Static drop
---------------

The block's share of the static drop is 3% of the supply on each rail, from
the bump sites to every cell and macro pin. Sign-off computes it at the typical
corner (0.70 V), where 3% is 21 mV. The drop from the chip's supply to the bump
sites (package, bumps and redistribution) is outside the block's figure, so the
chip's own budget must hold it in addition. The following table gives the
block's figures from sign-off's ir check of run route-sixth (items drop/VDD
and drop/VSS). On both rails the worst point lies at the residual macro
g_bank[15], at the east end of the row.

========  ===============  ===============
Rail      Limit            Measured
========  ===============  ===============
VDD       3% (21 mV)       0.72% (5.0 mV)
VSS       3% (21 mV)       0.94% (6.6 mV)
========  ===============  ===============

The drop analysis of that run rests on the workload run of the testbench, for
which sign-off's power check reports 69.05 mW, and on 1.2 mW for each 256x32
macro and 1.8 mW for each 128x64 macro. Sign-off counts 45.24 mW of the total
in the macros, which is more than the 27.6 mW of those per-macro figures. The
run's records do not show how sign-off arrived at that share. At 0.70 V, 69.05
mW is 99 mA on each rail, or about 6.6 mA per site if the 15 sites of a rail
share it evenly. No run has reported the current of single sites. Sign-off
notes that power and drop are estimates, because the macro power rests on the
kit's placeholder models and the configured figures.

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
   request 16 clk_reg cycles after its reset ends, once both returned
   acknowledges read low (interface datasheet, section 6).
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
reg_ack                rises for STATUS and for an access that the     low from the second clk_reg edge after
                       div4 side acknowledged before the reset,        reg_rst_n falls, no request taken
                       waits for every other address
reg_rdata              loads only as reg_ack rises for a read of the   holds its value from the second clk_reg
                       row above, else holds its value                 edge after reg_rst_n falls; at that edge
                                                                       a read cut by the reset can load its word
                                                                       with reg_ack low
scan_out               low                                             low
=====================  ==============================================  ==========================================

The lock can only lengthen a divided period, never shorten it. A dsp_rst_n in
mid-traffic returns the coefficients to their defaults and abandons an
adaptation pass (specification, section 6.1). A write cut by reg_rst_n is done
whole or not at all. A write cut by dsp_rst_n is done again after the divided
domains leave reset only if the div4 side had not acknowledged it before the
reset; reg_ack then rises on the repeat's own acknowledge (interface
datasheet, section 6). In a four-state simulation of the chip, acq_phase, acq_frame and
acq_data are unknown from power-up until the first lock, because the divider
has no reset.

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

The following table gives the chains as the scan chain report of run
route-sixth (build/flow/plan/scan_chains.txt) lists them, 9,072 flops in all.
Chain 7 is the only chain of even length, so it is the only one that delivers
its input at scan_out without inversion.

=======  ===========  ===========  ========  ================
Chain    Input        Output       Clock     Flops
=======  ===========  ===========  ========  ================
0 to 6   scan_in[c]   scan_out[c]  clk_dsp   1,115
7        scan_in[7]   scan_out[7]  clk_dsp   1,116
8        scan_in[8]   scan_out[8]  clk_reg   151
=======  ===========  ===========  ========  ================

A full load of the longest chain takes 1,116 x 5 ns = 5.58 us. The shift
simulation of run route-sixth (``make scan-shift``) passed on all nine chains
of the final database, with every flop of each chain shifted in the listed
order and the inversion of each chain as the table implies, in 1,276 shift
cycles. Only the shift mode is constrained. Capture cycles, with test_mode high
and scan_en low, are not a mode of the constraints and have not been timed.

10. Hand-off views
==================

``make views`` writes the hand-off views from the final database into
build/views/, and ``make signoff`` has it read sign-off's extraction
(SPEF=build/signoff/tieq/parasitics/CORNER.spef). Run route-sixth wrote them
so from its final database. The following table gives what each view
contains and how the chip reads it.

============  ==============  ==========================================  ==============================
View          File            Content                                     Use
============  ==============  ==========================================  ==============================
GDS           tieq.gds        a copy of the flow's final GDS, the routed  chip assembly and chip DRC
                              layout on every drawn layer, with the
                              kit's standard cells and the 22 SRAM
                              macros as empty cells
LEF abstract  tieq.lef        the outline, every signal pin at its        chip floorplan and routing,
                              placed position and layer, the M8 and M9    with the pin orders of section
                              straps as VDD and VSS pins, clk_dsp and     3 and the bump sites of
                              clk_reg as clock pins, obstructions         section 6.1
Liberty       tieq_SS.lib,    the block as one cell in mode func, with    chip timing at SS and FF with
              tieq_FF.lib     setup and hold of each input and clock to   the block as a single cell
                              output of each output against the clock
                              ports, each corner written in a session of
                              its own with that corner's libraries alone
Netlist       tieq.v          the final Verilog netlist, kit cells and    chip gate simulation and flat
                              macros as instances, chains stitched,       chip timing
                              without taps, fillers and decaps
SPEF          tieq_SS.spef,   sign-off's extraction of the final          flat chip timing with the
              tieq_FF.spef    database for that corner                    netlist
SDC           tieq_func.sdc,  the block's constraints for one mode,       flat chip timing, and the
              tieq_shift.sdc  resolved on the final database with SS and  budgets of section 5
                              FF loaded together
============  ==============  ==========================================  ==============================

In the Liberty views acq_data, acq_valid and acq_frame are arcs of clk_dsp.
The model is written without the generated clocks clk_div2 and clk_div4, so
clk_dsp reaches those registers through the root gates. A chip timing run with the Liberty views must give these outputs the two-cycle
relation of section 4.3, or it times them at 1 ns. The models are written
without the constraints' port drivers and output loads, so the parent adds
its own.

ASAP7 has one set of extraction rules for every corner, so sign-off's SS and
FF extractions are the same, and the two SPEF views of run route-sixth are
identical files. Without SPEF=, ``make views`` extracts the database once and
writes that extraction as both views. Each port delay of an SDC view refers
to the clock pin of the register that the constraints choose near the mean
clock arrival (-reference_pin), as it was chosen on the final database.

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

``make views-check`` reads the views back and compares them with the database
and the RTL, and writes its verdict into build/views/readback.txt. It reads
the netlist with the SS SPEF and the func SDC, and again with the FF SPEF and
the shift SDC. In run route-sixth it passed on the LEF (die size, 383 signal
pins with their directions, shapes and sides, the south pin order, and the
VDD and VSS straps on M8 and M9), on the pins of both Liberty views, the ports
of the netlist, the clocks of both SDC views and their exact read-back, the
annotation and header of both SPEF views and the top cell and extent of the
GDS. It failed on the timing of the Liberty views. Of 42 sampled figures at
each corner, setup and hold of the inputs match the block within 0.1 ps, and
clock to output of most outputs within 2.3 ps, against a tolerance of 5 ps.
Four figures at each corner are off, as the following table gives, and in
each the model is faster than the block. The output buffers of these two
ports sit 35 and 99 um from their pins, and the timing model that the
Liberty views are written from leaves that port wire out.

===========================  ==============  ==============  ==============  ==============
Output, clock to output      Model SS        Block SS        Model FF        Block FF
===========================  ==============  ==============  ==============  ==============
acq_data[191], rise          444.6 ps        460.5 ps        261.1 ps        269.7 ps
acq_data[191], fall          437.9 ps        450.2 ps        261.5 ps        269.6 ps
acq_valid, rise              459.7 ps        496.5 ps        273.4 ps        300.3 ps
acq_valid, fall              445.9 ps        477.7 ps        273.6 ps        299.8 ps
===========================  ==============  ==============  ==============  ==============

A chip timing run with the Liberty views therefore sees acq_valid up to 36.8
ps and acq_data[191] up to 15.9 ps earlier than the block delivers them at
SS. The read-back samples 14 of the ports, and the others have not been
compared. The netlist with its SPEF gives the block's own figures.

11. Not signed off
==================

tieq is not signed off. The whole sign-off run of route-sixth ended in
SIGNOFF FAIL. The sign-off pending list holds every open item of that run and
the misses of the project's clock report and of the read-back of the hand-off
views, as the following table gives.

===================  ========================================================================
Item                 Figure
===================  ========================================================================
routing              1,032 router violations by sign-off's count (M2 end-of-line keep-out
                     393, M2 end-of-line 76, M4 keep-out 78, cut spacing tables on V3 to
                     V5 84) in the router's pass 2 (1,326 by its own count)
drc                  49 markers in 8 rules (M4 spacing 18, M4 bends 14, V4 spacing 11, M3
                     width 2, V5 spacing 2, V3 spacing 2)
lvs                  47 shorts
hold                 -50.0 ps at SS, -59.3 ps at TT and -69.5 ps at FF (88, 239 and 463
                     endpoints) in both modes, worst at the scan inputs of residual_store
                     registers behind one late clk_div4 leaf, and mostly on scan hops
                     between shadow-bank registers behind different clock gates
clock slew           488 of 9,074 clock pins over 60 ps at TT, 179.4 ps worst, on the
                     shadow bank's gated leaves
SRAM clock fault     the planted SRAM clock delay cannot be told apart, because the clock
                     report already fails on the clean database
clock report         clk_div4 skew of 149.4 ps at SS and 121.2 ps at FF, and clk_dsp to
                     clk_div4 skew at the crossing flops of 105.1 and 95.5 ps, against 80
                     ps (section 4.2)
views                clock to output of acq_valid and acq_data[191] in both Liberty views
                     faster than the block by more than 5 ps, up to 36.8 ps at SS
                     (section 10)
===================  ========================================================================

The routing, DRC and LVS misses all lie at the router's open violations,
because the router was stopped for time in its fourth pass and the layout
takes its third. The ECO stage placed no hold cells, because its detailed
route would have started on every violation of that wiring. The run's only
failed check, electrical, failed on a pending row under which nothing failed,
and that row has been removed. Every slew and capacitance item passed.

The clock report's misses come from the ungated clk_div4_regs subtree, which
ends late (70 ps of wire at the input of clkbuf_leaf_16), and from the
first-rank tap-set SRAMs on clkbuf_sram_8, which are clocked 41 ps ahead of
the other SRAMs. The late subtree also sets the worst hold endpoints. The
crossing report of run route-sixth covers every pair of the related clocks in
mode func, but its table of mode shift leaves out the paths of 6,513
registers, which its sessions see unclocked behind clock gates whose test
enable the mode holds at 1. Sign-off times them (run record "Crossing report
in both modes", section 3). The netlist misses of the power-up release
(section 3.3) are not yet rows of the pending list.

The following has not run on this design: the router to its end, the ECO
stage's hold cells and ``make signoff`` from a clean checkout.

12. Sources of the figures
==========================

The following table names the report behind each figure of this datasheet,
with the run and commit that made it. A sign-off entry names the
check and its items or figures in build/signoff/tieq/report.json, and an own
check names its make target and report file. The release run replaces every
row of run route-sixth.

===================================  ========  ============================================  ===========  ============
Figures                              Section   Report                                        Run          Commit
===================================  ========  ============================================  ===========  ============
Die, core, final utilization, areas  1, 2.1    sign-off placement check, figures             route-sixth  8cb2814
                                               die_area_um2, core_area_um2,                  (draft)
                                               utilisation_pct, cell_area_um2,
                                               macro_area_um2
Placed cells, cells at synthesis     1, 2.2    sign-off placement and size checks, figures   route-sixth  8cb2814
                                               placed_cells, synth_cells                     (draft)
Floorplan utilization and channel    2.1, 2.2  make floorplan, build/flow/plan/plan.json     route-sixth  d6470cd
                                                                                             (draft)
Macro slots                          2.3       make floorplan, 2_2_floorplan_macro.log in    route-sixth  d6470cd
                                               build/flow/logs/asap7/tieq/base/              (draft)
Pin positions                        3         make views, build/views/tieq.lef              route-sixth  not recorded
                                                                                             (draft)
Latency, oldest and newest sample    3.3       sign-off goals and bench checks, figures      route-sixth  8cb2814
                                               bench_latency_ps, bench_latency_newest_ps     (draft)
100-reset simulation                 3.3       make reset-phase, make reset-phase-netlist,   route-sixth  not recorded
                                               sim.log in build/own/reset_phase_tb/ and      (draft)
                                               reset_phase_tb_netlist/
Insertion delay and skew             4.2       make clock-report with sign-off's             route-sixth  not recorded
                                               extraction, clock_SS.txt and clock_FF.txt in  (draft)
                                               build/scripts/clock_report/
Port-register spread and mean        4.3       sign-off clocks check, items                  route-sixth  8cb2814
                                               port_skew/MODE/CORNER/CLOCK, figures          (draft)
                                               clock_arrival_CLOCK_MODE_CORNER_ns
Setup, hold and port slack           5         sign-off slack check, items setup, hold,      route-sixth  8cb2814
                                               output_setup and output_hold of each mode     (draft)
                                               and corner, timing/MODE/CORNER/setup.rpt and
                                               hold.rpt
Bump sites                           6.1       make power-sources,                           input of     7662c8d
                                               signoff/power_sources.toml                    sign-off
Static drop                          6.2       sign-off ir check, items drop/VDD, drop/VSS   route-sixth  8cb2814
                                                                                             (draft)
Power of the workload                6.2       sign-off power check, figures power_mw,       route-sixth  8cb2814
                                               macro_power_mw                                (draft)
Scan chains                          9         the flow's scan chain report,                 route-sixth  d6470cd
                                               build/flow/plan/scan_chains.txt               (draft)
Shift simulation                     9         make scan-shift, report.txt in                route-sixth  not recorded
                                               build/scripts/scan_shift/                     (draft)
Read-back of the views               10        make views-check, build/views/readback.txt    route-sixth  not recorded
                                                                                             (draft)
Open items                           11        sign-off pending list,                        route-sixth  8cb2814
                                               build/signoff/tieq/report.json                (draft)
===================================  ========  ============================================  ===========  ============
