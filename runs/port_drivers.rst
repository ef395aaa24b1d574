.. ==========================================================================
.. port_drivers.rst  Port cells placed and held at their pins
.. ==========================================================================

=========================
Port cells at their pins
=========================

1. Cause
========

Every port of the block is driven through one cell of its own. The flow's
port buffering adds a BUFx2 on each input and output just before global
placement, and scan stitching adds an AND gate on each scan output just after
it. The global placer puts each buffer where its nets pull it, and no later
step moves it back. In run route-sixth the buffer of acq_frame sat 99.2 um
from its pin after detailed placement and in the final database, acq_valid's
98.9 um and acq_data[191]'s 34.6 um. The global placement log of route-sixth
gives the buffers:

.. code-block:: text

   [INFO RSZ-0027] Inserted 135 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 228 BUFx2_ASAP7_75t_L output buffers.

The Liberty views are written by write_timing_model, whose clock-to-output
tables are indexed by the load at the pin and leave out the wire from the
output cell to the pin. The read-back of the hand-off views of route-sixth
therefore found the model early on the two far outputs (chip integration
datasheet, section 10):

.. code-block:: text

   FAIL Liberty SS timing: 42 figures of sample ports, 4 off:
     clock_to_output acq_data[191] rise: model 444.6, block 460.5 ps;
     clock_to_output acq_valid rise: model 459.7, block 496.5 ps; ...

2. Fix
======

flow/port_drivers.tcl runs at the end of the resizer's step of placement
(POST_RESIZE_TCL, set in flow/detail.mk), so that port buffering, scan
stitching and the resizer's repair have settled which cell drives each
port. The stage's detailed placement and its improvement pass then work
around those cells. Both files are inputs of the stage's stamp, so a change
to either reruns placement repair and every stage after it.

The step finds the cells by query: the driver of every output (all_outputs)
and the one buffer that loads every input other than a clock
(all_inputs -no_clocks). In route-sixth's placement that gives 372 cells:
228 output buffers, 9 scan output gates and 135 input buffers. Each cell is
centred on its pin, pulled inside the core and legalized with four free
sites on its right, then set FIRM. The step stops the flow if any cell ends
more than 10 um from its pin. It then repairs the nets behind the moved
cells, because an output buffer at its pin leaves a long net back to its
register (382 ps of slew at SS at the input of acq_valid's buffer, driven by
an INVx1, before the repair).

FIRM keeps the cells through every later legalization, in the tree, hold,
global-route and ECO stages (the ECO stage locks and releases only cells
that are not fixed). The resizer can still size a FIRM cell in place. With
the output delay of acq_data raised to 1,700 ps and its load to 40 fF in a
trial, repair_timing upsized 180 FIRM output buffers and the next
legalization stopped (DPL-0033, 10 overlaps), which is why each cell keeps
four free sites. In the trial of section 3 every port cell has at least
0.486 um to the next fixed cell on its right, room for a BUFx4f or BUFx5.
dont_touch was tried in place of the padding and dropped, because the hold
stage's own edits then fail: the scan_en buffer cannot be removed
(ODB-0362), the scan output gates cannot be rewired (ODB-0370), and a buffer
cannot be inserted ahead of a dont_touch load (RSZ-3017).

Nine inputs keep no cell at their pin, because they have no port buffer:
scan_in[0] to scan_in[7] enter their first flop directly, and test_mode has
10 loads. The clock inputs feed their trees.

3. Trial on the placement of route-sixth
========================================

Run port-drivers-place ran the stage's resizer step with the hook of commit
0e2d6ba and the stage's detailed placement (ORFS do-3_4_place_resized and
do-3_5_place_dp, four threads) on a copy of route-sixth's global placement.
Without the hook the same commands repeat route-sixth's
3_4_place_resized.odb and 3_place.odb bit for bit, so the step ran on
route-sixth's database. The figures come from flow/port_report.tcl
(make port-report), which measures the Manhattan distance from the port
cell's pin to the centre of the port pin and the wire delay from the
driver's pin to the output port, the latest arrival of rise or fall, with
placement parasitics from flow/set_rc.tcl and both corners loaded. The
following table compares route-sixth's placement with the trial's.

==============================  =====  ===========  ===========  ===========  ===========
Ports                           Count  Max before   Mean before  Max after    Mean after
==============================  =====  ===========  ===========  ===========  ===========
Outputs                         237    99.19 um     14.29 um     2.64 um      2.37 um
Inputs with a port buffer       135    36.54 um     11.57 um     3.67 um      2.37 um
Scan inputs (first flop)        8      88.45 um     37.72 um     87.22 um     37.50 um
Longest output wire delay       237    55.94 ps     n/a          1.20 ps      n/a
==============================  =====  ===========  ===========  ===========  ===========

