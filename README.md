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

![tieq, final database of run route-thirteenth: cells coloured by unit, SRAM macros outlined](runs/tieq_final.png)

The picture is the final database of run route-thirteenth (`make
final-picture`, made by its `make signoff`): the 256x32 macro row on the
north edge, the 128x64 pair on the west edge, the FIR (purple) and inner
equalizer (brown) along the south, the shadow bank (red), the LMS engine
(orange), the residual store (green) and the tap-set store (pink), with the
top-level logic in blue (alignment, gearbox, extractor, register port,
clock, scan and hold cells).

## Targets against measured results

The RTL has changed since run route-thirteenth: the register port's div4 side
keeps an acknowledged access through its reset (specification, section 11).
The figures below come from the RTL before that change.

**Latest run, route-thirteenth** (`make signoff FLOW_THREADS=12 JOBS=11` in
a clean clone of commit b46d27a, with commit 4edd723's flow/eco_clock.tcl
pulled in before the ECO's closing pass read it; runs/route_thirteenth.rst):
SIGNOFF FAIL with 25 checks passed. Setup, hold, clock slew and electrical
are met, and those checks failed only on their pending rows, under which
nothing failed (the rows are now removed). What failed: one routing rule
(M5 spacing between an SRAM feed's wide-rule net and a delay cell's net
that the ECO's closing pass routed beside it), and the fault
sram_clock_delay, whose command read the clock report on placement
parasitics. Both are mended for the next run (commit after 4edd723): the
closing pass routes the SRAM feeds again, and the fault's command reads the
final database's extraction (a `signoff run --only faults` on this run's
build: the clean copy passes and the planted fault fails). The own checks
all pass, the clock report for the first time. CI passed at 4edd723 in 25
min 38 s on a clean clone with an empty HOME, at low priority beside this
run.

tieq is **not signed off**. The figures below come from run
route-thirteenth (commit 4edd723's flow) and, for comparison, route-twelfth
(commit ab424bc; runs/route_twelfth.rst). "Sign-off" marks a figure of a
`signoff` run; the own clock report was run on each final database with
its sign-off extraction (`tclsh scripts/clock_report.tcl`).

| Target | Limit | route-thirteenth, 4edd723 (main's flow but for the two mends above) | route-twelfth, ab424bc | Source |
|---|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | 8,000 | sign-off bench |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | 16,000 / 15,000 | sign-off bench |
| Requests that meet (interface 5) | every row as documented | every row passes | same; a read that overlapped dsp_rst_n could return a mixed word (RTL before the kept acknowledge) | sign-off bench |
| Divider phase over 100 resets | identical, 16,000 / 15,000 ps | identical on the RTL and the final netlist | same | `make reset-phase`, `make reset-phase-netlist` |
| Control outputs after reset, four-state | none unknown | none on the RTL and the final netlist, four adc_frame patterns | same | `make xprop`, `make xprop-netlist` |
| Mutants caught | 85% of 30, 70% of 20 | passed | passed | sign-off mutants |
| Coverage, lines and branches | 90% | passed | passed | sign-off coverage |
| Die area (goal) | 34,800 to 35,600 um2 | passed (248.832 x 139.860 um, 34,802 um2) | 34,802 um2 | sign-off goals |
| Setup at SS, routed | met | **+24.5 ps** | +25.2 ps | sign-off slack |
| Hold at SS / TT / FF, routed | met | **+17.8 / +12.3 / +4.7 ps** | met / met / -0.93 ps (one endpoint, residual store write data into its SRAM) | sign-off slack |
| Hold cells | as few as the misses need | 5,793 in the hold stage, 1,448 in the ECO, 180 in the closing pass's two rounds | 5,793, 1,448 and 38 | flow logs |
| Global-route overflow | 0 | 0 | 0 | flow logs |
| Detailed-route violations | 0 | 0 at the router's end (5 passes, 21.6 min), 0 after each closing round | 0 (5 passes, 25.5 min) | flow logs |
| Routing rules at sign-off | none | 1 (M5 spacing at an SRAM feed, section 4 of the record) | none | sign-off routing |
| DRC beyond a stock block | none | 0 on the GDS | 0 | sign-off drc |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no device deck) | clean | sign-off lvs |
| Clock slew | 60 ps | **55.5 ps** at TT, 0 of 9,083 register clock pins over | 16 pins over, 82.4 ps | sign-off clocks |
| Slew, capacitance, fanout | within limits | **within** (299.7 ps worst at SS) | 1 pin at 358.8 ps at SS | sign-off electrical |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 342.9 / 353.2 / 403.1 ps | 342.7 / 353.4 / 409.8 ps | own clock report on sign-off's extraction |
| Skew within each domain, SRAM pins included | 80 ps | clk_div4 **66.9** / 52.0 ps at SS / FF; clk_dsp 37.2, clk_div2 32.0, clk_reg 12.4 ps | clk_div4 89.1 / 70.5 ps | own clock report |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | clk_div4 **69.5** / 45.2 ps at SS / FF; clk_div2 33.4 / 20.2 ps | clk_div4 88.6 / 71.1 ps | own clock report |
| Views read back | model within 5 ps of the block | every check passes | every check passes | `make views-check` |
| SLVT share | at most 35% of instances | 2.03% without taps and fillers (1.80% of all) | passes | `make slvt` |
| Scan shift on the final netlist | every chain shifts | passes | passes | `make scan-shift` |
| Static IR drop | 3% per rail | passed | passed | sign-off ir |
| Power at TT, workload | estimate only | 69.3 mW | 69.2 mW | sign-off power |
| CI time | 20 minutes | 22 min 45 s at commit 42e0213 alone; 25 min 38 s at 4edd723, at low priority beside route-thirteenth | 23 min 6 s at ab424bc, beside route-twelfth | clean clone, empty HOME |

## Status

Route-thirteenth's whole `signoff` run ended in SIGNOFF FAIL with 25 checks
passed (runs/route_thirteenth.rst, runs/signoff_route_thirteenth_excerpt.txt).
Closed on this run, and their pending rows removed: hold (+4.7 ps at FF),
clock slew (55.5 ps at TT, none over 60) and electrical (no pin over its
limits); setup stays met (+24.5 ps). The own clock report passes for the
first time (clk_div4 skew 66.9 ps, clk_dsp to clk_div4 crossing 69.5 ps at
SS), and with it every own script. The ECO's new closing pass did this on
the routed block's own extraction, in two rounds (flow/eco_close.tcl,
flow/eco_clock.tcl): early clock leaves delayed into the 80 ps window less a
margin, clk_dsp crossing flops delayed, late or slow group buffers split,
repeaters where an upsize cannot help, and hold cells where the first
round's route moved a path.

What failed, and is mended after the run but not yet measured by a whole
`make signoff`:

- routing: one M5 spacing rule between the SRAM feed clkbuf_sram_9_net
  (wide rule) and a delay cell's net that the closing pass routed beside
  it. The closing pass now routes the SRAM feeds again when it changes
  anything, as the ECO does (signoff/pending row tieq:routing:rules/Metal_Spacing/M5).
- faults:sram_clock_delay: the fault's command ran the clock report on
  placement parasitics, where the closing pass's delay cell at
  u_clocks.rst_div reads 358.6 ps against clk_dsp's 350 ps limit. It now
  reads the final database's own extraction; `signoff run --only faults` on
  this run's build showed the clean copy passing and the planted fault
  failing (runs/signoff_faults_thirteenth_excerpt.txt), so its pending row
  is removed.

Also open:

- The crossing report in mode shift leaves out 6,513 registers behind clock
  gates whose test enable case analysis holds at 1 (runs/crossing_modes.rst,
  section 3). Sign-off's own shift timing starts paths at all of them.
- The 22 SRAM clock pins read 73 to 85 ps of slew at TT on route-twelfth's
  extraction; sign-off's clock slew check counts register clock pins only,
  and the own clock report has no slew figure (runs/route_thirteenth.rst,
  section 5).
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
58 min; runs/route_thirteenth.rst, section 4).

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
