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

![tieq, final database of run route-tenth: cells coloured by unit, SRAM macros outlined](runs/tieq_final.png)

The picture is the final database of run route-tenth (`make final-picture`):
the 256x32 macro row on the north edge, the 128x64 pair on the west edge, the
FIR (purple) and inner equalizer (brown) along the south, the shadow bank
(red), the LMS engine (orange), the residual store (green) and the tap-set
store (pink), with the top-level logic in blue (alignment, gearbox, extractor,
register port, clock, scan and hold cells).

## Targets against measured results

tieq is **not signed off**. Two runs give the figures (runs/route_tenth.rst).
Run route-tenth is `make signoff` in a clean clone of commit 16edd53, its
ECO stage restarted at commit 98378f3; it ran every sign-off check and every
own check. Run route-tenth-eco2 is main's flow: a clean clone of commit
34628d5 (the ECO stage keeps the clock's wires) that took route-tenth's
build folder up to its routed database, then ran the ECO stage, the final
database and GDS and the whole `signoff` run; its own checks had not ended
when these figures were taken. "Sign-off" marks a figure of a `signoff`
run.

| Target | Limit | route-tenth-eco2, 34628d5 (main) | route-tenth, 16edd53 / 98378f3 | Source |
|---|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | 8,000 | sign-off bench |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | 16,000 / 15,000 | sign-off bench |
| Requests that meet (interface 5) | every row as documented | every row passes; a read that overlaps dsp_rst_n can return a mixed word (interface 6, design review 6, open) | same | sign-off bench |
| Divider phase over 100 resets | identical, 16,000 / 15,000 ps | not run | identical on the RTL and the final netlist | `make reset-phase`, `make reset-phase-netlist` |
| Control outputs after reset, four-state | none unknown | not run | none on the RTL and the final netlist, four adc_frame patterns | `make xprop`, `make xprop-netlist` |
| Mutants caught | 85% of 30, 70% of 20 | passed | passed | sign-off mutants |
| Coverage, lines and branches | 90% | passed | passed | sign-off coverage |
| Die area (goal) | 34,800 to 35,600 um2 | 34,802 um2 (248.832 x 139.860 um) | same | sign-off goals |
| Setup at SS, routed | met | +12.9 ps | +12.0 ps | sign-off slack |
| Hold at SS / TT / FF, routed | met | met / met / -0.7 ps (one endpoint, residual store write data into its SRAM) | -9.8 / -27.5 / -37.3 ps (115 endpoints at FF) | sign-off slack |
| Hold cells | as few as the misses need | 5,490 in the hold stage, 1,083 in the ECO | same | flow logs |
| Global-route overflow | 0 | 0 (682,278 um) | 0 (682,278 um; ECO's global route 685,876 um) | flow logs |
| Detailed-route violations | 0 | 1 at the router's end (60 passes, 30.7 min) | same, and 1 after the ECO's route | flow logs |
| Routing rules at sign-off | none | 5: the router's M4 spacing beside the west SRAM pair, and 4 M5 spacings between SRAM feed clock wires and ECO-routed signal nets | 1 (the M4 spacing) | sign-off routing |
| DRC beyond a stock block | none | 0 on the GDS | 0 | sign-off drc |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no device deck) | clean | sign-off lvs |
| Clock slew | 60 ps | within, every clock pin | within | sign-off clocks |
| Slew, capacitance, fanout | within limits | 3 pins over 320 ps of slew at SS (328 ps worst), shadow bank | 1 pin, a clock-gate enable at 351 ps | sign-off electrical |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 355.0 / 311.3 / 399.4 ps | 348.5 / 312.0 / 417.9 ps | own clock report on sign-off's extraction |
| Skew within each domain, SRAM pins included | 80 ps | clk_div4 118.7 / 92.0 ps at SS / FF, clk_dsp 87.7 ps at SS; clk_div2 and clk_reg within | clk_div4 140.9 / 110.3 ps; the others within | own clock report |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | clk_div4 115.0 / 95.1 ps; clk_div2 within | clk_div4 129.8 / 109.8 ps; clk_div2 within | own clock report |
| Views read back | model within 5 ps of the block | not run | every check passes | `make views-check` |
| SLVT share | at most 35% of instances | not run | 2.24% | `make slvt` |
| Scan shift on the final netlist | every chain shifts | not run | 9 chains, 9,081 flops | `make scan-shift` |
| Static IR drop | 3% per rail | passed | passed | sign-off ir |
| Power at TT, workload | estimate only | 68.9 mW | 68.9 mW | sign-off power |
| CI time | 20 minutes | 17 min 34 s at commit d75edfd, beside route-tenth-eco2's own checks (33 min 9 s at 9115981 at low priority beside two sign-off runs) | | clean clone, empty HOME |

## Status

Route-tenth's and route-tenth-eco2's whole `signoff` runs each ended in
SIGNOFF FAIL with 21 checks passed (runs/route_tenth.rst,
runs/signoff_route_tenth_excerpt.txt, runs/signoff_route_tenth_eco2_excerpt.txt). The
layout fixes that route-ninth could not measure now hold at sign-off: no net
without wire, LVS and parasitics clean, every clock pin within 60 ps of
slew, the die area inside its goal, and one routing-rule miss where there
were 158. What fails, each a row of signoff/pending:

- Hold: on route-tenth 115 endpoints at FF (worst -37.3 ps), 23 at TT, 2
  at SS. The ECO stage chose its hold cells on the routed clock's extraction
  and then removed and routed the clock's wires with the rest; the clock came
  out different by up to 56 ps per sink. Main keeps the clock wires in the
  ECO (commit 34628d5): on route-tenth-eco2 one endpoint at FF misses by 0.7
  ps, and SS and TT are met. Keeping the wide SRAM feed wires left 4 M5
  spacings against the ECO's new signal routes.
- The clk_div4 skew and crossing (own clock report, and with it the planted
  SRAM clock fault): the shadow bank's gated subtrees arrive 40 to 70 ps after
  the bulk of the clk_div4 registers. Their gate buffers drive the split
  leaves over up to 284 um of wire, and the subtrees are one level deeper
  than the plain leaves. The tree stage's placement estimate errs by -62 to
  +68 ps per leaf against extraction; the global route's parasitics read the
  late leaves within 13 ps. Three trials (padding on global-route parasitics,
  splitting the gate buffers, feeding the gates one level up) are recorded
  in runs/route_tenth.rst, sections 5 and 6; none is on main.
- A few shadow-bank pins over the 320 ps slew limit (one to three, 328 to
  351 ps), and the router's one M4 spacing beside the west SRAM pair.

Also open:

- The crossing report in mode shift leaves out 6,513 registers behind clock
  gates whose test enable case analysis holds at 1 (runs/crossing_modes.rst,
  section 3). Sign-off's own shift timing starts paths at all of them.
- Release 1.0 is not made: no make signoff has passed, and no v1.0 tag is
  set (doc/release_1.0.rst stands as a draft).

## Test command

```
make ci
```

`make ci` runs the reference model's unit tests; then the sign-off function
checks (lock, design, bench, coverage, mutants) beside the flow through
global placement; then the floorplan and scan check and the early sign-off
run on the placed database. `.ci/run` installs what it needs and calls it.
At commit d75edfd it passed in 17 min 34 s on a clean clone with an empty
HOME, beside route-tenth-eco2's own checks; at commit 9115981 in 33 min 9 s,
run at low priority beside two whole sign-off runs and their own checks. At commit 046dcc9 it passed in 11 min 0 s in the same way beside
route-ninth's ECO stage at twelve threads.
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
ECO stage (runs/route_ninth.rst). Route-tenth took 4.2, 1.7, 9.7, 2.9, 8.0,
4.0, 9.5 and 36.0 minutes, partly beside a trial at three threads, then 36
for its restarted ECO stage, 6 for the final database and GDS and about 52
for the sign-off run at twelve jobs (runs/route_tenth.rst).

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
