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

tieq is **not signed off**. The figures come from run route-eighth (`make
signoff` in a clean clone of commit 98c5119, its ECO stage at commit
1c5403a), the first and so far only run whose detailed router reached its
end and whose whole `signoff` run read a finished route, unless a row names
another run. "Sign-off" marks a figure of that `signoff` run. Run
route-ninth (commit 41ef853, section Status) rebuilt the current flow from a
clean clone and stopped in its ECO stage, so its figures reach only as far as
the routed database.

| Target | Limit | Measured (route-eighth) | Run, commit | route-ninth, 41ef853 |
|---|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | sign-off bench, route-eighth | not reached |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | sign-off bench, route-eighth | not reached |
| Requests that meet (interface 5) | every row as documented | every row passes; a read that overlaps dsp_rst_n can return a mixed word (interface 6, design review 6, open) | sign-off bench, route-eighth | not reached |
| Divider phase over 100 resets | identical, 16,000 / 15,000 ps | identical on the RTL and the final netlist, power-up release included | `make reset-phase`, `make reset-phase-netlist`, route-eighth | not reached |
| Control outputs after reset, four-state | none unknown | none on the RTL and the final netlist, four adc_frame patterns | `make xprop`, `make xprop-netlist`, route-eighth | not reached |
| Mutants caught | 85% of 30, 70% of 20 | passed | sign-off, route-eighth | not reached |
| Coverage, lines and branches | 90% | passed | sign-off, route-eighth | not reached |
| Die area (goal) | 34,800 to 35,600 um2 | 34,787 um2, missed | sign-off goals, route-eighth | 34,802 um2 (248.832 x 139.860 um, floorplan) |
| Setup at SS, routed | met | +37.7 ps | sign-off, route-eighth | +24.0 ps on the routed database's extraction, before the ECO |
| Hold at SS / TT / FF, routed | met | +4.2 / +4.8 / -3.2 ps (one endpoint at FF) | sign-off, route-eighth | -19.1 ps at SS, -24.4 ps at FF before the ECO; 1,083 ECO cells placed, stage stopped |
| Hold cells | as few as the misses need | 5,755 in the hold stage, 448 in the ECO | route-eighth | 5,490 in the hold stage, 1,083 in the ECO |
| Global-route overflow | 0 | 0 (683,899 um) | route-eighth | 0 (682,278 um) |
| Detailed-route violations | 0 | 1 at the router's end (48 passes, 33.8 min beside other runs) | route-eighth | 1 at the router's end (46 passes, 11 min alone) |
| Routing rules at sign-off | none | 158, nearly all at the SRAM feed nets' clock pins on M4; 4 ECO nets without wire | sign-off routing, route-eighth | not reached |
| DRC beyond a stock block | none | 0 on the GDS | sign-off drc, route-eighth | not reached |
| LVS | clean | 4 opens (the ECO nets above) | sign-off lvs, route-eighth | not reached |
| Clock slew | 60 ps | 88.2 ps worst at TT, 32 of 9,083 pins over | sign-off clocks, route-eighth | not reached |
| Slew, capacitance, fanout | within limits | pass | sign-off electrical, route-eighth | not reached |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 334.4 / 370.5 / 392.3 ps | own clock report on sign-off's extraction, route-eighth | not reached |
| Skew within each domain, SRAM pins included | 80 ps | clk_div4 83.9 ps at SS, 95.4 ps at FF; clk_dsp and clk_div2 within | own clock report, route-eighth | not reached |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | clk_div4 79.5 ps at SS, 83.9 ps at FF; clk_div2 within | own clock report, route-eighth | not reached |
| Views read back | model within 5 ps of the block | every Liberty figure agrees; SPEF annotation misses the 4 ECO nets | `make views-check`, route-eighth | not reached |
| SLVT share | at most 35% of instances | 2.08% | `make slvt`, route-eighth | not reached |
| Static IR drop | 3% per rail | 0.95% (6.6 mV) with the bump sources | sign-off ir, route-eighth | not reached |
| Power at TT, workload | estimate only | 69.2 mW | sign-off power, route-eighth | not reached |
| CI time | 20 minutes | 11 min 0 s | clean clone of 046dcc9, empty HOME, beside route-ninth's ECO stage | |

## Status

Route-eighth's whole `signoff` run ended in SIGNOFF FAIL with 21 checks
passed (runs/route_eighth.rst, runs/signoff_route_eighth_excerpt.txt). The
misses, each a row of signoff/pending: routing rules at the SRAM feed clock
pins, four ECO nets without wire (LVS opens and missing parasitics), one
hold endpoint at FF by 3.2 ps, 32 clock pins over 60 ps on seven unsplit
shadow-bank leaves, the die area 13 um2 under the goal, and the own clock
report's clk_div4 skew and crossing on extraction, which also keeps the
planted SRAM clock fault from showing. The drc check failed only on a stale
pending row, and record on the recorded figures of an older run.

Main has fixes for each of the layout misses except the clock report: the
SRAM feed rule is wide on M5 to M7 only, the tree stage splits every wide
leaf, the outline is widened to 34,802 um2, the ECO margin is 8 ps, and the
ECO stage routes the whole block again from its guides and stops on any net
without wire. Run route-ninth (runs/route_ninth.rst) is `make signoff` of
these fixes in a clean clone of commit 41ef853. Synthesis to the end of
detailed routing took 36 minutes at twelve threads; the router ended after
11 minutes with one spacing violation. The ECO stage then placed 1,083 hold
cells and stopped twice on its own net check, on one net of a slow-session
hold cell that the router left without wire (commit 046dcc9 connects every
new pin again ahead of the guides and routes such a net a second time; the
net stayed without wire). The cause is open, so none of the fixes above is
yet measured at sign-off.

Open, with the figure and cause of each in signoff/pending and the records:

- The ECO stage's unrouted net on route-ninth (runs/route_ninth.rst,
  section 4). Next: write the fast session's database before the check and
  read the two pins and the net's guides.
- The clk_div4 skew and crossing on extraction (83.9 / 95.4 / 83.9 ps on
  route-eighth). The tree stage still pads early leaves on the placement
  estimate (runs/clock_calibration.rst).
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
At commit 046dcc9 it passed in 11 min 0 s on a clean clone with an empty
HOME, run at low priority beside route-ninth's ECO stage at twelve threads.
At commit 12e7c16 it passed in 19 min 51 s beside a layout run in the same
way.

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

Route-eighth (runs/route_eighth.rst, section 1) took 5.0, 2.3, 11.7, 3.5,
7.1, 3.0, 9.3 and 34.3 minutes for the stages above to detailed routing
beside other runs, 22.8 for its ECO, 7 for the final database and GDS and 46
for the sign-off run. Route-ninth took 2.2, 0.8, 4.3, 1.4, 3.3, 1.0, 4.3 and
16.2 minutes for the same stages alone on the machine, and stopped in its
ECO stage (runs/route_ninth.rst).

Neither route-sixth nor route-seventh went through in one piece: route-sixth's
router was stopped for time, and route-seventh's in its pass 3
(runs/route_seventh.rst).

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
