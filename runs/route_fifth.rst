.. ==========================================================================
.. route_fifth.rst  Run route-fifth: DR-14 RTL, designed trees, patches kept
.. ==========================================================================

=================
Run route-fifth
=================

1. What changed
===============

Run route-fifth is the first layout of the RTL after the DR-14 change (commit
ea90549), with the flow of commits 0473328 and 87448f4. It differs from
route-fourth in five ways, each taken from a cause found in route-fourth's
databases:

- The clock trees use SLVT buffers, a BUFx16f (SLVT) root, ICGx4 (SLVT) gates
  placed at the centre of their registers, and sink clusters of 16 within 25
  um (runs/clock_tree_fifth.rst). The leaf split after the tree is gone.
- The SRAM trunk is bisected before the SRAM arrival step, with BUFx24
  channel buffers and a 30 ps lead.
- scan_en is a designed tree (585 buffers, up to 24 enable pins within 30 um
  a leaf) in place of the repair's eight-level buffering.
- Placement density 0.54 in place of 0.60, which had packed the cells into
  77% of the core and left the east strip empty.
- The ECO stage extracts in a session of its own, so that the router's
  patches reach the final database (flow/patch_check.py stops the final
  stage otherwise). Route-fourth's GDS had lost all 140,256 of them, which
  made its 27,179 V1.M2.EN.2 and 7,966 corner-spacing misses.

2. Flow figures
===============

The following table compares the two runs at the global-route stage.

==================================  ================  ================
Figure                              route-fourth      route-fifth
==================================  ================  ================
Instances (no taps or fill)         82,087            75,323
Cell area (um2)                     18,805            18,119
Hold cells after the tree           11,698            8,245
SLVT share of instances             0.28%             1.90%
Global-route overflow               0                 0
Global-route wire length (um)       730,815           730,905
Setup at SS after repair (ps)       +16.1             +50.4
==================================  ================  ================

Stage times at eight threads: synthesis 5 min, floorplan 2 min, global
placement 13 min, repair and detailed placement 3 min, tree 21 min (its hold
repair stopped at the 6% buffer cap with 4,111 cells), hold stage 3 min
(4,140 cells), global route with repair 20 min.

The tree at the hold stage, from the project's clock report on placement
parasitics:

======================================  ===============  ===============  ===============
Figure                                  SS               FF               Limit
======================================  ===============  ===============  ===============
Insertion clk_dsp / div2 / div4 (ps)    336 / 363 / 386  241 / 263 / 299  350 / 420 / 420
Skew clk_dsp / div2 / div4 (ps)         43 / 63 / 107    38 / 67 / 99     80
Crossing clk_dsp to div2 / div4 (ps)    55 / 67          52 / 76          80
======================================  ===============  ===============  ===============

The clk_div4 skew runs from the fir SRAM clock pins to the tapset store's
inner_pending register.

3. Detailed routing
===================

The router ran at 12 threads from the global-route database. Its first pass
(pass 0) left 20,512 violations after 60 minutes, in 25 to 28.6 GB: M2
end-of-line keep-out 4,740, rechecks on M2 3,586 and on M3 2,521, M2 shorts
887 and M3 metal spacing 892 among them. Pass 1 stood at 30% with 14,919
violations after 21 minutes (31 GB) when the machine was stopped; nothing
after the pass-0 database was kept, and the build folder did not survive.
The route did not end. The next run (route-sixth) rebuilds from the same
committed flow.
