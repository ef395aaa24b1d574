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

The picture is the GDS of run route-third (RTL of commit 0fc5af4, flow of
commit 0c1abe7), drawn with signal layers M2 to M7 only.

## Status

tieq is **not signed off**. The RTL was frozen at commit 0fc5af4 (doc/spec.rst,
section 11). The outline is 251.748 x 141.750 um (core 247.428 x 137.430 um,
1.80:1, 51.9% at the floorplan), derived from the macro row and 52%
utilization in doc/spec.rst, section 8.3.

Run route-third took the frozen RTL through one routed pass to a GDS and a
whole `signoff` run in both modes (build/signoff/tieq, figures recorded in
runs/signoff.csv). Its detailed route stopped after the router's first pass,
so the layout is dirty by design of that pass. Every miss of that run stands
in signoff/pending. Record: runs/route_third_pass.rst.

Closed in that run: lock, design, placement, size, structure, macros, grid,
equiv, crossings, parasitics, corners, power, static IR drop with the bump
sources, sdc, constrained, exceptions and goals. The four-state and 100-reset
simulations, the floorplan and scan checks, the scan shift simulation on the
final database, the SLVT share and global routing with no overflow pass too.

Open, each with its reason in signoff/pending or the design review record:

- Detailed routing: 20,585 violations after the router's first pass. Sign-off
  finds them as routing, drc and lvs misses (770 shorts, 18 shapes missing
  from the GDS, 26,335 M2 enclosures of V1).
- Timing on sign-off's extraction: setup -170 ps at SS (the reset flop
  u_clocks.rst_div into the shadow bank's clock-gate enables, 64 endpoints)
  and hold -73 ps at SS and -67 ps at FF (shadow-bank registers behind their
  clock gates). Slew misses (591 pins at SS) and 239 clock pins over the
  60 ps clock slew, in the same place. The flow repairs no slew after the
  placement stage, and the small trees behind the shadow bank's clock gates
  are too weak for their extracted wires.
- Clock targets: insertion delay at SS 483 / 397 / 509 ps against 350 / 420 /
  420 ps, clk_dsp skew 85 ps and clk_div4 skew 189 ps against 80 ps, and the
  clk_dsp to clk_div4 crossing 99 ps against 80 ps (own clock report on
  sign-off's extraction).
- The adaptation method does not converge on planted mismatch (DR-14).

After run route-third, the RTL changed for two reasons given in
doc/spec.rst, section 11: the extractor's product arrays are packed, so that
the sign-off rtl check pairs every register (its run on the new synthesis
passes), and a RESTORE during the LMS steps now merges with the pass's load
(DR-16). The layout has not been rebuilt from that RTL, so the layout and
sign-off figures above belong to commit 0fc5af4's RTL.

DR-17 was a fault of the specification: interface section 6 counted one
clk_reg cycle into the port and two back, where the front end takes two (a
third while the previous acknowledge still reads high) and three. The sum is
corrected, the bench run `test=collide` takes its limit from it and passes,
and coverage and mutants now run in CI (commit 3ce3f99, RTL unchanged).

## Targets against measured results

The figures come from the runs named, at the commit given; runs/README.rst
has the run table. "Sign-off" marks a figure of the whole `signoff` run of
run route-third. A target with no figure has not been measured.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8,000 samples per 1,000 clk_dsp cycles | 8,000 | bench `test=workload`, 10599ad |
| Latency, oldest / newest sample | exactly 16,000 / 15,000 ps | 16,000 / 15,000 | bench `test=workload`, 10599ad |
| Requests that meet (interface 5) | every row as documented | every row passes; longest access 18 clk_reg cycles against 19 at clk_dsp 4 ns | bench `test=collide`, sign-off function checks, 3ce3f99 |
| Divider phase over 100 resets | identical | identical, 16,000 / 15,000 ps each time | `make reset-phase`, 10599ad |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off function checks, 3ce3f99 |
| Coverage, lines and branches | 90% | 98.18% of lines, 95.14% of branches | sign-off function checks, 3ce3f99 |
| Outline | 1.8:1 to 2.2:1, 52% at floorplan | 251.748 x 141.750 um die, 1.80:1, 51.9% | route-second-grt, 94dba38 |
| Setup at SS, routed | met | -170.0 ps, 64 endpoints (func); shift met | sign-off, route-third |
| Hold at SS / FF, routed | met | -73.0 / -66.5 ps, 158 / 447 endpoints | sign-off, route-third |
| Global-route overflow | 0 | 0 | route-third, 16b4c88 |
| Detailed-route violations | 0 | 20,585 after the first pass | route-third, 8b008fe |
| Insertion delay clk_dsp / div2 / div4 at SS | 350 / 420 / 420 ps | 483 / 397 / 509 ps (FF 287 / 234 / 322 ps) | own clock report on sign-off's extraction, route-third |
| Skew within each domain, SRAM pins included | 80 ps | clk_dsp 85, clk_div2 47, clk_div4 189 ps at SS | own clock report, route-third |
| Skew clk_dsp to divided clocks at crossing flops | 80 ps | 58 ps (clk_div2), 99 ps (clk_div4) at SS | own clock report, route-third |
| SLVT share | 35% of instances | 0.26% | `make slvt`, route-third |
| Static IR drop | 3% per rail | 0.77% VDD, 0.91% VSS with the bump sources | sign-off, route-third |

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
15 jobs). Before coverage and mutants ran, on a clean clone with an empty HOME, CI took 23 min 34 s at commit 4499ea0 on an
otherwise idle machine (20 min 33 s at e1248b9), so the 20-minute aim is
missed. Synthesis through global placement takes most of it.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off and then the project's own scripts: scan shift, clock report,
SLVT share and crossing report on the final database (clock and crossing
reports on sign-off's extraction), and the four-state and 100-reset
simulations. In run route-third the stages ran as follows: synthesis to the
hold stage about 70 minutes (run route-second-grt), hold 5 and global route 14
at eight threads, the router's first pass 60 at ten, the ECO stage 3, final
and GDS 8, and the whole sign-off run 64 at eight jobs. That run was made
stage by stage, with the same targets that `make signoff` calls; `make
signoff` itself has not run from a clean checkout.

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
