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
8cb2814) unless a row names another run. "Sign-off" marks a figure of its
whole `signoff` run, whose verdict and open items follow the table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | sign-off bench, route-sixth, 8cb2814 |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | sign-off bench, route-sixth, 8cb2814 |
| Requests that meet (interface 5) | every row as documented | every row passes | sign-off bench (`test=collide` and the directed runs), route-sixth |
| Divider phase over 100 resets | identical, 16,000 / 15,000 ps | identical, 16,000 / 15,000 ps every time and at the release after power-up, on the RTL and on the floorplan-stage netlist | `make reset-phase`, `make reset-phase-netlist`, commit 8d26039 |
| Control outputs after reset, four-state | none unknown | none on the RTL and on the floorplan-stage netlist; route-sixth's final netlist fails (RTL of ea90549) | `make xprop`, `make xprop-netlist`, commit 8d26039 |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | sign-off, route-sixth, 8cb2814; `make function`, 8d26039 |
| Coverage, lines and branches | 90% | 98.18% of lines, 95.49% of branches | sign-off, route-sixth, 8cb2814; `make function`, 8d26039 |
| Die area (goal) | 34,800 to 35,600 um2 | 34,861 um2 (248.778 x 140.130 um, core 1.80:1) | sign-off, route-sixth |
| Setup at SS, routed | met | +84.3 ps (func), +671.8 ps (shift) | sign-off, route-sixth |
| Hold at SS / TT / FF, routed | met | -50.0 / -59.3 / -69.5 ps, 88 / 239 / 463 endpoints | sign-off, route-sixth |
| Global-route overflow | 0 | 0 | route-sixth |
| Detailed-route violations | 0 | 1,326 after the router's pass 2 (20,512, 2,235 before) | route-sixth |
| DRC beyond a stock block | none | 49 markers in 8 rules | sign-off, route-sixth |
| LVS | clean | 47 shorts | sign-off, route-sixth |
| Clock slew | 60 ps | 179.4 ps worst at TT, 488 of 9,074 pins over | sign-off, route-sixth |
| Slew, capacitance, fanout | within limits | pass | sign-off, route-sixth |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 340.2 / 333.5 / 391.2 ps (FF 236.3 / 220.0 / 283.3 ps) | own clock report on sign-off's extraction, route-sixth |
| Skew within each domain, SRAM pins included | 80 ps | clk_dsp 75.4, clk_div2 59.4, clk_div4 149.4 ps at SS (FF 64.5, 53.2, 121.2) | own clock report, route-sixth |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | 26.0 ps (clk_div2), 105.1 ps (clk_div4) at SS; FF 21.0 and 95.5 ps | own clock report, route-sixth |
| SLVT share | at most 35% of instances | 1.90% (no taps or fill) | `make slvt`, route-sixth |
| Static IR drop | 3% per rail | 0.72% VDD, 0.94% VSS (6.6 mV) with the bump sources | sign-off, route-sixth |
| Power at TT, workload | estimate only | 69.0 mW, 45.2 mW of it in the macros | sign-off, route-sixth |
| CI time | 20 minutes | 16 min 42 s (18 min 16 s at 8cb2814 beside a sign-off run) | clean clone, empty HOME, commit 9d90e6b |

## Status

The whole `signoff` run of route-sixth passed lock, placement, size,
structure, design, grid, equiv, parasitics, electrical, corners, crossings,
bench, exceptions, constrained, sdc, macros, coverage, power, ir, gatesim,
mutants, rtl and goals. Its verdict was SIGNOFF FAIL only because the
pending row for electrical had nothing left under it; that row is removed,
so the same results now read SIGNOFF OPEN. Open, each with its figure and
cause in signoff/pending or runs/route_sixth.rst:

