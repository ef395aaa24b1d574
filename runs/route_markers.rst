.. ==========================================================================
.. route_markers.rst  Router markers of pass 0 set against their causes
.. ==========================================================================

=========================
Router markers by cause
=========================

1. Design and runs
==================

The core grid of tieq puts a VDD and VSS pair of M5 stripes every 2.16 um.
Every M2 rail meets the stripe of its own net through a V2, V3 and V4 stack
with an M3 fill shape, which makes a stack every 0.54 um along each stripe
(37,360 stacks in the global-route database of run route-sixth). Standard
cells are placed without padding, and the scan flop SDFHx1 has its D, SI and
SE pins on M2 as well as M1, with the SE bar running across most of the cell.
The router's first pass (pass 0) leaves about 20,000 markers, half of them on
M2, and most are cleared by the later passes.

Two runs were to be mapped:

- Route-sixth, pass 0, rerun at six threads from its global-route database.
  The rerun repeated the pass exactly (20,512 violations, and the same table
  by type and layer as at twelve threads), but it wrote no marker report. The
  router writes a report after an iteration only from iteration 1 on, and
  the rerun ended early in iteration 1, without its final report. No map
  of route-sixth's markers exists, and this record has none.
- Trial A, pass 0 at eight threads. Trial A is the route-sixth flow with one
  change, the pitch of the core grid's M5 pair set to 5.4 um (the stock ASAP7
  pitch), rebuilt through global routing. It has 14,808 stacks, and it left
  18,213 markers.

