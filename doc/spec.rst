.. ==========================================================================
.. spec.rst  Specification of the tieq interleave equalizer
.. ==========================================================================

=====================================
tieq interleave equalizer: datasheet
=====================================

1. Design
=========

tieq is the two-stage interleave equalizer of one 8 GS/s digitizer channel. The
converter has four rank-one track-and-holds (T/H 0 to 3), each feeding eight
sub-ADCs at 250 MS/s, which gives 32 sub-ADC paths. Every clk_dsp cycle (1 ns)
the block takes 8 samples of 10 bits, and every clk_div2 cycle (2 ns) it returns
16 corrected samples of 12 bits to acquisition memory. It never stalls.

The block is one flat level named ``tieq`` in ASAP7, closed at the slow corner
(SS, 0.63 V, 100 C) and the fast corner (FF). Its units are listed in the
following table in data-flow order.

=====================  ===========  ===============================================
Unit                   Clock        Function
=====================  ===========  ===============================================
Input alignment        clk_dsp      input register, reorder to time order, padding
First-rank FIR         clk_dsp      NTAPS taps per lane, coefficients per T/H
Inner equalizer        clk_dsp      offset, gain and skew per path, 4-cycle rotation
Output gearbox         clk_div2     two input cycles into one 16-sample word
Residual extractor     clk_div2     image statistics per path, decimated by 16
Shadow bank            clk_div4     adapted coefficients with fraction bits
LMS engine             clk_div4     sign-sign passes, average restore, live load
Tap-set store          clk_div4     64 first-rank and 32 inner coefficient sets
Register port          clk_reg      4-phase request and acknowledge, status word
Clock and reset unit   clk_dsp      phase counter, root gates, synchronizers
=====================  ===========  ===============================================

NTAPS is 2. Section 9 records the trial synthesis that set it.

2. Samples and paths
====================

2.1 Sample numbering
--------------------

Input cycle n is the clk_dsp cycle whose data the input register captures at
clk_dsp edge E(n). The samples of cycle n are x[t] with t = 8n + j, where j is
the time index 0 (oldest) to 7. adc_frame is high in the cycles with
n mod 4 = 0, which start a frame of four cycles. The frame phase of cycle n is
f = n mod 4.

2.2 Converter order at the input
--------------------------------

Converter slot k (adc_data[10k+9:10k], k = 0 to 7) carries time index
j = bitrev3(k). The order is therefore T/H major and bit-reversed, as the
following table shows.

==========  ===  ===  ===  ===  ===  ===  ===  ===
Slot k       0    1    2    3    4    5    6    7
Time j       0    4    2    6    1    5    3    7
T/H r        0    0    2    2    1    1    3    3
==========  ===  ===  ===  ===  ===  ===  ===  ===

Samples are 10-bit two's complement (-512 to 511).

2.3 Paths
---------

Sample t comes from T/H r = t mod 4 and from sub-ADC s = (t div 4) mod 8 of that
T/H. Its path number is p = 8r + s. Lane j of frame phase f therefore carries
path p = 8 (j mod 4) + 2f + (j div 4). Every lane sees four paths, one per cycle
of the frame, and every path appears once per frame.

3. Arithmetic
=============

3.1 First-rank FIR
------------------

Each T/H r has NTAPS coefficients c(r, i), 16-bit two's complement with 14
fraction bits (unity is 16384). For sample t with r = t mod 4:

.. code-block:: text

   s[t] = sum over i = 0 .. NTAPS-1 of c(r, i) * x[t - 1 + i]     (exact)
   v[t] = sat13( (s[t] + 2048) >>> 12 )

``>>>`` is an arithmetic shift, so the rounding is half up. ``satN`` clamps to
the N-bit two's complement range. v is in units of a quarter of an input LSB,
which is the output LSB, and its range is -4096 to 4095. The taps reach one
sample back and NTAPS - 2 samples ahead, across lane and cycle boundaries.

3.2 Inner equalizer
-------------------

Each path p has one inner word: offset o (10 bits), gain g (11 bits) and skew
k (11 bits), all two's complement. For sample t on path p:

.. code-block:: text

   d[t] = v[t + 1] - v[t - 1]
   a[t] = 4 * (1024 + g) * v[t] + k * d[t]                          (exact)
   y[t] = sat12( ((a[t] + 2048) >>> 12) + o )

