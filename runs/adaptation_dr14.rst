.. ==========================================================================
.. adaptation_dr14.rst  Model runs behind the DR-14 error term
.. ==========================================================================

=====================================
DR-14: adaptation runs on the model
=====================================

These runs were made on the reference model, not on the RTL or the layout.
The input is the calibration input of the datasheet, section 10: four
free-running tones at 596, 1312, 2227 and 3264 MHz (140, 110, 90 and 60
codes, 0.5 code of noise), on the planted case of seed 2002 unless a row
says otherwise. Every figure is the total of the interleave images of a
1.30 GHz test tone at 400 codes, in dBc.

1. Cause
========

The frozen RTL took the second difference 2 y[t] - y[t - 1] - y[t + 1] as
the error of every residual. With that error the planted case reached about
-38.5 dBc and then got worse. A larger step made the drift faster, so the
step size was not the limit. An ideal converter drifted away from its exact
set as well, from -75.1 to -21.0 dBc in 3,000 passes at MU 255. The words
that grew were skew patterns of low order across the 32 time positions
(m = 2 to 4), and their growth was tied to the gain words in quadrature.

Through y[t - 1] and y[t + 1], each path's product took in the errors of its
two neighbours, which carry their gain and skew. With linear regressors such
a pass follows the gradient of a positive semidefinite form. It is then
stable but slow on patterns of low order, and the linear-regressor rows of
the table below show no drift over their runs. The RTL's regressors are signs,
which weight the four tones differently in the gain and skew rows. The
coupling is then no longer symmetric, and the low-order gain and skew
patterns drift.

2. Fix
======