Every map figure in sections 4 to 6 and both pictures come from trial A's
report, read with trial A's global-route database. Trial A has its own
placement (77,333 instances against route-sixth's 77,485), so a difference
between the two runs mixes the grid change with a new placement.

2. Method
=========

The script scripts/marker_map.py, run by ``make marker-map MARKERS=<report>
DB=<database>``, reads the router's report and a database of the same
placement. It stops on any line that it cannot read, on a marker source that
the database does not hold, on a layer that the technology does not have and
on a marker outside the die. ``make marker-map-bad`` runs it on a report cut
inside a box line and requires that stop. Each marker is placed at the
centre of its box. For each cause, the share of markers in a region is set
against the share of area that the region covers, and the ratio of the two
is 1 where markers are spread evenly. The regions are listed in the
following table.

==============  ===========================================  ==============================
Cause           A marker counts when                         Area it is set against
==============  ===========================================  ==============================
M5 stripes      its centre lies within a distance in x of a  row area within that distance
                power stripe (0.3 um in the summary)
Masters         a signal pin shape (M1, M2) lies within      pin area within 0.05 um, a
                0.05 um of its box, pins of its own nets     point near several pins shared
                first, the marker shared among the pins      among them
Cell sides      its centre lies within 0.108 um (two sites)  area of those zones
                of a cell side, or as far into a gap, at
                most to the middle of the cell or gap
Density         its centre lies in a 10 x 10 um bin          row area of the bin
SRAM edges      its centre lies over a macro, within 2 um    core area
                of the pin side, up to 8 um from it, or
                within 2 um of another side
==============  ===========================================  ==============================

To check the areas, a report of 20,000 markers placed at random over the rows
(evenly by area, fixed seed, not committed) was mapped on route-sixth's
database. The ratios of the stripe, cell-side and density bands came out
between 0.96 and 1.05, those of masters and pins with more than 100 markers
between 0.86 and 1.10, and those of masters at abutting sides between 0.85
and 1.24. Single abutting pairs, with 20 to 100 markers each, spread from
0.69 to 1.74, so a pair's ratio means little below about 100 markers. Rows
cover 65% of the core, so evenly spread markers give a ratio of 1.5 for the
core outside the macros in the SRAM table.

3. Counts by class
==================

The router's own tables after pass 0 are compared in the following table
(route-sixth from its stage log, trial A from its pass-0 log). Type names
follow the router's table.

====================  ===========  =========  ======
Class                 route-sixth  trial A    Change
====================  ===========  =========  ======
M2 eolKeepOut         4,740        4,668      -72
M2 Recheck            3,586        3,387      -199
M3 Recheck            2,521        2,272      -249
M4 Recheck            1,138        857        -281
M4 eolKeepOut         1,107        775        -332
M3 Metal Spacing      892          428        -464
M2 Short              887          848        -39
M4 Metal Spacing      713          688        -25
M2 EOL                684          669        -15
M4 Short              534          451        -83
M3 eolKeepOut         440          311        -129
M3 Short              289          182        -107
All on M2             10,202       9,876      -3%
All on M3             4,259        3,273      -23%
All on M4             3,725        2,909      -22%
All                   20,512       18,213     -11%
====================  ===========  =========  ======

With 2.5 times fewer stacks, M2 lost 3% of its markers and M3 and M4 lost
about a fifth. Trial A's report names the classes in full, for example::

    violation type: Lef58EolKeepOut
            srcs: inst:u_adapt.u_regfile.port_wdata\[8\]$_DFF_P_ net:scan_enable_1_2_net
            bbox = (11.2190, 40.6440) - (11.2480, 40.6620) on Layer M2

4. Power stripes
================

The following table gives trial A's markers over rows by the distance of
their centre from the nearest M5 stripe.

================  =======  =========  ==========  =====
Distance          Markers  Markers %  Row area %  Ratio
================  =======  =========  ==========  =====
Under a stripe    1,375    7.6        4.4         1.73
0 to 0.1 um       1,416    7.8        5.0         1.57
0.1 to 0.2 um     667      3.7        3.7         1.00
0.2 to 0.3 um     641      3.5        3.7         0.96
0.3 to 0.5 um     1,071    5.9        7.4         0.81
Over 0.5 um       12,919   71.4       75.9        0.94
================  =======  =========  ==========  =====

Within 0.3 um of a stripe lie 22.7% of the markers over rows on 16.7% of the
row area (ratio 1.35), which is about 1,080 markers beyond an even spread.
The excess sits on M3 and M4, as the following table shows for the larger
classes (markers over rows).

===========================  =======  ===========  =====
Class                        Markers  Near %       Ratio
===========================  =======  ===========  =====
M3 Metal Spacing             426      68.1         4.07
M3 Short                     182      59.3         3.55
M4 Short                     448      44.6         2.67
M4 Metal Spacing             684      38.6         2.31
M4 eolKeepOut                775      34.7         2.07
V3 CutSpcTbl                 294      28.2         1.69
M2 Recheck                   3,378    19.1         1.14
M2 eolKeepOut                4,668    17.5         1.04
M2 Short                     848      16.9         1.01
===========================  =======  ===========  =====

Near a stripe, 27.9% of the markers lie within an eighth of a row of the
rail, against 8.4% away from the stripes. The markers near a stripe
therefore gather at the rail crossings, where the stacks are. If every stack
carried the same excess, route-sixth's 2.5 times as many stacks would carry
about 2,700 markers of excess against trial A's 1,080, so the grid would
account for about 1,600 of the 2,299 markers between the two runs. This is
an estimate from trial A's map and the stack counts, not a measurement on
route-sixth.

5. Masters and pins
===================

Of trial A's 18,213 markers, 14,251 have a signal pin within 0.05 um. The
following table shares them among the pins by group of cells.

==================  =======  =========  ===========  ======  ==========  =====
Group               Markers  Markers %  Instances %  Pins %  Pin area %  Ratio
==================  =======  =========  ===========  ======  ==========  =====
Scan flops          3,299    23.2       11.7         17.7    25.6        0.90
Clock gates         58       0.4        0.2          0.2     0.3         1.25
Hold buffers        569      4.0        10.7         6.4     7.5         0.53
Clock leaf buffers  47       0.3        0.4          0.2     0.7         0.49
Other clock cells   94       0.7        0.7          0.3     0.8         0.77
Other logic         10,181   71.4       73.5         74.4    64.7        1.10
SRAM                4        0.0        0.0          0.7     0.3         0.10
==================  =======  =========  ===========  ======  ==========  =====

Hold buffers and clock buffers carry fewer markers than their pin area, and
the scan flops about as many. The markers gather instead on a few complex
gates, as the following table shows for the masters with the most markers.
The last column gives the part of a master's markers that lies more than
0.108 um from every cell side.

=========  =======  =========  ===========  ==========  =====  =================
Master     Markers  Markers %  Instances %  Pin area %  Ratio  Away from sides %
=========  =======  =========  ===========  ==========  =====  =================
SDFHx1     3,285    23.1       11.6         25.4        0.91   81
OA211x2    1,694    11.9       3.8          3.7         3.18   86
AO21x1     1,246    8.7        6.6          5.1         1.72   70
OA22x2     1,037    7.3        3.0          2.6         2.75   81
AO221x1    694      4.9        0.5          0.4         10.98  96
OR3x1      437      3.1        2.1          1.4         2.16   68
AND3x1     405      2.8        1.7          1.1         2.50   66
AO32x1     231      1.6        0.3          0.2         6.80   63
=========  =======  =========  ===========  ==========  =====  =================

The largest class, M2 eolKeepOut, comes from these gates and hardly from the
flops. Of its markers with a pin in reach, OA211x2 holds 22.8%, OA22x2 15.7%,
AO21x1 14.4%, AO221x1 11.9% and OR3x1 4.7%, against 5.1% for SDFHx1 with
25.4% of the pin area. The markers sit on the inner inputs (OA211x2 B and C
with 65% of its markers on 18% of its pin area, OA22x2 A2, AO21x1 A2 and B),
and 70% to 96% of these gates' markers lie away from the cell sides. The
scan flop leads the Recheck and Short classes instead, with 34.7% of M2
Recheck, 44.5% of M3 Recheck and 45.5% of M2 Short, and its SE pin takes
63.6% of its markers on 53.7% of its pin area.

6. Cell sides, density and SRAM edges
=====================================

The following table gives trial A's markers near cell sides by the gap to
the neighbour.

====================  ==========  =======  =========  ==========  =====
Gap                   Boundaries  Markers  Markers %  Row area %  Ratio
====================  ==========  =======  =========  ==========  =====
Abutting              28,637      1,756    9.7        7.5         1.30
1 site                4,958       392      2.2        1.6         1.34
2 sites               4,266       281      1.6        1.7         0.92
3 sites or more       39,107      2,831    15.7       20.4        0.77
Away from cell sides              12,829   70.9       68.9        1.03
====================  ==========  =======  =========  ==========  =====

Abutting sides carry about 400 markers beyond an even spread, 2.2% of the
total, and a gap of one site does no better than none. By master, the
abutting sides of BUFx12f (ratio 2.60, 118 markers), OA211x2 (1.94, 234),
NAND2x1 (1.66, 223), SDFHx1 (1.51, 429) and AO21x1 (1.42, 285) stand out,
against 0.81 to 1.35 on their sides with a gap. Among single pairs, NAND2x1
followed by OA211x2 (2.72, 72 markers on 545 abutments) and BUFx2 followed
by SDFHx1 (2.76, 64 on 476) are the largest.

Markers follow local density. Over the 208 bins of 10 x 10 um that rows
cover at least half, the marker count per um2 correlates with cell density
at 0.51, as the following table shows.

============  ====  =======  =========  ==========  ===========  =====
Cell density  Bins  Markers  Markers %  Row area %  Per 100 um2  Ratio
============  ====  =======  =========  ==========  ===========  =====
Under 50%     66    3,442    19.7       31.4        53.0         0.63
50% to 60%    123   11,907   68.0       59.4        97.0         1.14
60% to 70%    18    2,054    11.7       8.7         114.7        1.35
70% to 80%    1     107      0.6        0.5         107.0        1.26
============  ====  =======  =========  ==========  ===========  =====

The SRAM edges carry almost nothing. The pin edges (within 2 um of the pin
side) hold 27 markers and the rest of the pin channels 117, which is 0.8% of
the markers on 10.8% of the core. Over the macros lie 19 markers, mostly on
M5 and M6.

7. Marker map
=============

The picture shows trial A's markers as dots over the die, with the macros
outlined and the rows shaded. M1 markers are grey, M2 red, M3 blue, M4 green
and all other layers orange. The M4 and M3 markers stand in columns on the
M5 stripes, and the upper-layer markers crowd the middle of the core (x 95
to 140 um).

.. image:: route_markers.png

The second picture is the 12 x 6 um window with the most markers (x 100.2 to
112.2 um, y 50.2 to 56.2 um), with the M5 stripes in light blue, cell
outlines in grey, scan flops in yellow and the marker boxes by layer.

.. image:: route_markers_zoom.png

Both pictures are written by scripts/marker_map.py (``make marker-map``).

8. Reading
==========

The map supports the following changes, in order of the markers at stake in
pass 0:

- The complex gates OA211x2, OA22x2, AO21x1, AO221x1, OR3x1, AND3x1 and
  AO32x1 carry 5,744 markers, about 3,700 more than their pin area would
  give. More than half of them are M2 eolKeepOut, and 63% to 96% of each
  gate's markers lie away from the cell sides, where padding cannot reach
  them. Taking AO221x1 and AO32x1 out of use (ratios 11 and 7, 925 markers
  on 611 instances) and tracing the pin access of OA211x2 and OA22x2 is the
  fix that the map points to first.
- The grid at 5.4 um removes about 1,600 markers of pass 0 on the estimate of
  section 4, on M3 and M4, and leaves M2 as it is. Its cost in static drop is
  not measured here.
- Cell padding is worth at most about 400 markers. Where it is tried, it
  should be two sites, because a gap of one site does no better than
  abutment, and on the masters whose abutting sides stand out (BUFx12f,
  OA211x2, NAND2x1, SDFHx1, AO21x1).
- The bins of cell density above 60% carry about a third more markers than
  an even spread, so a lower placement density would help in proportion.
  The SRAM channels need nothing.

9. Drop of the wider grid and later reports
============================================

Sign-off's drop check needs a routed database and its workload, so the drop
of the 5.4 um grid was not measured by it. The flow's bump model (``make
ir-trial`` on the placed database, 104 mW spread by cell area) read 25.7% on
VDD for trial A against 14.2% for route-sixth's grid. That model read 14.2%
where sign-off read 0.72% on the routed route-sixth, so it gives a ratio of
about 1.8 between the grids and not the drop itself. Sign-off's drop on the
next routed database is expected near 1.7% against the limit of 3%, which is
not verified.

The flow now asks the router for a report after every pass
(``-drc_report_iter_step 1``, flow/droute.mk). As found here, the router
writes such a report from pass 1 on, and after pass 0 only when pass 0 is
its last (``-droute_end_iter 0``).

10. Not measured
================

- Route-sixth's own markers. Its rerun wrote no report (section 1), so no
  figure here is measured on route-sixth's placement or grid, and the grid's
  share in route-sixth rests on the estimate of section 4.
- The later passes. Pass 0 markers show where the first routing struggles,
  and route-sixth's pass 2 still had 1,326 violations (M2 eolKeepOut 393,
  M3 spacing 185). Which of the causes above persist to the last pass is not
  known.
- The static drop of the 5.4 um grid, and any timing effect of the changes
  read in section 8.
- Markers of the Recheck class are mapped like every other class, although
  their meaning in the router is not traced here.