The gain is 1 + g/1024 (0 to 1.999), the skew term k/4096 of the central
difference (plus or minus a quarter), and the offset is in output LSBs. y is the
12-bit output sample (-2048 to 2047).

3.3 Default coefficients
------------------------

After reset every coefficient is zero except c(r, 1) = 16384, so the block
passes 4 x[t] through when nothing is written.

4. Latency and the output word
==============================

Output word w holds the samples of input cycles 2w' and 2w' + 1 of one frame,
where the older cycle n = 2w' has frame phase 0 or 2. Sample m of the word
(acq_data[12m+11:12m], m = 0 oldest) is y[8n + m]. The word is launched at the
clk_div2 edge E(n + 14), so acquisition captures it at E(n + 16). The latency
from the edge that captures a sample at adc_data to the clk_div2 edge at which
acquisition captures it from acq_data is therefore exactly 16 ns for samples 0
to 7 and exactly 15 ns for samples 8 to 15. The neighbour delays its trigger by
16 ns, so these values are fixed and do not depend on reset timing.

acq_frame is high with the word whose older cycle has frame phase 0.
acq_valid is high with every word whose older cycle n satisfies n >= b, where
E(b) is the edge at which the divided domains leave reset (section 6.3). Before
that, and while the divided domains are in reset, acq_valid is low and acq_data
carries no meaning. acq_phase is a clk_dsp output that is high in each clk_dsp
cycle that starts with a clk_div2 rising edge.

Acquisition captures acq_data only at clk_div2 rising edges. An edge E is one
exactly when acq_phase, sampled at E, is low while the divided clocks run in
their locked phase.

5. Clocks
=========

The clocks are listed in the following table. Setup uncertainty is 3% of each
period, hold uncertainty 8 ps.

==========  ======  =============================================  =========
Clock       Period  Source                                         Setup unc.
==========  ======  =============================================  =========
clk_dsp     1 ns    port, middle of the south edge                 30 ps
clk_div2    2 ns    root clock gate on clk_dsp                     60 ps
clk_div4    4 ns    root clock gate on clk_dsp                     120 ps
clk_reg     10 ns   port, west edge, asynchronous to the others    300 ps
==========  ======  =============================================  =========

5.1 Divider
-----------

A 2-bit phase counter cnt on clk_dsp sits at the clock root. Two ICG cells at
the root gate clk_dsp: the clk_div2 gate is enabled in the cycle before an edge
whenever cnt is odd, the clk_div4 gate whenever cnt = 3. Each divided clock is
therefore a gated clk_dsp with one pulse every two or four cycles, and its
rising edges coincide with clk_dsp rising edges. clk_dsp leaves the root through
a clock buffer of matched delay, which is not an ICG, so that the three trees
start alike and every path among them is timed.

The counter has no reset and counts through every reset, so the divided domains
get clock edges while their reset is asserted. Its only load is the lock of
section 5.2. In the cycle of the load both gate enables are forced low, so a
load can only lengthen a divided period, never shorten it. In a four-state
simulation the counter is unknown from power-up until the first lock.

5.2 Lock to the frame
---------------------

After the clk_dsp domain leaves reset, the first adc_frame that the input
register captures at or after the second clk_dsp edge after dsp_rst_n rises,
at E(f), loads the counter at E(f + 1) so that cnt = n mod 4
after E(n) from then on. clk_div4 then rises at the edges E(n) with n mod 4 = 0
and clk_div2 at those with n mod 4 = 0 or 2, the lock flag is set, and the phase
is never moved again until the next reset. An adc_frame captured later in a
cycle with n mod 4 not 0 sets the sticky frame error flag, which only a reset of
the clk_dsp domain clears. Missing adc_frame pulses after the lock are not
errors.

The divided domains leave reset at the next frame boundary, at E(b) with
b = f + 4. Every clk_div2 and clk_div4 edge up to and including E(b) resets
them, so they have had at least one reset edge, and every later edge runs them.

5.3 Modes
---------

The two modes are listed in the following table.

