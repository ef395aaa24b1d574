.. ==========================================================================
.. placement.rst  Trial synthesis and placement of tieq
.. ==========================================================================

=================================
Trial synthesis and placement
=================================

1. NTAPS from the trial synthesis
=================================

The first synthesis of the whole RTL at NTAPS = 3 (run synth-ntaps3, ORFS
synthesis with every module kept apart) gave 91,191 cells. The per-unit counts
showed that the adaptation side, not the first-rank FIR, holds most of the
size, and that each first-rank tap costs about 4,900 cells. NTAPS = 2 is the
setting nearest 50,000 instances, so it was taken. With the small modules
flattened into their units, the same flow later gave 74,842 cells at NTAPS = 3
and 69,674 at NTAPS = 2 (run place-ntaps2).

Kept apart, the Booth rows and adder-tree levels held about 4,600 tie cells and
3,500 buffers on constant module ports, which no optimization crossed. The flow
therefore keeps only modules of 10,000 NAND2 equivalents and more.

2. Placement
============

The first NTAPS = 2 placement (place-ntaps2-first) missed setup by 169.7 ps on
clk_dsp and by 60.9 ps from clk_dsp into clk_div4. Between that run and
place-ntaps2 the flow took these changes together, so the share of each is not
separated: small modules flattened into their units, scan_in held at 0 by case
analysis in the func mode (OpenSTA keeps the scan-input checks when scan_en is
0, which failed scan_in by 1.09 ns), scan ports timed at 250 ps in the flow
mode, and synthesis kept to LVT and RVT (SLVT gave 45% of the cells). The
following table gives the slack by clock pair before and after.

================  ===================  =============
Pair              place-ntaps2-first   place-ntaps2
================  ===================  =============
clk_dsp           -169.7 ps            +172.7 ps
clk_dsp to div2   -50.9 ps             +290.9 ps
clk_dsp to div4   -60.9 ps             +124.0 ps
================  ===================  =============

The worst path left is the divided-domain reset (u_clocks.rst_div) into the
shadow bank, a single clk_dsp register with about 5,000 loads across the die.
It has 124 ps to spare before the tree. Replicating it per unit in the RTL
would add margin and is open.

The placement report's lines (runs/place_timing_excerpt.txt, from the flow's
place_timing.tcl on build/flow/place.odb):

.. code-block:: text

   launch     capture      WNS (ps)     TNS (ps)    failing
   clk_dsp    clk_dsp         172.7          0.0          0
   clk_dsp    clk_div2        290.9          0.0          0
   clk_dsp    clk_div4        124.0          0.0          0
   Cells: 67739 standard cells without taps, 9106 flops, 3071 buffers, 0.0% SLVT

A global-route trial on the placed database gave no overflow and no congested
region, with M2 at 34.7% and M3 at 27.7% of their resources. The flow's own
static-drop trial (its generic feed, 106.4 mW) read a worst drop of 15.8% on
VDD, far over the 3% limit. Sign-off's ir check with the bump sources of
signoff/power_sources.toml has not run yet.

The placement picture of this run (make place-picture; no longer committed,
since runs/tieq_final.png shows the final database) showed the macro row in ten pairs along the
north edge, the 128x64 stack on the west edge, the input register in the
south-west and the datapath flowing east.