The ten outputs and the ten input buffers that lay farthest from their pins
in route-sixth are listed in the following table with their distance after
the step and, for outputs, the wire delay.

===============  ==================  =================  ===============  ===================
Port             Before              After              Port             Before / after
===============  ==================  =================  ===============  ===================
acq_frame        99.19 um, 55.94 ps  2.36 um, 1.10 ps   reg_addr[1]      36.54 / 2.27 um
acq_valid        98.88 um, 55.71 ps  2.34 um, 1.09 ps   reg_addr[8]      36.02 / 2.31 um
acq_data[7]      67.94 um, 33.68 ps  2.33 um, 1.09 ps   reg_addr[5]      34.47 / 2.40 um
acq_data[8]      67.59 um, 33.48 ps  2.35 um, 1.10 ps   reg_addr[3]      34.45 / 2.33 um
acq_data[9]      66.36 um, 32.70 ps  2.32 um, 1.08 ps   reg_addr[4]      34.30 / 2.34 um
acq_data[102]    66.08 um, 32.51 ps  2.36 um, 1.10 ps   reg_addr[10]     34.25 / 2.28 um
acq_data[105]    65.44 um, 32.10 ps  2.31 um, 1.08 ps   reg_addr[9]      34.13 / 2.27 um
acq_data[103]    65.31 um, 32.02 ps  2.32 um, 1.09 ps   scan_in[8]       33.83 / 3.67 um
acq_data[104]    65.18 um, 31.94 ps  2.34 um, 1.09 ps   reg_addr[12]     32.87 / 2.35 um
acq_data[106]    64.92 um, 31.78 ps  2.33 um, 1.09 ps   reg_addr[6]      32.70 / 2.38 um
===============  ==================  =================  ===============  ===================

acq_data[191] went from 34.64 um and 14.99 ps to 2.32 um and 1.08 ps. After
the step the farthest outputs are the scan outputs and reg_rdata (2.6 um),
and the farthest input buffer is scan_in[8]'s (3.67 um), on the east edge
next to the row ends. The core starts 2.16 um inside the die, so about 2.3
um is the least that any cell can reach.

The cells around the ports moved little. Compared with the stock
legalization of the same global placement, the step's legalization placed
10 of the 64,513 other movable cells differently, by at most 0.59 um, and
their mean displacement from the global placement stayed at 0.314 um (max
42.6 um in both). The step's repair then resized four inverters (INVx1 to
INVx2, among them the drivers of acq_valid's and acq_frame's buffers) and
added four buffers on four nets. After the stage's improvement pass, which
starts from the changed placement, 29,037 other cells end up to 2.92 um
from where the stock stage put them, about as many farther from their
global placement as nearer, and the final HPWL is 410,468.5 um against
410,367.9 um (+0.02%). Before the tree, the worst output-port setup slack
at SS went from 325.8 to 311.8 ps (acq_phase) and the worst input-port
slack from 297.8 to 290.6 ps (scan_en).

The read-back of the views allows 5 ps between the model's clock-to-output
and the block's. With every output cell within 2.64 um of its pin, the
placement estimate of the wire that the model leaves out is 1.20 ps at
most, so about 3.8 ps remain for what routing and extraction add. The
step's own limit of 10 um is about 0.3 kohm of wire, or 3 ps at the 10 fF of
the constraints.

The step's limit was seen to fail once. A session read route-sixth's
3_4_place_resized.odb, added a hard placement blockage over the core's
south-east corner (x from 225 um to the core edge, y up to 16 um) and
sourced the step, which stopped it:

.. code-block:: text

   [INFO FLW-0941] port_drivers.tcl: 372 port cells placed FIRM, farthest 16.75 um from its pin (scan_in[8])
   Error: bad_input.tcl, 8 port_drivers.tcl: the cell of scan_in[8] is 16.75 um from its pin

4. Flow through global routing
==============================

Run port-drivers-grt ran ``make grt`` at commit 0cb931f on four threads from
route-sixth's global placement. Its placed database is bit for bit the trial
of section 3. A control run from the same start with the step switched off
(DETAIL_SETTINGS empty) repeated route-sixth's tree stage (same database
checksum) and its global-route figures exactly, so route-sixth stands for
the flow without the step. The following table compares the two.