=======  ===========  ===========  ==============================================
Mode     test_mode    scan_en      Clocks
=======  ===========  ===========  ==============================================
func     0            0            as section 5
shift    1            1            clk_dsp and clk_reg at 5 ns, dividers bypassed
=======  ===========  ===========  ==============================================

In shift, test_mode drives the test enable of both root gates, so every
register of clk_dsp, clk_div2 and clk_div4 is clocked by clk_dsp, and scan_en
drives the test enable of every functional clock gate. There are eight clk_dsp
chains and one clk_reg chain, which never mix. The first stages of the two reset
synchronizers have an asynchronous reset, which no ASAP7 scan flop has, so they
stay off the chains. Every other register is scanned and has a synchronous reset
where it has one.

6. Resets
=========

6.1 dsp_rst_n
-------------

dsp_rst_n is asynchronous and active low. A two-stage synchronizer on clk_dsp
gives the clk_dsp domain reset, which registers see from the second clk_dsp
edge after dsp_rst_n falls and which is released two edges after it rises. It
clears the lock flag and the frame error and raises the divided-domain reset
at that second edge, which stays asserted until the lock and frame boundary of section 5.2. The live
coefficients are held at their defaults by the divided-domain reset, because
the shadow bank and the load strobe are not reset before it. The datapath registers have no reset, so the samples in flight
keep flowing, and acq_valid marks what is usable. The divided domains reset the
shadow bank to the defaults of section 3.3, ADAPT_EN, the pass counter, the LMS
and tap-set sequencers, and the div4 side of the register port.

dsp_rst_n asserted in mid-traffic therefore does the following: acq_valid falls
at the next clk_div2 edge after the divided-domain reset is asserted, the live
and shadow coefficients return to their defaults, an adaptation pass is
abandoned, and the lock is lost. After release the block locks again to the next
adc_frame, in the same phase when the frames keep their period.

6.2 reg_rst_n
-------------

reg_rst_n is asynchronous, active low, and is synchronized into clk_reg. It
resets the register port front end alone (section 6 of the interface
specification). Nothing in the clk_dsp, clk_div2 or clk_div4 domains is reset by
it, and an access that the div4 side has already taken is completed there.

6.3 Summary of reset outcomes
-----------------------------

The outcome of each reset is listed in the following table.

===========================  ===================================================
Case                         Outcome
===========================  ===================================================
dsp_rst_n, mid-traffic       acq_valid low, defaults, re-lock to adc_frame
dsp_rst_n, no adc_frame      divided domains stay in reset, port answers STATUS
dsp_rst_n, wrong adc_frame   frame error set, phase kept
reg_rst_n, mid-access        write done whole or not at all, no stale answer
===========================  ===================================================

7. Adaptation
=============

7.1 Residual extractor
----------------------

The extractor runs on clk_div2 and takes the 16 samples y[t] of each output
word, with the neighbouring samples of the previous and next word that the skew
regressor needs. It multiplies each sample by the sign of the regressor of the
current pass kind, listed in the following table. The sign of z is +1 for
z >= 0 and -1 otherwise.

.. code-block:: text

   product[t] = y[t] * sign(regressor[t])          (-2048 to 2048)

===========  ==============  ==========================================
Kind code    Pass kind       Regressor
===========  ==============  ==========================================
0            inner offset    1
1            inner gain      y[t]
2            inner skew      y[t + 1] - y[t - 1]
4 + i        first-rank i    x[t - 1 + i], the FIR input sample
===========  ==============  ==========================================

Every path gets one sample per frame. A block is 16 frames (64 input cycles, 512
samples), and blocks follow each other from the frame boundary E(b) on. Each
path sums its 16 products of one block in 18 bits (at most 16 x 2048 = 32,768
in magnitude), and the residual is that sum divided by four with rounding,

.. code-block:: text

   res = (sum + 2) >>> 2                       (16 bits, at most 8,192)

which always fits, so no saturation is needed. The sign bits of x travel with
the datapath in a delay line.

7.2 Residual memory
-------------------

A pass collects 256 consecutive blocks. Residual k (0 to 255) of path p is
written to residual bank p div 2 at address k, in bits 15:0 for even p and 31:16
for odd p. All 16 banks are written in the same clk_div4 cycle.

7.3 LMS step
------------

