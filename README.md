# tieq

tieq is the two-stage interleave equalizer of one 8 GS/s digitizer channel, built
in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Every clk_dsp cycle
it takes 8 samples of 10 bits from the converter back-end, corrects them with a
first-rank FIR per track-and-hold and an inner equalizer per sub-ADC path, and
every clk_div2 cycle it returns 16 corrected 12-bit samples to acquisition
memory, 16 ns after the oldest sample came in. A sign-sign LMS engine adapts
both stages from decimated residuals held in sixteen SRAM macros, and a
register port on clk_reg reaches every coefficient and memory. The
specification is doc/spec.rst, the ports and registers doc/interface.rst, the
chip integration datasheet doc/integration.rst and the draft release note
doc/release_1.0.rst (no release run has been made, so no v1.0 tag is set).

![tieq, final database of run route-sixth: cells coloured by unit, SRAM macros outlined](runs/tieq_final.png)

The picture is the final database of run route-sixth (`make final-picture`):
the 256x32 macro row on the north edge, the 128x64 pair on the west edge, the
FIR (purple) and inner equalizer (brown) along the south, the shadow bank
(red), the LMS engine (orange), the residual store (green) and the tap-set
store (pink), with the top-level logic in blue (alignment, gearbox, extractor,
register port, clock, scan and hold cells).

## Targets against measured results

tieq is **not signed off**. The figures come from run route-sixth (RTL of
commit ea90549, flow inputs of commit d6470cd, sign-off run at commit
8cb2814), the last run that reached sign-off, unless a row names another run.
"Sign-off" marks a figure of its whole `signoff` run. Run route-seventh (commit
7238afd, section Status) changed the grid, the tree stage, the scan order,
the hold stage and the port cells, and reached the router's first pass in
this session; its figures stand in the last column where it measured them.

| Target | Limit | Measured (route-sixth) | Run, commit | route-seventh, 7238afd |
|---|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | sign-off bench, route-sixth, 8cb2814 | RTL unchanged |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | sign-off bench, route-sixth, 8cb2814 | RTL unchanged |
| Requests that meet (interface 5) | every row as documented | every row passes | sign-off bench (`test=collide` and the directed runs), route-sixth | RTL unchanged |
| Divider phase over 100 resets | identical, 16,000 / 15,000 ps | identical on the RTL, release after power-up included; on the netlist the 100 resets pass and the release after power-up fails | `make reset-phase`, `make reset-phase-netlist`, route-sixth | not run |
| Control outputs after reset, four-state | none unknown | none on the RTL; the final netlist fails (acq_data unknown with acq_valid high, no reg_ack) | `make xprop`, `make xprop-netlist`, route-sixth | not run |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | sign-off, route-sixth, 8cb2814 | RTL unchanged |
| Coverage, lines and branches | 90% | 98.18% of lines, 95.49% of branches | sign-off, route-sixth, 8cb2814 | RTL unchanged |
| Die area (goal) | 34,800 to 35,600 um2 | 34,861 um2 (248.778 x 140.130 um, core 1.80:1) | sign-off, route-sixth | same outline |
| Setup at SS, routed | met | +84.3 ps (func), +671.8 ps (shift) | sign-off, route-sixth | +9.3 ps at global routing (flow, both corners in one session); not routed |
| Hold at SS / TT / FF, routed | met | -50.0 / -59.3 / -69.5 ps, 88 / 239 / 463 endpoints | sign-off, route-sixth | not routed |
| Hold cells | as few as the misses need | 8,251 (4,111 tree step, 4,140 hold stage) | route-sixth | 8,404 (4,166 and 4,238) |
| Global-route overflow | 0 | 0 | route-sixth | 0 after the first route; four gcells one track over after the repair, left to the router |
| Detailed-route violations | 0 | 1,326 after the router's pass 2 (20,512, 2,235 before) | route-sixth | pass 0 not finished: 9,268 at 60% of it, against 8,102 for route-sixth and 7,469 for the grid trial at the same point |
| DRC beyond a stock block | none | 49 markers in 8 rules | sign-off, route-sixth | not run |
| LVS | clean | 47 shorts | sign-off, route-sixth | not run |
| Clock slew | 60 ps | 179.4 ps worst at TT, 488 of 9,074 pins over | sign-off, route-sixth | not routed |
| Slew, capacitance, fanout | within limits | pass | sign-off, route-sixth | not run |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 340.2 / 333.5 / 391.2 ps (FF 236.3 / 220.0 / 283.3 ps) | own clock report on sign-off's extraction, route-sixth | 336.2 / 360.6 / 404.3 ps, placement parasitics |
| Skew within each domain, SRAM pins included | 80 ps | clk_dsp 75.4, clk_div2 59.4, clk_div4 149.4 ps at SS (FF 64.5, 53.2, 121.2) | own clock report, route-sixth | 46.8, 65.6, 72.0 ps at SS (FF 45.5, 68.0, 79.3), placement parasitics |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | 26.0 ps (clk_div2), 105.1 ps (clk_div4) at SS; FF 21.0 and 95.5 ps | own clock report, route-sixth | 53.8 and 86.1 ps at SS (FF 39.4 and 77.6), placement parasitics |
| Port cells at their pins | model within 5 ps of the block | 99 um (acq_valid), views read-back 12 to 37 ps low | `make views-check`, route-sixth | at most 3.67 um from the pin; read-back not run |
| SLVT share | at most 35% of instances | 1.90% (no taps or fill) | `make slvt`, route-sixth | not run |
| Static IR drop | 3% per rail | 0.72% VDD, 0.94% VSS (6.6 mV) with the bump sources | sign-off, route-sixth | not run; the flow's bump model reads 1.8 times route-sixth's |
| Power at TT, workload | estimate only | 69.0 mW, 45.2 mW of it in the macros | sign-off, route-sixth | not run |
| CI time | 20 minutes | 19 min 25 s beside a layout run at twelve threads | clean clone, empty HOME, commit 47a0470 | |