Commit ea90549 takes the sample itself as the error, in the extractor and in
the model (y[t] times the regressor's sign). That removes the neighbour terms
from the offset, gain and first-rank passes. With it the planted runs on the
four tones improve up to their last checkpoint (10,000 passes), and at MU 64
the planted case comes within 1.5 dB of the least-squares bound of the
block's arithmetic on this input (-46.1 dBc). The
skew regressor y[t + 1] - y[t - 1] still takes the neighbouring samples, so
the skew pass still compares each path with its neighbours. To first order a
path's skew residual also depends on the gain difference of its two
neighbours.

The following table gives the images against passes, with one cause changed
in each row. Rows marked study come from the run
``model/study_adaptation.py --only convergence --long 3000``. Rows marked side
came from a script outside the repository that called the model's functions
with one option changed. Where both ran (0, 100 and 300 passes at MU 64 with
the sample as the error) they gave the same figures.

=====================================  =====  =====  =====  =====  =============  ======  ===========
Variant                                0      100    300    1,000  3,000          10,000  Source
=====================================  =====  =====  =====  =====  =============  ======  ===========
Second difference, MU 16/16            -34.1  -35.5  -37.0  -38.6  -38.2          -34.7   side
Second difference, MU 64/64            -34.1  -37.2  -38.3  -37.7  -34.2          -16.3   side
Second difference, MU 255/255          -34.1  -37.6  -36.8  -30.9  -11.0          killed  side
Second difference, ideal, MU 255       -75.1  -47.2  -44.8  -38.6  -21.0          n/a     side
Linear regressor, MU 16/16             -34.1  -35.5  -37.0  -39.2  -40.2          n/a     side
Linear regressor, ideal, MU 255        -75.1  -43.9  -43.6  -44.1  -42.6 (1,500)  n/a     side
Sample as error, MU 16/16              -34.1  -35.7  -37.9  -41.4  -43.0          -44.0   study, side
Sample as error, MU 64/64              -34.1  -38.4  -41.6  -43.5  -44.6          -44.8   study, side
Sample as error, ideal, MU 255         -75.1  -49.2  -47.7  -46.4  -47.8 (1,500)  n/a     side
Sample as error, two low tones, MU 64  -34.1  -39.2  -42.1  -43.1  -41.6          killed  side
=====================================  =====  =====  =====  =====  =============  ======  ===========

The linear regressor rows use the regressor itself in place of its sign. The
two-low-tone row uses only the tones at 596 and 1312 MHz (200 and 160
codes). In the study rows the 10,000-pass figure is the side script's. A
figure followed by a pass count in parentheses was taken at that count,
where the run ended. The study run gives the words fitted by least squares
to the ideal response of the four tones, which do not depend on the residual:

.. code-block:: text

   Least-squares words on the four tones: images 299 MHz -53.5, 1303 MHz -46.1, 2229 MHz -48.1, 3260 MHz -30.8

Against the planted values after 10,000 passes at MU 64, the words with the
sample as the error were off by 0.51 LSB rms in offset, 0.23% rms in gain
and 0.55% of a sample rms in skew. These errors include the part that the
arithmetic cannot reach. With the second difference at MU 16 they were
0.97 LSB, 0.94% and 1.55%.

3. Second difference on the study
=================================

The rows of the second difference at MU 16 and 64 were run again with the
study mode itself, on the model of commit 973d294 (the last with the second
difference) with the study copied beside it. Two separate runs gave the same
figures, listed in the following table, and the same least-squares line as
above.

==================================  =======  =======  =======  =======  =======
Passes                              0        100      300      1,000    3,000
==================================  =======  =======  =======  =======  =======
STEP 0x1010 (MU 16, 16)             -34.1    -35.5    -37.0    -38.6    -38.2
STEP 0x4040 (MU 64, 64)             -34.1    -37.2    -38.3    -37.7    -34.2
==================================  =======  =======  =======  =======  =======

The model's unit test test_planted_case_converges asks for -41.1 dBc or less
after 300 passes at MU 64. With the model of commit 973d294 and the test
copied beside it, it fails:

.. code-block:: text

   E       AssertionError: images after 300 passes -38.3 dBc, from -34.1
   FAILED model/test_model.py::test_planted_case_converges - AssertionError: ima...

4. Ideal converter with the sample as the error
===============================================

An ideal converter shows the drift of the second difference most plainly,
so the new error was run there for 3,000 passes as well, with the model of
commit ea90549 and the option ``--ideal`` of the same study mode
(``model/study_adaptation.py --only convergence --ideal --long 3000``, 7.5
minutes). The excursion is the largest distance of any word from its default
over the whole run, in LSB:

.. code-block:: text

          MU        0      100      300     1000     3000
      16/16     -75.1    -65.1    -61.8    -61.4    -59.3
     largest |W - default|, MU 16/16     offset   1  gain   1  skew   4  taps   10
      64/64     -75.1    -56.7    -55.7    -54.6    -55.2
     largest |W - default|, MU 64/64     offset   1  gain   3  skew  12  taps   15

At MU 64 the images settle near -55 dBc within 100 passes and stay there,
where the second difference had reached -21.0 dBc at MU 255. At MU 16 they
were still rising slowly at 3,000 passes, so this run does not show where
they settle. The ideal converter at MU 255 with the sample as the error was
run only to 1,500 passes (table above).

5. Not run
==========

- The number of steps within a pass, more fraction bits and shorter passes
  were not varied. At MU 16 a pass moves a word by at most 4 LSB, and the
  drift builds over thousands of passes.
- Why the two-low-tone input still drifts with the sample as the error
  (gain error 0.32% to 0.50% from 100 to 3,000 passes) was not studied. The
  calibration input is the four-tone one for that reason.
- The coupling of the skew pass to the neighbours' gain was not measured
  beyond first order.
- The studies of the locked tone, the average restore and the fraction bits
  (``--only tone,restore,fraction``) were not run again with the new error.
- The side script's rows were not repeated with the study, and the script
  is not in the repository. The runs killed at 10,000 passes gave no figure.
- The ideal converter at MU 16 was not run beyond 3,000 passes.