After collection, the LMS engine reads the 32 residuals of index k in one
clk_div4 cycle, for k = 0 to 255, and makes one sign-sign step per index. With
sgn3(z) = +1, 0 or -1 for z greater than, equal to or less than 0:

.. code-block:: text

   inner kinds:        S = sum of res_p over 32 paths
                       step_p = sgn3(32 res_p - S)
   first-rank kinds:   R_r = sum of res_(8r+s) over s = 0..7
                       step_r = sgn3(4 R_r - (R_0 + R_1 + R_2 + R_3))

Subtracting the mean removes the signal's own contribution on average over a
pass, so the steps follow the differences between paths. In any one block the
residual of a path still carries the signal of its own 16 samples. The skew
regressor takes the neighbouring samples, which belong to other paths, so the
skew pass compares each path with its neighbours (section 10). Each adapted
coefficient is held in the shadow bank as A = W 2^10 + F, where W is the
coefficient word of section 3 and F is a 10-bit fraction in -512 to 511. A step
sets

.. code-block:: text

   A = clamp(A - mu * step)
   W = (A + 512) >>> 10,   F = A - 1024 W

mu is MU_INNER or MU_FIR (8-bit, in units of 2^-10 of a coefficient LSB), the
two fields of the STEP register. A pass takes mu from STEP when its steps
begin. STEP resets to 0x1010 (16, 16). For
calibration the host sets STEP to 0x4040 (64, 64), which reaches a given image
level in about a third of the passes (section 10). clamp limits A to the range
in which W stays inside its own width. Only W is loaded into the live
registers, so a step below one LSB moves the output only when the fractions
carry.

7.4 Average restore
-------------------

Subtracting the mean removes every information about the common value of a
group, so the LMS engine restores each group's average after the 256 steps. For
each group g it counts D_g, the sum of all steps of its members over the pass,
a step lost to a port write included, and then adds

.. code-block:: text

   corr_g = (mu * D_g + N_g / 2) >>> log2(N_g)

to the A of every member, with clamping. The groups are listed in the following
table.

================  ==========================================  =====
Pass kind         Group                                       N_g
================  ==========================================  =====
inner offset      all 32 paths                                32
inner gain, skew  the 8 paths of each T/H                     8
first-rank i      tap i of the four T/Hs                      4
================  ==========================================  =====

7.5 Pass sequence and load
--------------------------

ADAPT_EN is 0 after reset, so coefficients stay frozen until the host sets it.
The host must set it only while a calibration input is applied that is not
locked to the sample clock. A tone at a multiple of 125 MHz gives every path a
constant value that the offset and gain passes would remove, and any input
whose period divides a block makes every block alike, so the coefficients then
follow the input's own pattern (section 10). While ADAPT_EN is
1 the passes alternate between the stages: inner kind (pass / 2) mod 3 on even
passes and first-rank tap (pass / 2) mod NTAPS on odd passes. At NTAPS = 2 the
order repeats every 12 passes: offset, tap 0, gain, tap 1, skew, tap 0, offset,
tap 1, gain, tap 0, skew, tap 1.

A pass begins at the clk_div4 edge E(q) at which the load that starts it is
issued, or at the clk_div4 edge after ADAPT_EN is set, and starts collecting at
the second block boundary after that, a boundary E(b + 64k) with k >= 1 being
counted at E(b + 64k + 20), where the LMS engine sees it, so no block contains
samples from before the previous load. After the 256 steps and
the restore, the LMS engine issues a load and increments the pass counter.
Clearing ADAPT_EN abandons a pass that is collecting; a pass that has begun its
steps completes with its load.

7.6 Load boundary
-----------------

A load copies W of every shadow coefficient into the live registers of both
stages. It is issued at a clk_div4 edge E(q), where q is a multiple of 4. Every
sample of input cycle q - 4 and later uses the new set, and every earlier sample
the old one, so the change falls exactly on a frame boundary and every frame
uses one set. The first output sample that uses the new set is therefore y[8q -
32], sample 0 of the word whose older cycle is q - 4. The shadow bank takes no
write in the clk_div4 cycle after a load, so the set stays whole while the two
stages copy it.

8. Clocking and floorplan
=========================

8.1 Clock tree
--------------

