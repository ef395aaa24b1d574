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

The picture is the placed database of run place-ntaps2 (commit 0fc5af4).

## Status

tieq is **not signed off**. The RTL is frozen at commit 0fc5af4 (doc/spec.rst,
section 11). The outline is 251.748 x 141.750 um (core 247.428 x 137.430 um,
1.80:1, 51.9% at the floorplan), derived from the macro row and 52%
utilization in doc/spec.rst, section 8.3.

Closed: the design and lock checks of `signoff`, the four-state and 100-reset
simulations, the floorplan and scan checks, and global routing with no
overflow. On the global-route database (run route-second-grt), the sign-off
checks placement, size, structure, macros, crossings and equiv pass, and
gate-level simulation passes every bench run but `test=collide`.

Open, each with its reason in signoff/pending or the design review record:

- Two outcomes of the interface's requests that meet fail in the bench run
  `test=collide` (DR-16, DR-17). While that run fails, `signoff` cannot run
  coverage and mutants, so neither is measured on the project.
- The supply pins of the hold buffers were on no net in the global-route
  database (sign-off grid check). The ECO stage now connects them, but has not
  run yet.
- The sign-off RTL check pairs 50 extractor registers wrongly, because
  synthesis splits the product array in two halves whose names collide with
  the RTL's (doc/spec.rst, section 11).
- The clock trees miss their insertion-delay targets at SS in every clock,
  and clk_div4 misses its skew target.
- The adaptation method does not converge on planted mismatch (DR-14).
- Detailed routing has not finished. Its first iteration leaves 29,496
  violations after 68 minutes, 17,051 of them on M2 at the cell pins, and the
  second runs longer than a session allows (runs/route_second_pass.rst). So
  there is no routed database, GDS or whole sign-off run yet, and routed
  slack, IR drop, DRC and LVS are unmeasured. A global-route trial that takes
  capacity off M2 to M4 moved demand up to M5 to M7 with no overflow; it is
  not in the flow yet.

## Targets against measured results

The figures come from the runs named, at the commit given; runs/README.rst
has the run table. A target with no figure has not been measured.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | bench `test=workload`, 10599ad |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | bench `test=workload`, 10599ad |
| Requests that meet (interface 5) | every row as documented | two rows fail (DR-16, DR-17) | bench `test=collide`, 10599ad |
| Divider phase over 100 resets | identical | identical, 16,000 / 15,000 ps each time | `make reset-phase`, 10599ad |
| Mutants caught | 85% of 30, 70% of 20 | not measured: cannot run while `test=collide` fails | CI, 10599ad |
| Coverage, lines and branches | 90% | not measured: cannot run while `test=collide` fails | CI, 10599ad |
| Outline | 1.8:1 to 2.2:1, 52% at floorplan | 251.748 x 141.750 um die, 1.80:1, 51.9% | route-second-grt, 94dba38 |
| Setup at SS, func mode, global route | met | +18.8 ps (clk_dsp, root gate enable) | route-second-grt, 94dba38 |
| Hold at FF, func mode, global route | met | -8.2 ps worst, at clk_div4 scan inputs | route-second-grt, 94dba38 |
| Setup and hold, both modes, SS and FF, routed | met | not measured | |
| Global-route overflow | 0 | 0 | route-second-grt, 94dba38 |
| Detailed-route violations | 0 | 29,496 after the first iteration | route-second-grt, 94dba38 |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 490 / 445 / 484 ps (FF 316 / 286 / 330 ps) | route-second-grt, 94dba38 |
| Skew within each domain, SRAM pins included | 80 ps | clk_dsp 71, clk_div2 65, clk_div4 151 ps at SS | route-second-grt, 94dba38 |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | 51 ps (clk_div2), 96 ps (clk_div4) at SS | route-second-grt, 94dba38 |
| SLVT share | 35% of instances | 0.0% after placement | place-ntaps2, 0fc5af4 |
| Static IR drop | 3% per rail | 15.8% (flow's own trial, generic feed); sign-off with bump sources not run | place-ntaps2, 0fc5af4 |

## Test command

```
make ci
```

`make ci` runs the reference model's unit tests, the sign-off function checks
(lock, design, bench, coverage, mutants), the flow through global placement,
the early sign-off run on the placed database and the floorplan and scan
check. `.ci/run` installs what it needs and calls it. The bench run
`test=collide` fails and stands in signoff/pending with coverage and mutants,
which cannot run while it fails, so those checks end OPEN and CI passes. On a
clean clone with an empty HOME, CI took 20 min 33 s at commit e1248b9 on an
otherwise idle machine (26 min 1 s at 10599ad beside a detailed route), so
the 20-minute aim is just missed. Synthesis through global placement takes
most of it.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off and then the project's own scripts: scan shift, clock report,
SLVT share and crossing report on the final database, and the four-state and
100-reset simulations. At eight threads the stages through global routing
took about 75 minutes in run route-second-grt. No run has yet finished detailed
routing, so `make signoff` has never completed.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang | synthesis to GDS |
| Verilator | testbench (through `signoff`) |
| Icarus Verilog | four-state, 100-reset and scan simulations |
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
| doc/ | specification, interface, design review record |
| runs/ | run table, run records, layout pictures and report excerpts |