=========================================  ==================  ==================
Figure                                     route-sixth         port-drivers-grt
=========================================  ==================  ==================
Port cells FIRM at global routing          none                371 of 372
Output cells to pin, max / mean            99.19 / 14.38 um    2.94 / 2.38 um
First cell of 133 functional inputs        36.02 / 7.31 um     3.02 / 2.46 um
Longest output wire delay                  55.94 ps            1.30 ps
Setup / hold after the tree stage          +37.2 / -81.0 ps    +11.6 / -81.2 ps
Hold cells of the hold stage (SS + FF)     120 + 4,020         135 + 3,632
Global route wirelength                    730,905 um          696,317 um
Repair at global routing                   416 buffers         229 buffers
Setup / hold after that repair             +50.4 / -88.6 ps    +13.8 / -102.7 ps
Overflow                                   0                   0
=========================================  ==================  ==================

From placement to global routing no FIRM cell moved or changed size. The
one that is gone is scan_en's buffer, which the hold stage replaces with
the enable tree. The hold cells that the tree stage put on 122 input nets
sit beside the port buffers, so the first cell of every functional input
is within 3.02 um of its pin. The scan output buffers that the hold stage
adds beside the scan output gates are 2.70 to 2.94 um from their pins.

The setup and hold figures are each stage's own, with both corners in one
session. Read again on each global-route database with placement
parasitics, the worst setup path is the same in both runs (+37.1 ps in
route-sixth, -10.7 ps here), from u_clocks.rst_div to the enables of the
shadow bank's clock gates, and no port lies on it. Its slack moved because
the tree changed with the placement. The root balance of the tree stage
adds 15 ps steps of delay until the three mean arrivals meet, and here it
stepped once more than in route-sixth:

.. code-block:: text

   route-sixth       FLW-0914 mean clock arrival (ps) clk_dsp 312.5 clk_div2 298.5 clk_div4 322.3
                     FLW-0914 mean clock arrival (ps) clk_dsp 316.8 clk_div2 329.7 clk_div4 322.3
   port-drivers-grt  FLW-0914 mean clock arrival (ps) clk_dsp 316.2 clk_div2 298.3 clk_div4 329.9
                     FLW-0914 mean clock arrival (ps) clk_dsp 322.9 clk_div2 347.3 clk_div4 329.9

Two delay buffers went after the clk_div2 gate in the first pass, where
route-sixth took one, and clk_div2 then arrived 17 ps after clk_div4, so
the second pass put a delay buffer ahead of the clk_dsp root (33.8 ps at
SS) and one after the clk_div4 gate (22.6 ps). The project's clock report
on the global-route database (placement parasitics, derates off) shows the
result in the following table.

=========================  ============  ================  =======
Figure at SS               route-sixth   port-drivers-grt  Limit
=========================  ============  ================  =======
Insertion clk_dsp          336.4 ps      359.4 ps          350 ps
Insertion clk_div2         362.6 ps      371.3 ps          420 ps
Insertion clk_div4         385.8 ps      403.6 ps          420 ps
Skew clk_dsp               42.8 ps       48.7 ps           80 ps
Skew clk_div2              62.8 ps       53.5 ps           80 ps
Skew clk_div4              106.8 ps      106.2 ps          80 ps
Crossing clk_dsp/clk_div2  54.8 ps       51.6 ps           80 ps
Crossing clk_dsp/clk_div4  66.3 ps       64.0 ps           80 ps
=========================  ============  ================  =======

The clk_dsp insertion delay now misses its limit by 9.4 ps. The miss comes
from the root balance's extra step, which this change of placement set off,
and not from a port path.

5. Not run and open
===================

- The views and their read-back were not run. They need a routed and
  extracted database, which the next full run will give, so the views entry
  of the pending list stays until then. The wire delays above are
  placement estimates, and a routed port wire can be longer.
- No detailed route and no sign-off run were made on the new flow.
- The clk_dsp insertion miss of section 4 is open. The root balance of the
  tree stage counts whole 15 ps steps against the latest mean arrival,
  while its delay buffer gave 22.6 to 33.8 ps at SS, so a small change of
  the tree can add a step.
- scan_in[0] to scan_in[7] and test_mode have no port buffer, so nothing
  holds their first cell at the pin. After the tree stage the first cells
  of the scan inputs stand 3.7 to 43.8 um from their pins. The top of the
  scan_en enable tree hangs on the port without a cell at the pin (67.0 um
  at global routing, 21.6 um in route-sixth). All of them are timed in
  shift only, where each port has 2 ns. The views' setup and hold of an
  input come from the block's own timing, and matched it within 0.1 ps in
  route-sixth, so these distances do not touch the read-back.
- A FIRM cell that the resizer grows by more than four sites would stop
  the next legalization. None was resized up to global routing.