The phase counter, the two root gates and the clk_dsp root buffer sit at the
clk_dsp pin in the middle of the south edge. The divided trees are balanced to
the clk_dsp tree at the crossing flops. The 22 SRAM clock pins hang on the
clk_div4 register tree. The targets are listed in the following table.

==============================================  ========
Target                                          Limit
==============================================  ========
Insertion delay, clk_dsp                        350 ps
Insertion delay, clk_div2 and clk_div4          420 ps
Skew within each domain, SRAM pins included     80 ps
Skew between clk_dsp and a divided clock        80 ps
==============================================  ========

8.2 Floorplan
-------------

The outline is a rectangle with the long side south, between 1.8:1 and 2.2:1,
at 52% utilization at the floorplan stage. Signals use M1 to M7, and M8 and M9
carry power only. The twenty 256x32 macros form one row along the north edge in
ten pairs, each pair with its pin edges facing one shared channel. The four
inner tap-set macros sit at the west end of the row, and the two 128x64 macros
are stacked on the west edge below it with their pins facing east. The datapath
flows west to east along the south edge, from the input register in converter
order to the output register in time order.

8.3 Outline
-----------

The outline follows from the macro row and the utilization target. The row
sets the core width: ten pairs of 8.36 um macros with a pin channel of at least
7.5 um each give 242.2 um. The core height is then the area to be placed over
52% of that width, 137.0 um. That outline is 1.77:1, below the 1.8:1 minimum,
so the width is raised until the aspect is 1.8:1, and the channels share the
extra width. The die area must lie between 34,800 and 35,600 um2.

flow/floorplan.py makes this derivation from the synthesized netlist. For the
RTL after the DR-14 change (section 11) it gives the figures in the following
table, from the netlist of run route-fifth.

==========================================  ==================
Item                                        Value
==========================================  ==================
Standard-cell area at synthesis             8,746.9 um2
Standard cells at synthesis                 66,227
Growth from the scan swap (9,072 flops)     661.3 um2
Tap and end-cap cells                       101.4 um2
Macros (20 x 256x32, 2 x 128x64)            7,744.7 um2
Core                                        244.458 x 135.810 um
Aspect                                      1.80:1
Utilization at the floorplan stage          52.0%
Pin channel                                 7.726 um
Die (2.16 um core margin on every side)     248.778 x 140.130 um
Die area                                    34,861 um2
==========================================  ==================

By the same derivation the RTL at the freeze gave a die of 251.748 x 141.750
um, and the RTL of run route-fourth, with the two earlier changes of section
11, 251.316 x 141.480 um (35,556 um2) at 51.9% utilization.

9. Sizes
========

The sizes are derived in the following table at NTAPS = 2.

==========================================  ============================
Item                                        Size
==========================================  ============================
Live coefficients                           4 x 2 x 16 + 32 x 32 = 1,152
Shadow coefficients (with fractions)        1,152 + 104 x 10 = 2,192
Residual memory                             16 x 256 x 32 bits
First-rank tap sets                         2 x 128 x 64 bits (64 sets)
Inner tap sets                              4 x 256 x 32 bits (32 sets)
==========================================  ============================

Instances are counted as every cell of the synthesized netlist (ORFS
1_2_yosys.v), macros included. The trial synthesis gave the figures in the
following table.

============================================================  =======  ========
Synthesis                                                     NTAPS    Cells
============================================================  =======  ========
Units and every small module kept apart                       3        91,191
Units kept, modules under 10,000 NAND2 equivalents flattened  2        69,696
============================================================  =======  ========

Each first-rank tap costs about 4,900 cells (FIR alone, 10,149 cells at NTAPS 2
against 14,980 at NTAPS 3), and the adaptation side about 40,000 cells whatever
NTAPS is. Kept apart, the small modules also held about 4,600 tie cells and
3,500 buffers on constant ports. NTAPS 2 is the setting nearest 50,000
instances. The taps then reach x[t - 1] and x[t].

10. Adaptation performance
==========================