## Status

The whole `signoff` run of route-sixth passed lock, placement, size,
structure, design, grid, equiv, parasitics, electrical, corners, crossings,
bench, exceptions, constrained, sdc, macros, coverage, power, ir, gatesim,
mutants, rtl and goals, and ended in SIGNOFF FAIL (its report.json): electrical
failed only on a stale pending row under which nothing failed (row since
removed), and the other misses stood on pending rows (signoff/pending). No database has been signed off since.

Run route-seventh (runs/route_seventh.rst) is `make signoff` from a clean
clone, last started at commit 7238afd. It carries five changes, each measured where it
acts:

- The grid's M5 pairs stand 5.4 um apart (2.16 um before). In a trial with
  only that change, the router's first pass left 18,213 violations against
  20,512, with M3 and M4 down by 1,802 and M2 unchanged
  (runs/route_markers.rst). The map of that pass puts the M2 markers, more
  than half, on pin access of complex gates (AO221x1, AO32x1, OA211x2,
  OA22x2) and the scan flop's SE pin, growing with density and at
  abutments; nothing was changed for them yet.
- The tree stage: one feed buffer and a three-track rule for each SRAM,
  wide leaves split, weak trunk buffers upsized, SRAM branches balanced,
  early divided-clock leaves padded. On placement parasitics the clk_div4
  skew fell from 106.8 to 72.0 ps at SS and 98.9 to 79.3 ps at FF, and the
  clk_dsp to clk_div4 crossing rose to 86.1 ps at SS (runs/tree_seventh.rst).
- Scan chains take a clock gate's flops together within 20 um columns: hops
  between gates fell from 3,355 to 1,423, for 47% longer chains.
- The hold stage and the ECO share one procedure (flow/hold_procs.tcl), and
  scan hops between two clock nets take a 15 ps margin. Hold cells came to
  8,404 against 8,251, so the fewer gate hops did not lower the count.
- Port cells are placed and held at their pins, at most 3.67 um away
  (runs/port_drivers.rst).

The run reached the router's first pass and was stopped there when the
session's time ran out: at 60% of the pass it counted 9,268 violations,
14% more than route-sixth at the same point, with 5% more global-route
wiring (770,912 um). Setup at global routing is +9.3 ps at SS against
route-sixth's +50.4 ps.

Open, with the figure and cause of each in signoff/pending and the records:

- Detailed routing has never ended. The first pass is still near 18,000
  violations against the aim of 5,000, and a pass takes 45 to 65 minutes at
  twelve threads, so no route, hold ECO, sign-off or view read-back was
  possible on route-seventh in this session.
