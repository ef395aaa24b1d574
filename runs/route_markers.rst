.. ==========================================================================
.. route_markers.rst  Where the router's first-pass violations lie
.. ==========================================================================

=========================================
Router markers after the first pass
=========================================

1. Runs
=======

Run route-sixth's router left 20,512 violations after its first pass (pass
0), and no run had said where they lie: the router writes no report for a
pass before its last, and its pass snapshots hold no markers. Two runs were
made for this record.

- route-sixth's pass 0 again, from its global-route database at six
  threads (``detailed_route -droute_end_iter 1 -drc_report_iter_step 1``).
  It repeated the count exactly (20,512, the same table by layer and type),
  but it wrote no report after pass 0 and went on into pass 1, so it was
  stopped after 100 minutes. Its markers were therefore not mapped.
- Trial grid-5p4: route-sixth's flow with one change, the core grid's M5
  pairs 5.4 um apart instead of 2.16 um (flow/pdn.tcl), run from synthesis
  to global routing at eight threads, then the router's pass 0 alone
  (``-droute_end_iter 0``, eight threads, 90 minutes beside another run),
  which writes its markers at its end.

The flow now passes ``-drc_report_iter_step 1`` to the router in every run
(flow/droute.mk), so later runs keep a report of each pass after the first.

2. The grid change at pass 0
============================

The following table compares the two first passes by layer. The grid change
gave global routing 6% more M3 and 8% more M5 capacity, and took 2,299
markers off pass 0, 1,802 of them on M3 and M4. M2 kept 9,876 of its
10,202.

======  ===========  ==============
Layer   route-sixth  grid-5p4
======  ===========  ==============
M2      10,202       9,876
M3      4,259        3,273
V3      387          317
M4      3,725        2,909
V4      320          305
M5      948          861
M6      433          437
other   238          235
All     20,512       18,213
======  ===========  ==============

The static drop of the new grid was not measured by sign-off, whose drop
check needs a routed database and its workload. The flow's own bump model
(make ir-trial, placement stage) read 25.7% on VDD against 14.2% for
route-sixth's grid. That model read 14.2% where sign-off read 0.72% on the
routed route-sixth, so it gives the ratio, about 1.8, and not the drop.
Sign-off's drop on the next routed database is therefore expected near 1.7%
against the 3% limit, which is unverified.

3. Causes in the grid-5p4 map
=============================

scripts/marker_map.py (``make marker-map MARKERS= DB=``) reads the router's
report against the database and gives each candidate cause's share of the
markers against its share of the rows or of the pins. runs/markers_grid_trial.txt
holds its tables and runs/markers_grid_trial.png the map. The markers cover
the whole logic area evenly, with faint columns along the M5 stripes.

- Via stacks under the M5 stripes. Within 0.3 um of a stripe lie 22.6% of
  the markers on 16.7% of the row area (ratio 1.35). The ratio is high for
  M3 spacing (4.1), M3 shorts (3.6), M6 recheck (3.1) and M4 shorts (2.7),
  and near 1 for the M2 classes, which are 54% of all markers. The stacks
  explain most of the M3 and M4 markers, and the wider pitch already took
  those down.
- Pins of a few masters. The markers at signal pins fall on the scan flop
  (23% of them, ratio 0.9), above all its SE pin (2,090 markers), and on
  complex gates whose inner pins are hard to reach: AO221x1 (ratio 11.0),
  AO32x1 (6.8), OA211x2 (3.2), OA22x2 (2.8), AND3x1 (2.5), OR3x1 (2.2).
  Hold buffers (ratio 0.5), clock gates and clock leaf buffers are not a
  cause.
- Abutment. Zones within one site of an abutting cell side hold markers at
  1.3 times the row average, against 0.8 where cells stand three sites or
  more apart. The scan flop's abutting sides read 1.51 against 0.81 with a
  gap, and BUFx12f 2.60 against 1.35.
- Local density. Over 10 x 10 um bins the marker density follows cell
  density (correlation 0.51): 0.63 below 50%, 1.14 at 50 to 60% and 1.35 at
  60 to 70%.
- SRAM edges and channels hold 1.9% of the markers on 12% of the core.

4. What the map supports
========================

No single cause carries the first pass. The M2 markers, more than half, are
pin access across the rows, at scan-flop SE pins and at the inner pins of
AO221, AO32, OA211 and OA22 gates, and they grow with density and at
abutments. The map supports, in this order: keeping the hardest complex
gates out of synthesis (don't-use) or padding them and the scan flop by one
site, and a lower placement density in the 60 to 70% bins. Neither was
tried in this session, because each needs a new placement and a first
router pass of 45 to 90 minutes. The aim of 5,000 violations after pass 0 is
not met by the grid change (18,213).

5. Not measured
===============

route-sixth's own marker map, the effect of padding or don't-use cells, and
the static drop of the new grid on a routed database.