The figures of this section come from the reference model's adaptation study
(model/study_adaptation.py) and are estimates of the method, not of the layout.
The calibration input is four free-running tones at 596, 1312, 2227 and
3264 MHz (140, 110, 90 and 60 codes, with 0.5 code of noise). The converter
carries the planted errors of the model's planted case (seed 2002): gains
within 1%, offsets within 3 codes, skews within 3% of a sample and one
first-rank tap error of 0.5 to 1% per T/H. The figure of merit is the total of
the interleave images of a 1.30 GHz test tone at 400 codes, relative to the
tone.

Every adaptation run of this section uses the residual of section 7.1, whose
error is the sample itself. The residual takes the sample rather than the
second difference 2 y[t] - y[t - 1] - y[t + 1] of the frozen RTL because the
second difference made the adaptation drift, as the run record "DR-14:
adaptation runs on the model" shows.

A pass takes about 20.7 us at the operating point: up to two blocks of wait,
256 blocks of 64 ns, and 256 steps of four clk_div4 cycles. The following table
gives the images in dBc against passes, from the run
``study_adaptation.py --only convergence --long 3000``.

==================================  =======  =======  =======  =======  =======
Passes                              0        100      300      1,000    3,000
==================================  =======  =======  =======  =======  =======
Time at the operating point         0        2.1 ms   6.2 ms   21 ms    62 ms
STEP 0x1010 (MU 16, 16)             -34.1    -35.7    -37.9    -41.4    -43.0
STEP 0x4040 (MU 64, 64)             -34.1    -38.4    -41.6    -43.5    -44.6
==================================  =======  =======  =======  =======  =======

With STEP at 0x4040 the block therefore reaches -41.6 dBc after 300 passes
(6.2 ms) and -44.6 dBc after 3,000 passes (62 ms). At the reset value of STEP it
needs about three times as many passes for the same level. The model's unit
tests hold the 300-pass figure with 0.5 dB of margin.

No coefficient set of the block does much better at 1.30 GHz on this input.
The words fitted by least squares to the ideal response of the four tones
(``best_fit`` in the same run, which does not depend on the residual) give the
images in dBc in the following table. The before row gives the images under
the default coefficients (``band_images`` of the same study). The skew term's
central difference is exact at one frequency only, so one skew word per path
serves the four tones as a compromise. For the same reason the images of a
3.26 GHz tone stay near -30 dBc after adaptation.

===================================  ========  ========  ========  ========
Test tone                            299 MHz   1.30 GHz  2.23 GHz  3.26 GHz
===================================  ========  ========  ========  ========
Before adaptation                    -39.6     -34.1     -30.2     -27.1
Least-squares words, four tones      -53.5     -46.1     -48.1     -30.8
===================================  ========  ========  ========  ========

The skew regressor takes the neighbouring samples y[t - 1] and y[t + 1], which
belong to other paths. To first order a path's skew residual therefore still
depends on the gain difference of its two neighbours, and the part of the
residuals that the mean subtraction removes is common to all paths only on
average over a pass. The planted case converges regardless, to within 1.5 dB
of the least-squares words.

On an ideal converter the adaptation must leave the words near their defaults.
The following table gives the largest excursion of the words over 60 passes at
MU 16 and the images in dBc of the 1.30 GHz tone, from the run
``study_adaptation.py --only ideal``. An input whose period divides a block
makes every block alike, so the words then follow the input's own pattern.

=============================  =======  ========  ==================================
Input                          Before   After     Largest excursion (LSB)
=============================  =======  ========  ==================================
Free-running tones             -75.1    -68.3     gain 1, skew 1, taps 2
One 512-sample block repeated  -75.1    -28.5     gain 56, skew 50, taps 66
=============================  =======  ========  ==================================

Over a long run the words must stay bounded as well. The following table gives
the images in dBc of the 1.30 GHz tone on an ideal converter under the
free-running tones, and the largest excursion of the words over the whole run,
from the run ``study_adaptation.py --only convergence --ideal --long 3000``.

=======================  =====  =====  =====  =====  =====  =================================
Passes                   0      100    300    1,000  3,000  Largest excursion (LSB)
=======================  =====  =====  =====  =====  =====  =================================
STEP 0x1010 (MU 16, 16)  -75.1  -65.1  -61.8  -61.4  -59.3  offset 1, gain 1, skew 4, taps 10
STEP 0x4040 (MU 64, 64)  -75.1  -56.7  -55.7  -54.6  -55.2  offset 1, gain 3, skew 12, taps 15
=======================  =====  =====  =====  =====  =====  =================================

