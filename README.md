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

![tieq, final database of run route-fourteenth-close4: cells coloured by unit, SRAM macros outlined](runs/tieq_final.png)

The picture is the final database of run route-fourteenth-close4 (`make
final-picture`, made by its `make signoff`): the 256x32 macro row on the
north edge, the 128x64 pair on the west edge, the FIR (purple) and inner
equalizer (brown) along the south, the shadow bank (red), the LMS engine
(orange), the residual store (green) and the tap-set store (pink), with the
top-level logic in blue (alignment, gearbox, extractor, register port,
clock, scan and hold cells).

## Targets against measured results

**Latest run, route-fourteenth-close4: SIGNOFF PASS** (29 checks passed;
not applicable frozen, antenna, rebuilt, levels, and record, whose figures
this run wrote with `--record`). It is run route-fourteenth (`make signoff
FLOW_THREADS=12 JOBS=11` in a clean clone of commit c1eb7ef, the first on
the register port's kept acknowledge) with rounds 3 to 5 of the ECO's
closing pass run one by one on its build as commit 582714b chains them
(round 3 by commit 42a41ae's `make eco-close-last`, rounds 4 and 5 by
`make eco-close-round ROUND=N`), and then `make signoff` on that build,
which rebuilt the final database, GDS and picture and ran the whole
sign-off, the own checks and the views (runs/route_fourteenth.rst,
sections 2 to 4). A `make signoff` from a clean checkout of 582714b, which
would run all five rounds in one go, has not been made. Route-fourteenth
itself ended in SIGNOFF FAIL on one hold endpoint at FF (-0.079 ps, an SRAM
address pin that round 2's route moved), on the routing pending row,
under which nothing failed any more, and on the record of the wire length,
which the RTL change moved by 2.4%; round 3's route left another SRAM pin
at -1.53 ps, and rounds 4 and 5 closed it.

The block is signed off on that run's database by the `signoff` command
(SIGNOFF PASS), and every own check of that `make signoff` passed. The
figures below come from route-fourteenth-close4 and, for comparison, from
route-fourteenth (runs/signoff_route_fourteenth_excerpt.txt). "Sign-off"
marks a figure of a `signoff` run; the own clock report reads each final
database with its sign-off extraction (`tclsh scripts/clock_report.tcl`).

| Target | Limit | route-fourteenth-close4 (closing rounds 3 to 5 of 582714b on route-fourteenth's build) | route-fourteenth, c1eb7ef | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | SIGNOFF FAIL, 27 passed (slack, routing pending row, record) | `signoff run` |
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | 8,000 | sign-off bench |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | 16,000 / 15,000 | sign-off bench |
| Requests that meet (interface 5) and resets (interface 6) | every row as documented | every row passes; 200 reads cut by dsp_rst_n pulses of 1 to 2 ns return whole words | same | sign-off bench |
| Divider phase over 100 resets | identical, 16,000 / 15,000 ps | identical on the RTL and the final netlist | same | `make reset-phase`, `make reset-phase-netlist` |
| Control outputs after reset, four-state | none unknown | none on the RTL and the final netlist, four adc_frame patterns | same | `make xprop`, `make xprop-netlist` |
| Mutants caught | 85% of 30, 70% of 20 | passed (100% and 100%) | passed | sign-off mutants |
| Coverage, lines and branches | 90% | passed (98.17%, 95.37%) | passed | sign-off coverage |
| Die area (goal) | 34,800 to 35,600 um2 | passed (248.778 x 140.130 um, 34,861 um2) | same | sign-off goals |
| Setup at SS, routed | met | **+32.8 ps** | +32.9 ps | sign-off slack |
| Hold at SS / TT / FF, routed | met | **+15.6 / +11.8 / +5.1 ps** | +15.6 / +11.8 / -0.079 ps (one SRAM address pin) | sign-off slack |
| Hold cells | as few as the misses need | 5,748 in the hold stage, 1,467 in the ECO, 40 in the closing pass's five rounds | 5,748, 1,467 and 21 | flow logs |
| Global-route overflow | 0 | 0 | 0 | flow logs |
| Detailed-route violations | 0 | 0 at the router's end (5 passes, 11.8 min), 0 after each closing round | same, rounds 1 and 2 | flow logs |
| Routing rules at sign-off | none | none | none (the pending row's M5 rule met) | sign-off routing |
| DRC beyond a stock block | none | 0 on the GDS | 0 | sign-off drc |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no device deck) | clean | sign-off lvs |
| Clock slew | 60 ps | **52.6 ps** at TT, 0 of 9,081 register clock pins over | 52.6 ps | sign-off clocks |
| Slew, capacitance, fanout | within limits | **within** (293.2 ps worst at SS) | same | sign-off electrical |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 347.0 / 370.0 / 368.2 ps | 347.3 / 370.0 / 358.9 ps | own clock report on sign-off's extraction |
| Skew within each domain, SRAM pins included | 80 ps | clk_div4 **64.0** / 49.7 ps at SS / FF; clk_dsp 55.8, clk_div2 72.2, clk_reg 12.9 ps at SS | clk_div4 58.0 / 47.7 ps | own clock report |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | clk_div4 **54.8** / 48.3 ps at SS / FF; clk_div2 65.1 / 31.5 ps | clk_div4 45.6 / 46.4 ps | own clock report |
| Views read back | model within 5 ps of the block | every check passes (23 checks, SS and FF) | every check passes | `make views-check` |
| SLVT share | at most 35% of instances | 2.18% without taps and fillers (1.93% of all) | 2.18% | `make slvt` |
| Scan shift on the final netlist | every chain shifts | passes | passes | `make scan-shift` |
| Static IR drop | 3% per rail | passed | passed | sign-off ir |
| Power at TT, workload | estimate only | 69.9 mW | 69.9 mW | sign-off power |
| CI time | 20 minutes | 10 min 51 s at commit 5af49a2, alone; 12 min 8 s at 582714b, beside route-fourteenth-close4's sign-off | 9 min 30 s at c1eb7ef, beside route-fourteenth | clean clone, empty HOME |

## Status

Closed: route-fourteenth-close4 reads SIGNOFF PASS with no pending row
(signoff/pending is empty), and every own check of its `make signoff`
passed: four-state and 100-reset simulations on the RTL and the final
netlist, scan shift, clock report, SLVT share, crossing report and the
views' read-back (runs/route_fourteenth.rst, section 4). The register
port's read cut by dsp_rst_n is mended in the RTL (specification, section
11; interface datasheet, section 6) and covered by the bench run
test=dsp_reset.

Open:

- The signed-off database comes from a `make signoff` from a clean clone
  (route-fourteenth, commit c1eb7ef) whose ECO stage was then extended by
  three closing rounds run one at a time on its build, round 3 at four
  threads, and a second `make signoff` on that build. A `make signoff`
  from a clean checkout of the flow as it now stands (five rounds in one
  stage) has not been made, and its last rounds can differ. The closing
  rounds each route some 25 to 60 nets again and moved an SRAM input's
  hold by up to 6.5 ps each time; the five-round chain is how the flow
  absorbs that, and it is measured only on this build.
- The scripts and targets that ran here stay in the tree: `make
  eco-close-round ROUND=N` runs one round alone (commit 582714b).
- The crossing report in mode shift leaves out 6,513 registers behind clock
  gates whose test enable case analysis holds at 1 (runs/crossing_modes.rst,
  section 3). Sign-off's own shift timing starts paths at all of them.
- The 22 SRAM clock pins read 73 to 85 ps of slew at TT on route-twelfth's
  extraction; sign-off's clock slew check counts register clock pins only,
  and the own clock report has no slew figure (runs/route_thirteenth.rst,
  section 5); not read on route-fourteenth-close4.
- The second hazard of the register read (a capture meeting a change of the
  held words) is closed by reasoning, not by a simulation (design review
  record, section 6).
- `duplicates` finds one pair of same-shape lines that this change added:
  the long-access set-up of the cut reads in tb/tieq_tb.sv (task
  reads_cut_short) and of the cut writes of test=dsp_reset. It is kept as
  the signed-off run's bench ran it.
- Release 1.0 is not made: no v1.0 tag is set, and doc/release_1.0.rst
  stands as a draft whose figures are older than this run.

## Test command

```
make ci
```

`make ci` runs the reference model's unit tests; then the sign-off function
checks (lock, design, bench, coverage, mutants) beside the flow through
global placement; then the floorplan and scan check and the early sign-off
run on the placed database. `.ci/run` installs what it needs and calls it.
At commit 5af49a2 (route-fourteenth-close4's records) it passed in 10 min 51 s
on a clean clone with an empty HOME, alone on the machine. At commit 582714b
it passed in 12 min 8 s on a clean clone with an empty HOME, at low priority beside route-fourteenth-close4's sign-off run; at
commit c1eb7ef in 9 min 30 s beside route-fourteenth's first stages (this
machine is faster than the earlier ones).
At commit 42e0213 (route-thirteenth's records and the two mends after it) it
passed in 22 min 45 s on a clean clone with an empty HOME, alone on the
machine. At commit 4edd723 (route-thirteenth's flow) it passed in 25 min 38 s on a
clean clone with an empty HOME, at low priority beside route-thirteenth's
closing pass and final stage.
At commit 851fc74 (route-eleventh's records; the flow of commit 529b477) it
passed in 19 min 49 s on a clean clone with an empty HOME, alone on the
machine; at commit 529b477 in 26 min 5 s, at low priority beside
route-eleventh's global and detailed routing. At commit d75edfd it passed in 17 min 34 s on a
clean clone with an empty HOME, beside route-tenth-eco2's own checks; at commit 9115981 in 33 min 9 s,
run at low priority beside two whole sign-off runs and their own checks. At commit 046dcc9 it passed in 11 min 0 s in the same way beside
route-ninth's ECO stage at twelve threads.
At commit 12e7c16 it passed in 19 min 51 s beside a layout run in the same
way.

## Sign-off, views and stage times

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off (`signoff run signoff/tieq.toml`) with the four simulations
beside it, then the project's own layout scripts (four-state and 100-reset simulations on the RTL and on the final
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
for the sign-off run at twelve jobs (runs/route_tenth.rst). Route-eleventh,
the first `make signoff` to go through in one piece from a clean clone,
took 5.1, 1.8, 9.0, 2.8, 7.2, 3.7, 19.4 (the clock window on the global
route added about 10) and 24.6 minutes, then 41 for the ECO stage, 8.6 for
the final database, GDS and picture, and 65 for the sign-off run at eleven
jobs with the four simulations beside it (runs/route_eleventh.rst); from
01:52 to 05:10 in all (3 h 18 min), the layout checks and views included. Route-thirteenth
took 27 minutes from synthesis to the hold stage, 20 for the global route,
21.6 for the detailed route, 35 for the ECO, 27 and 25 for the two rounds of
the closing pass, 9 for the final database, GDS and picture, and 73 for the
sign-off run with the own checks and views; from 12:55 to 16:53 in all (3 h
58 min; runs/route_thirteenth.rst, section 4). Route-fourteenth, on a faster machine, took 16 minutes from synthesis
to the hold stage, 11 for the global route, 11.8 for the detailed route,
41.5 for the ECO with two closing rounds, 3.2 for the final database and
GDS, and 30 for the sign-off run with the own checks and views; from 01:17
to 03:11 in all (1 h 54 min). Closing rounds 3, 4 and 5 took 27 (four
threads), 13 and 13 minutes, and the final stages with the whole sign-off,
own checks and views 40 (runs/route_fourteenth.rst).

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
