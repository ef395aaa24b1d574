# tieq

tieq is the two-stage interleave equalizer of one 8 GS/s digitizer channel, built
in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Every clk_dsp cycle
it takes 8 samples of 10 bits from the converter back-end, corrects them with a
first-rank FIR per track-and-hold and an inner equalizer per sub-ADC path, and
every clk_div2 cycle it returns 16 corrected 12-bit samples to acquisition
memory, 16 ns after the oldest sample came in. A sign-sign LMS engine adapts
both stages from decimated residuals held in sixteen SRAM macros, and a
register port on clk_reg reaches every coefficient and memory. The
specification is doc/spec.rst, the ports and registers doc/interface.rst.

![tieq after placement: macro row on the north edge, 128x64 stack on the west, datapath along the south](runs/tieq_placed.png)

![tieq after the first routed pass: M2 to M7 routing, macro row on the north edge, 128x64 stack on the west](runs/tieq_routed.png)

The picture is the GDS of run route-fourth (RTL after the freeze, flow of
commit b69f71b, wiring of the router's pass 1), drawn with signal layers M2
to M7 only.

## Status

tieq is **not signed off**. The RTL was frozen at commit 0fc5af4 (doc/spec.rst,
section 11), and two later changes are listed there with their reasons. The
outline of the current synthesis is 251.316 x 141.480 um (core 246.996 x
137.160 um, 1.80:1, 51.9% at the floorplan), derived from the macro row and
52% utilization in doc/spec.rst, section 8.3.

Run route-fourth took the current RTL to a GDS and a whole `signoff` run in
both modes (figures in runs/signoff.csv). The router did not finish in the
session: after its first pass (21,672 violations) its second left 2,578, and
the layout takes that pass as it stands. Every miss of the run stands in
signoff/pending. Record: runs/route_fourth_pass.rst; the earlier first
routed pass is runs/route_third_pass.rst.

Closed in that run: lock, design, bench, coverage, mutants, gatesim, rtl,
placement, size, structure, macros, grid, equiv, crossings, parasitics,
corners, power, static IR drop with the bump sources, sdc, constrained,
exceptions and goals, and setup in both modes at every corner. The four-state
and 100-reset simulations, the floorplan and scan checks, the scan shift
simulation on the final database, the SLVT share and global routing with no
overflow pass too.

Open, each with its reason in signoff/pending or the design review record:

- Detailed routing: the router's pass 1 as it stands. Sign-off finds 64
  shorts, 16 shapes missing from the GDS and 7,966 corner-spacing misses in
  the wiring, and 27,179 M2 enclosures of V1 in the GDS. The enclosure count
  did not fall from the first pass of route-third, so it has a cause of its
  own, still to be traced.
- Hold on sign-off's extraction: -68.5 ps at SS and -77.6 ps at FF (1,209
  endpoints at FF), between shadow-bank registers behind different clock
  gates. The ECO stage places hold cells only on a clean route, so none were
  placed.
- Slew: 7 pins at SS and 17 at FF just over 0.32 ns (0.3227 ns worst), and 3
  clock pins over the 60 ps clock slew at TT (81.5 ps worst).