- Detailed routing did not end in the session. The router's passes took 47,
  65 and 44 minutes at twelve threads and left 20,512, 2,235 and 1,326
  violations; the layout takes pass 2 as it stands. Sign-off's DRC (49
  markers) and LVS (47 shorts) lie at those open violations. Route-fourth's
  27,179 V1 enclosures and 7,966 corner-spacing misses are gone, since the
  final database now keeps the router's patches (129,513 of 129,513).
- Hold: -50.0 ps at SS and -69.5 ps at FF. The worst endpoints sit behind one
  clk_div4 leaf whose input net adds 70 ps of wire, and 371 of the 463 at FF
  are scan hops in the shadow bank. The ECO stage places hold cells only on
  a finished route.
- Clock slew: 488 pins over 60 ps on the shadow bank's gated leaves, whose
  registers spread over up to 56 x 33 um; the leaf split of route-fourth was
  dropped with the SLVT trees.
- Clock tree: the insertion delays now pass, but the clk_div4 skew (149.4
  ps at SS) and the clk_dsp to clk_div4 crossing (105.1 ps) miss 80 ps. The
  late end is the ungated clk_div4_regs subtree, the early end the two fir
  tap-set SRAMs (runs/route_sixth.rst, sections 3 and 5).
- Views: the read-back of the hand-off views passes every pin, order, strap,
  SDC and SPEF comparison, but the Liberty models' clock-to-output of
  acq_valid and acq_data[191] is 12 to 37 ps below the block's own timing,
  because the model leaves out the wire from an output buffer to a distant
  pin (99 and 35 um).
- The RTL has changed since route-sixth. Its netlist failed the four-state
  and 100-reset simulations at the first release after power-up, because the
  phase counter stayed unknown until the lock and the register port's request
  synchronizer on clk_div4 saw only one known edge in reset. The counter is
  now loaded by every captured adc_frame until the lock, in reset too
  (specification, sections 5.1 and 11). Both simulations pass on the
  floorplan-stage netlist of the new RTL, but no final database of it exists
  yet (run record "100-reset simulation on the netlist").

Closed since route-fourth: the slew of the scan-enable pins (a designed
scan_en tree), the insertion delay of all three trees, the clk_dsp skew,
the DRC classes caused by lost router patches, and the adaptation's
convergence (DR-14, doc/spec.rst, section 10).

## Test command

```
make ci
```

`make ci` runs the reference model's unit tests; then the sign-off function
checks (lock, design, bench, coverage, mutants) beside the flow through
global placement; then the floorplan and scan check and the early sign-off
run on the placed database. `.ci/run` installs what it needs and calls it.
At commit 9d90e6b it passed in 16 min 42 s on a clean clone with an empty
HOME on an otherwise idle machine (mutants 416 s of the function checks,
which run beside the flow), and in 18 min 16 s at commit 8cb2814 beside a
twelve-job sign-off run. The commits after it up to 6e753fa change only the
README. CI has not been timed with the RTL change of 8d26039.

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
build folder at commit d6470cd; the later commits change no stage input. The
following table gives each stage's time.

| Stage | Threads | Time |
|---|---|---|
| Synthesis | 8 | 4 min |
| Floorplan, pins, macros, grid, scan flops | 8 | 2 min |
| Global placement and scan stitching | 8 | 7 min |
| Repair and detailed placement | 8 | 2 min |
| Clock trees and SRAM clock pins | 8 | 14 min |
| Hold stage | 8 | 3 min |
| Global routing and repair | 12 | 18 min |
| Detailed routing, three passes (stopped in the fourth) | 12 | 2 h 49 min |
| ECO stage (extraction, both corners, no cells) | 12 | 4 min |
| Final database and GDS | 12 | 7 min |
| Whole sign-off run | 12 jobs | 37 min |
| Own scripts and views (three groups side by side) | 2 to 4 each | 14 min |

The stages add up to about five hours with the router stopped after its
third pass; how long the router takes to its end is not measured. It has not been run in one piece from a clean checkout.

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
