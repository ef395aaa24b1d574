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
the hold stage and the port cells, and its router reached pass 3; its
figures stand in the last column where it measured them. The RTL and the
tree stage have changed since (commits 2909025 and a729f4e), and no layout
of the current main exists yet.

| Target | Limit | Measured (route-sixth) | Run, commit | route-seventh, 7238afd, or current main |
|---|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | sign-off bench, route-sixth, 8cb2814 | 8,000 on the RTL of 8622d49 (register-port fix), sign-off function checks |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | sign-off bench, route-sixth, 8cb2814 | 16,000 / 15,000, RTL of 8622d49 |
| Requests that meet (interface 5) | every row as documented | every row passes | sign-off bench (`test=collide` and the directed runs), route-sixth | every row passes, RTL of 8622d49; a read that overlaps dsp_rst_n can return a mixed word (interface 6, design review 6, open) |
| Divider phase over 100 resets | identical, 16,000 / 15,000 ps | identical on the RTL, release after power-up included; on the netlist the 100 resets pass and the release after power-up fails | `make reset-phase`, `make reset-phase-netlist`, route-sixth | RTL of 8622d49: identical on the RTL and on the floorplan-stage netlist, power-up release included (runs/reset_fix_third.rst); no final netlist |
| Control outputs after reset, four-state | none unknown | none on the RTL; the final netlist fails (acq_data unknown with acq_valid high, no reg_ack) | `make xprop`, `make xprop-netlist`, route-sixth | RTL of 8622d49: none unknown on the RTL and the floorplan-stage netlist in four adc_frame patterns; no final netlist |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | sign-off, route-sixth, 8cb2814 | 100%, 100% on the RTL of 8622d49 (19 of 20 control mutants by the design's own bench alone) |
| Coverage, lines and branches | 90% | 98.18% of lines, 95.49% of branches | sign-off, route-sixth, 8cb2814 | 98.20% / 95.55%, RTL of 8622d49 |
| Die area (goal) | 34,800 to 35,600 um2 | 34,861 um2 (248.778 x 140.130 um, core 1.80:1) | sign-off, route-sixth | same outline |
| Setup at SS, routed | met | +84.3 ps (func), +671.8 ps (shift) | sign-off, route-sixth | +9.3 ps at global routing (flow, both corners in one session); not routed |
| Hold at SS / TT / FF, routed | met | -50.0 / -59.3 / -69.5 ps, 88 / 239 / 463 endpoints | sign-off, route-sixth | not routed |
| Hold cells | as few as the misses need | 8,251 (4,111 tree step, 4,140 hold stage) | route-sixth | 8,404 (4,166 and 4,238); current main's tree stage 5,762 (none in the tree step), trialA/trialC |
| Global-route overflow | 0 | 0 | route-sixth | 0 after the first route; four gcells one track over after the repair, left to the router; 0 in trialC (686,775 um of wire against 770,912) |
| Detailed-route violations | 0 | 1,326 after the router's pass 2 (20,512, 2,235 before) | route-sixth | 1,196 after pass 2 (21,748 and 2,278 after passes 0 and 1; 84, 135 and 94 minutes), the router stopped in pass 3 at the session's end |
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
| CI time | 20 minutes | 19 min 25 s beside a layout run at twelve threads | clean clone, empty HOME, commit 47a0470 | 35 min 36 s at commit 42ea8d9 beside the router at twelve threads; idle machine not measured |

## Status

The whole `signoff` run of route-sixth passed lock, placement, size,
structure, design, grid, equiv, parasitics, electrical, corners, crossings,
bench, exceptions, constrained, sdc, macros, coverage, power, ir, gatesim,
mutants, rtl and goals, and ended in SIGNOFF FAIL (its report.json): electrical
failed only on a stale pending row under which nothing failed (row since
removed), and the other misses stood on pending rows (signoff/pending). No database has been signed off since.

Run route-seventh (runs/route_seventh.rst) is `make signoff` from a clean
clone, last started at commit 7238afd, with the 5.4 um grid, the tree-stage
edits, the scan order, the hold margin on scan hops and the port cells. Its
detailed route was started again on the same global-route database and ran
for 5 h 25 min at twelve threads with no input changed: pass 0 left 21,748
violations in 84 minutes, pass 1 left 2,278 in 135 minutes (peak 31.9 GB),
pass 2 left 1,196 in 94 minutes, and pass 3 was running when the session
ended. The router writes a
database after each pass, so the route can go on from its last pass. The
map of the markers after pass 1 puts the M3 and M4 ones on the M5 stripes'
via stacks and the rest at abutting scan flops and clock cells and at the
inner pins of OA211x2, OA22x2 and AO221x1.

Since route-seventh, main carries three changes that its layout does not
have:

- The register port's clk_div4 side skips its first edge after the
  divided-domain reset, and forwarded accesses alternate between two
  request and acknowledge pairs. This fixes the four-state miss after the
  first release from power-up: bench, coverage, mutants, the four-state run
  in four adc_frame patterns and the 100-reset run pass on the RTL and on the
  floorplan-stage netlist (runs/reset_fix_third.rst). It had two
  independent reviews. The second found that a read overlapping dsp_rst_n
  can return a mixed word, a hole the frozen RTL has too; it is stated in
  the interface datasheet, section 6, and left open (doc/design_review.rst,
  section 6).
- The tree stage repairs setup only. Its hold repair ran with both corners
  in one session and spent its cap of 4,166 cells on misses that a session
  with one corner does not see (runs/hold_classes.rst). Hold cells fell from
  8,404 to 5,762 in trialA.
- The tree is built without the builder's double-spacing rule, which took
  two tracks on 790 clock nets on M4 to M7 and made the global route detour
  the clock gates' output nets by 1.92 times their box. Global-route wire fell
  from 760,159 to 686,775 um in trialC, with 0 overflow and setup +39.4 ps
  (runs/clock_calibration.rst). On route-sixth the tree's estimate of clock
  arrivals erred by exactly those detours, so the change also narrows the gap
  between the tree stage's skew and sign-off's.

Open, with the figure and cause of each in signoff/pending and the records:

- Detailed routing has never ended, so no hold ECO, sign-off or view
  read-back exists on the current flow. Route-seventh's router can go on
  from its pass 2 database (build of commit e6fac00, whose stage inputs
  equal 7238afd's).
- The four-state and 100-reset runs on a final netlist of the fixed RTL.
- On route-sixth's sign-off: hold -69.5 ps at FF, 488 clock pins over 60 ps,
  clk_div4 skew 149.4 ps and crossing 105.1 ps on extraction, the views'
  clock-to-output of two distant ports, DRC 49 and LVS 47 at the open
  router violations. Route-seventh and the changes above address each of
  them, and none is yet measured on a routed database.
- The crossing report in mode shift leaves out 6,513 registers behind clock
  gates whose test enable case analysis holds at 1 (runs/crossing_modes.rst,
  section 3). Sign-off's own shift timing starts paths at all of them.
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
At commit 42ea8d9 (the register-port fix in) it passed in 35 min 36 s on a
clean clone with an empty HOME, run at low priority beside the detailed
router at twelve threads; its bench took 729 s and its mutants 1,101 s of
that, side by side. At commit 47a0470 it passed in 19 min 25 s beside a
layout run in the same way, and on an otherwise idle machine it took 16 min
42 s at commit 9d90e6b. The time of the current commit on an idle machine
was not measured. The commits after 42ea8d9 change the tree stage, the
records and the README, none of which CI runs.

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
| Detailed routing | 2 h 49 min, three passes, stopped in the fourth | pass 0 84 min, pass 1 135 min, pass 2 94 min, stopped in pass 3 (second start) |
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