- Clock targets: insertion delay at SS 484 / 442 / 528 ps against 350 / 420 /
  420 ps, skew 100 / 76 / 178 ps against 80 ps, and the clk_dsp to clk_div4
  crossing 131 ps against 80 ps (own clock report on sign-off's extraction).
  The SRAM clock feed carries 104 to 177 ps of slew at the SRAM pins on
  global-route parasitics.
- The adaptation method does not converge on planted mismatch (DR-14).

DR-17 was a fault of the specification: interface section 6 counted one
clk_reg cycle into the port and two back, where the front end takes two (a
third while the previous acknowledge still reads high) and three. The sum is
corrected, the bench run `test=collide` takes its limit from it and passes,
and coverage and mutants now run in CI (commit 3ce3f99, RTL unchanged).

## Targets against measured results

The figures come from the runs named, at the commit given; runs/README.rst
has the run table. "Sign-off" marks a figure of the whole `signoff` run of
run route-fourth. A target with no figure has not been measured.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | bench `test=workload`, 10599ad |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | bench `test=workload`, 10599ad |
| Requests that meet (interface 5) | every row as documented | every row passes; longest access 18 clk_reg cycles against 19 at clk_dsp 4 ns | bench `test=collide`, sign-off function checks, 3ce3f99 |
| Divider phase over 100 resets | identical | identical, 16,000 / 15,000 ps each time | `make reset-phase`, 65db8df |
| Divider phase over 100 resets, netlist | identical | identical, 16,000 / 15,000 ps each time | `make reset-phase-netlist` on the global-route netlist of route-sixth, 65db8df |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off function checks, 3ce3f99 |
| Coverage, lines and branches | 90% | 98.18% of lines, 95.14% of branches | sign-off function checks, 3ce3f99 |
| Outline | 1.8:1 to 2.2:1, 52% at floorplan | 251.316 x 141.480 um die, 1.80:1, 51.9% | route-fourth (synthesis of the current RTL), b69f71b |
| Setup at SS, routed | met | +19.1 ps (func), +557.2 ps (shift) | sign-off, route-fourth, b69f71b |
| Hold at SS / FF, routed | met | -68.5 / -77.6 ps, 253 / 1,209 endpoints | sign-off, route-fourth, b69f71b |
| Global-route overflow | 0 | 0 | route-fourth, 0e42fe4 |
| Detailed-route violations | 0 | 2,578 after the second pass (pass 1); 21,672 after the first | route-fourth, 0e42fe4 |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 484 / 442 / 528 ps (FF 297 / 267 / 331 ps) | own clock report on sign-off's extraction, route-fourth |
| Skew within each domain, SRAM pins included | 80 ps | clk_dsp 100, clk_div2 76, clk_div4 178 ps at SS | own clock report, route-fourth |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | 41 ps (clk_div2), 131 ps (clk_div4) at SS | own clock report, route-fourth |
| SLVT share | 35% of instances | 0.27% | `make slvt`, route-fourth |
| Static IR drop | 3% per rail | 0.76% VDD, 0.90% VSS with the bump sources | sign-off, route-fourth |

## Test command

```
make ci
```

`make ci` runs the reference model's unit tests, the sign-off function checks
(lock, design, bench, coverage, mutants), the flow through global placement,
the early sign-off run on the placed database and the floorplan and scan
check. `.ci/run` installs what it needs and calls it. On a run of the function
checks alone at three jobs (commit 3ce3f99), the bench took 392 s, coverage
398 s and mutants 774 s. The coverage holes include the front end's wait for a
returned acknowledge that is still high after reg_rst_n
(rtl/tieq_regport.sv, line 118): no bench run resets the port while an old
acknowledge outlasts the 16-cycle wait. At commit 3ce3f99, CI on a clean
clone with an empty HOME passed in 31 min 47 s, run at low priority beside a
twelve-thread detailed route (mutants 541 s, coverage 214 s, bench 182 s at
15 jobs). At commit 252405e it passed in 26 min 35 s, beside a ten-thread
detailed route (later commits change only a comment and records). Before
coverage and mutants ran, on a clean clone with an empty HOME, CI took 23 min 34 s at commit 4499ea0 on an
otherwise idle machine (20 min 33 s at e1248b9), so the 20-minute aim is
missed. Synthesis through global placement takes most of it.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off and then the project's own scripts: scan shift, clock report,
SLVT share and crossing report on the final database (clock and crossing
reports on sign-off's extraction), and the four-state and 100-reset
simulations, the latter on the RTL and on the final netlist. In run
route-fourth the stages ran as follows at eight threads: synthesis 7 minutes,
floorplan and placement 17, the tree 45, the hold stage with its leaf split 6
and global routing with its repair 25; then the router's
first two passes 57 and 76 minutes at twelve threads, and the ECO stage, final
and GDS 18 minutes at four. The whole sign-off run took 74 minutes at six jobs
beside the router. The run was made stage by stage, with the same targets that
`make signoff` calls, and the layout was cut at the router's second pass
(`make route-from-pass`). `make signoff` runs the router to its end, which no
run has reached, and has not run from a clean checkout.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang | synthesis to GDS |
| Verilator | testbench (through `signoff`) |
| Icarus Verilog | four-state, 100-reset (RTL and netlist) and scan simulations |
| Python 3 with numpy and pytest | reference model, vectors, floorplan and checks |
| KLayout | layout pictures |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench and the own SRAM models |
| model/ | bit-exact reference model, vector generator, adaptation study |
| tests/ | generated vectors (tests/cases), own simulations, fault patches |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration, Tcl hooks and the Python floorplan |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, chip integration notes, release note, design review record |
| runs/ | run table, run records, layout pictures and report excerpts |