- The four-state miss on the netlist after the first release from power-up.
  Two RTL fixes were tried. The second passed every check but its
  independent review found three medium faults (doc/design_review.rst,
  section 6), so the RTL is as frozen and the fix is open.
- On route-sixth's sign-off: hold -69.5 ps at FF, 488 clock pins over 60 ps,
  clk_div4 skew 149.4 ps and crossing 105.1 ps on extraction, the views'
  clock-to-output of two distant ports, DRC 49 and LVS 47 at the open
  router violations. The changes above address each of them, and none is
  yet measured on a routed database.
- The crossing report in mode shift leaves out 6,513 registers: OpenSTA
  disables a clock gate's rising arc when case analysis holds its test
  enable at 1, so those registers see no rising edge in the report's
  sessions (runs/crossing_modes.rst, section 3). Sign-off times them.
- Release 1.0 is not made: no make signoff has ended, and no v1.0 tag is
  set (doc/release_1.0.rst stands as a draft).

## Test command

```
make ci
```

`make ci` runs the reference model's unit tests; then the sign-off function
checks (lock, design, bench, coverage, mutants) beside the flow through
global placement; then the floorplan and scan check and the early sign-off
run on the placed database. `.ci/run` installs what it needs and calls it.
At commit 47a0470 it passed in 19 min 25 s on a clean clone with an empty
HOME, run at low priority beside the layout run of route-seventh at twelve
threads (17 min 32 s at cd2a701 in the same way). On an otherwise idle machine
it took 16 min 42 s at commit 9d90e6b. The commits after 47a0470 change the
marker-map script, the records and the README, none of which CI runs.

## Sign-off, views and stage times

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off (`signoff run signoff/tieq.toml`), then the project's own
scripts (four-state and 100-reset simulations on the RTL and on the final
netlist, scan shift, clock report, SLVT share and crossing report on the
final database with sign-off's extraction), and
writes the hand-off views into build/views/ with their read-back (`make
views views-check`; doc/integration.rst, section 10). `make route-from-pass
DROUTE_PASS=N` takes a stopped router's last complete pass.

Run route-sixth was made with those targets, stage by stage, from an empty
build folder at commit d6470cd, and run route-seventh with `make signoff
FLOW_THREADS=12 JOBS=12` from a clean clone, beside trial and CI runs for
most of its stages. The following table gives each stage's time.

| Stage | route-sixth | route-seventh |
|---|---|---|
| Synthesis | 4 min (8 threads) | 6 min |
| Floorplan, pins, macros, grid, scan flops | 2 min | 2.5 min |
| Global placement and scan stitching | 7 min | 10.5 min |
| Repair, port cells and detailed placement | 2 min | 2.5 min |
| Clock trees and SRAM clock pins | 14 min | 17.7 min |
| Hold stage | 3 min | 3 min |
| Global routing and repair | 18 min (12 threads) | 19.5 min |
| Detailed routing | 2 h 49 min, three passes, stopped in the fourth | stopped at 70% of pass 0 after 40 min |
| ECO stage (extraction, both corners, no cells) | 4 min | not reached |
| Final database and GDS | 7 min | not reached |
| Whole sign-off run | 37 min (12 jobs) | not reached |
| Own scripts and views | 14 min (three groups side by side) | not reached |

Neither run went through in one piece: route-sixth's router was stopped for
time and route-seventh stopped where section Status says. How long the
router takes to its end is not measured.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang | synthesis to GDS, hand-off views |
| Verilator | testbench (through `signoff`) |
| Icarus Verilog | four-state, 100-reset and scan simulations |
| Python 3 with numpy and pytest | reference model, vectors, floorplan and checks |
| KLayout (`$PYTHON_EXE`) | GDS read-back of the views |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench and the own SRAM models |
| model/ | bit-exact reference model, vector generator, adaptation study |
| tests/ | generated vectors (tests/cases), own simulations, fault patches |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration, Tcl hooks and the Python floorplan |
| scripts/ | own checks and view writers |
| mk/ | make rules of the own checks and the views |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, integration notes, release note, design review record |
| runs/ | run table, run records, layout picture and report excerpts |