At STEP 0x4040 the images settle near -55 dBc within 100 passes and hold there
to 3,000 passes, about 10 dB below the planted case. At STEP 0x1010 they were
still rising slowly at 3,000 passes (-61.4 dBc at 1,000), so this run does not
show where they settle.

11. Design freeze
=================

The RTL is frozen at commit 0fc5af4. The layout runs of the first full pass
were made from the files under rtl/ at that commit. Any later RTL change needs
a reason from a report, a review finding or a failing test, and is listed with
that reason in the following table.

===============================  ==================================================
Change                           Reason
===============================  ==================================================
Extractor products as packed     The sign-off RTL check pairs registers by name.
arrays (product and              Synthesis splits the unpacked 16-word product
product_negative)                array into two halves (product[0], product[1]),
                                 whose bit names collide with the RTL's word
                                 names, so 50 registers pair wrongly. Made in
                                 rtl/tieq_extractor.sv with the same widths. A
                                 Yosys synthesis of the extractor alone gives one
                                 192-bit register named product (224 bits before
                                 the DR-14 change) and one 16-bit register named
                                 product_negative.
A RESTORE that waits for the     DR-16 in the design review record. The bench run
LMS steps takes the pass's       test=collide showed the pass's own set at the
load (DR-16)                     outputs for 13 frames and then the restored set,
                                 where interface 5 merges the two loads. Made in
                                 rtl/tieq_lms.sv: the settle state issues no load
                                 while a RESTORE waits, and a COMMAND write in the
                                 settle cycle holds the settle one cycle.
Port access bound while the      DR-17 in the design review record. Not made.
LMS engine steps (DR-17)         The fault was in the sum of the access time in
                                 interface 6, which now counts two clk_reg cycles
                                 in, a third while the previous acknowledge still
                                 reads high, eight clk_div4 cycles and three
                                 clk_reg cycles back. The limit of the bench run
                                 test=collide follows it (19 clk_reg cycles at
                                 clk_dsp = 4 ns), and the run passes with a
                                 longest access of 18.
Residual error taken as the      DR-14 in the design review record. The second
sample itself (DR-14)            difference made the adaptation drift on planted
                                 mismatch (section 10). Made in
                                 rtl/tieq_extractor.sv: each product is y[t] with
                                 the regressor's sign, the 16 subtractors of the
                                 second difference are removed, and the product
                                 register narrows from 14 to 12 bits a word. The
                                 18-bit sums and the residual format are kept.
                                 Yosys generic synthesis of the extractor alone
                                 (synth -flatten, clock gate as a behavioural
                                 stub) gives 4,223 cells and 1,018 flops against
                                 6,034 and 1,050 at the frozen RTL. The outline
                                 of section 8.3 and the layout of run
                                 route-fifth come from the RTL after this
                                 change.
Register port skips its first    The four-state simulation of the netlist left
clk_div4 edge after the          acq_data unknown and a status read unanswered
divided-domain reset, and        after the first release from power-up, because
forwarded accesses alternate     the clk_div4 side took its unreset request
between two request and          synchronizer's level at the first edge. Made in
acknowledge pairs                rtl/tieq_regfile.sv and rtl/tieq_regport.sv
                                 (width hunk in rtl/tieq_adapt.sv): request_armed
                                 masks that edge, and the pair of an access
                                 answers only that access, so a repeat after
                                 dsp_rst_n never answers the next one (design
                                 review record, section 6).
An acknowledged register access  A read cut by a short dsp_rst_n could be answered
keeps its acknowledge through    on its acknowledge from before the reset while
the divided-domain reset         the div4 side did it again and reloaded the read
                                 word, 0.3 to 3.7 ns before the front end took it,
                                 and a capture of a request held over the reset
                                 could meet the next access's change of the held
                                 words (design review record, section 6). Made in
                                 rtl/tieq_regfile.sv: the reset keeps an
                                 acknowledge whose request is still seen, so the
                                 access is not done again (interface datasheet,
                                 section 6). The bench run test=dsp_reset cuts 200
                                 reads of STEP with pulses of 1 to 2 ns and fails
                                 in 17 of them without the change.
===============================  ==================================================
