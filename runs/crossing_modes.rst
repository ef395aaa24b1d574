.. ==========================================================================
.. crossing_modes.rst  Crossing report in both modes
.. ==========================================================================

=============================
Crossing report in both modes
=============================

1. Change
=========

scripts/crossing_report.tcl (``make crossing-report``) now times both modes
of the constraints, func and shift, at SS and FF, one openroad session for
each mode and corner. For each mode it gives every ordered pair of the
related clocks that exist in it, with endpoints and the worst setup and hold
slack, and every exception of that mode with the reason written above it in
the SDC. A multicycle path must name its proof or testbench assertion in its
reason, as ``assertion NAME in FILE`` or ``proof NAME in FILE``, and the
report checks that the file exists and holds the name. The SDC sets no
multicycle path in either mode, and the report says so.

The report fails on any of the following:

- an exception without a written reason, in either mode;
- a multicycle path without a proof or assertion named, or naming a file or
  name that does not exist;
- a session that gives no figures or stops before its last line, or a pair
  without figures at a corner;
- exceptions of one mode that differ between the corners;
- an exception command of the SDC taken in neither mode;
- a register on a related clock of mode func that launches no path.

2. Run on the hold-stage database
=================================

The report ran on a copy of the hold-stage database of run route-sixth, with
placement parasitics, at two threads. The four sessions took 4 min 0 s. The
figures of mode func are given in the following table, in ps.

=========  =========  =========  ========  =======  ========  =======
Launch     Capture    Endpoints  Setup SS  Hold SS  Setup FF  Hold FF
=========  =========  =========  ========  =======  ========  =======
clk_dsp    clk_dsp    7,159      36.6      24.8     369.4     8.0
clk_dsp    clk_div2   234        215.2     47.5     491.4     8.0
clk_dsp    clk_div4   2,598      83.0      87.6     356.4     23.4
clk_div2   clk_dsp    1          706.1     124.8    819.8     59.3
clk_div2   clk_div2   2,441      697.7     21.7     853.9     8.0
clk_div2   clk_div4   666        894.3     77.3     1,333.0   9.0
clk_div4   clk_dsp    1,158      631.2     50.2     754.2     8.0
clk_div4   clk_div2   208        913.9     337.8    1,367.3   182.2
clk_div4   clk_div4   9,294      2,072.5   22.5     2,869.1   8.0
=========  =========  =========  ========  =======  ========  =======

All 8,944 registers on the related clocks launch paths in mode func. The
report lists 11 exceptions of mode func and 10 of mode shift, each with its
reason, and ends with CROSSING REPORT COMPLETE.

3. Registers left unclocked in shift
====================================

In mode shift the one related clock is clk_dsp, and the report gives one row:

::

   clk_dsp   clk_dsp   4866/4865      658.3       24.8      766.9        8.0  14, 15
   Registers on these clocks at SS: 8944, of which 6513 launch no path.

Of the 8,944 registers, 6,513 launch no path at either corner. Each of them
sits behind a clock gate whose test enable the mode holds at 1 (test_mode on
the two divider gates, scan_en on the functional gates). OpenSTA then
disables the gate's rising arc from CLK to GCLK ("Disabled by constant"), and
only the falling edge of clk_dsp reaches the registers behind it:

::

   u_clocks.u_div2_gate.u_cell CLK GCLK constant SE=1
   (clk_dsp v) r ---:--- f 2587.69:2601.84

A walk up the clock net of every register in a shift session found the
nearest gate to be a divider gate for 988 of the 6,513 and a functional gate
for the other 5,525. The 2,431 registers that launch paths reach the clk_dsp
port through buffers alone.

This is the OpenSTA behaviour of finding DR-08 of the design review record. In
shift the paths of those registers are therefore not timed in the report's
sessions, and the report states that below its shift row. Mode shift has no crossing among the related clocks, so the report does
not fail on it.

Sign-off's own timing of mode shift was read from its output of run
route-sixth, build/signoff/tieq/timing/shift/SS/sta.tsv in that run's build
folder, with the following commands. Nothing was rerun. The func rows come
from the same run's timing/func/SS/sta.tsv, whose sink rows give each
register's clock in mode func.

::

   cd build/signoff/tieq/timing/shift/SS
   mkdir -p /tmp/shift_count

   # rows, distinct endpoints and distinct startpoints of each check
   for check in setup hold; do
     echo $check \
       $(awk -F'\t' -v c=$check '$1 == "slack" && $3 == c' sta.tsv | wc -l) \
       $(awk -F'\t' -v c=$check '$1 == "slack" && $3 == c {print $6}' sta.tsv | sort -u | wc -l) \
       $(awk -F'\t' -v c=$check '$1 == "slack" && $3 == c {print $7}' sta.tsv | sort -u | wc -l)
   done

   # setup startpoints: register outputs, SRAM read pins, ports
   awk -F'\t' '$1 == "slack" && $3 == "setup" {print $7}' sta.tsv | sort -u \
     | awk '/\/QN$/ {q++} /\/rd_out/ {m++} !/\// {p++} END {print q, m, p}'

   # clock sinks by clock, and their latency range in ns
   awk -F'\t' '$1 == "sink" {print $2}' sta.tsv | sort | uniq -c
   awk -F'\t' '$1 == "sink" {print $4}' sta.tsv | sort -g | sed -n '1p;$p'

   # registers that start a path in any slack row, by their clock in mode func
   awk -F'\t' '$1 == "slack" {print $7}' sta.tsv | sed -n 's#/QN$##p' | sort -u > /tmp/shift_count/launch.txt
   for clock in clk_dsp clk_div2 clk_div4 clk_reg; do
     awk -F'\t' -v c=$clock '$1 == "sink" && $2 == c {print $3}' ../../func/SS/sta.tsv \
       | sed 's#/CLK$##' | sort -u > /tmp/shift_count/$clock.txt
     echo $clock $(wc -l < /tmp/shift_count/$clock.txt) \
       $(comm -12 /tmp/shift_count/$clock.txt /tmp/shift_count/launch.txt | wc -l)
   done
   grep -c '^u_adapt.u_shadow/' /tmp/shift_count/launch.txt

The paths that sign-off times in mode shift at SS are counted in the
following table.

========================  ========  ========
Count                     Setup     Hold
========================  ========  ========
Slack rows                19,318    19,232
Distinct endpoints        19,286    19,232
Distinct startpoints      9,976     9,975
========================  ========  ========

The 9,976 setup startpoints are 9,068 register outputs, 768 read-data pins of
the 22 SRAM macros and 140 ports. The session has 9,074 clock sinks, 8,922 on
clk_dsp and 152 on clk_reg, which is every register of the block (sign-off's
size check counts 9,074), with latencies from 95.9 to 382.7 ps. The
registers that start at least one timed path in mode shift are given in the
following table by their clock in mode func.

========================  ==========  ==================
Clock in mode func        Registers   Start a shift path
========================  ==========  ==================
clk_dsp                   3,583       3,583
clk_div2                  1,231       1,231
clk_div4                  4,108       4,108
clk_reg                   152         152
========================  ==========  ==================

Every register of clk_div2 and clk_div4 sits behind a divider gate, and the
2,192 registers of the shadow bank (all on clk_div4) also sit behind the
bank's own gates. All of them start paths in sign-off's session. Of the
9,074 registers, 9,068 start a setup path, and the other six start only the
output rows towards scan_out. The sink and launch counts of the same
commands in timing/shift/FF give 9,074 sinks and 9,074 registers that start
a path.

The following lines of the SS file show block_done, the first of the
examples that the report's shift session gives of registers that launch no
path, and one hold miss inside the shadow bank (tabs shown as two spaces).

::

   sink  clk_dsp  u_adapt.u_extractor.block_done$_SDFF_PP0_/CLK  0.268120
   slack  max  setup  0  4.207596  u_adapt.u_extractor.block_done$_SDFF_PP0_/D  u_clocks.rst_div$_SDFFE_PP1P_/QN
   slack  min  hold  0  0.042178  u_adapt.u_extractor.product_valid$_SDFF_PP0_/SI  u_adapt.u_extractor.block_done$_SDFF_PP0_/QN
   slack  min  hold  0  -0.039462  u_adapt.u_shadow/g_path[0].skew_fraction[0]$_DFF_P_/SI  u_adapt.u_shadow/g_path[12].skew_fraction[0]$_DFF_P_/QN

block_done is a clk_div2 register, so it sits behind the clk_div2 gate. Its
setup slack is 4,207.6 ps from u_clocks.rst_div, a clk_dsp register with no
gate in its clock path. A capture at the falling edge, 2.5 ns after the
launch, would leave less than 2,883 ps even with the largest latency in the
file, so sign-off captures block_done at a rising edge of clk_dsp and not at
the falling edge that the report's sessions give it. The shadow-bank line is
one of the 88 hold misses of mode shift at SS on the sign-off pending list.

The gap that remains is the report's own. Sign-off's session holds the same
case analysis (set_case_analysis 1 on scan_en and test_mode in its
effective.sdc), yet clocks every register through the gates. How it keeps the
gate's rising arc belongs to the command and was not examined. The report's
sessions, which source the same SDC in OpenSTA, lose that arc, so its shift
row covers 2,431 of the 8,944 registers and gives no slack at SS or FF for
the other 6,513. Their timing in shift rests on sign-off's slack check alone
(items setup/shift/CORNER and hold/shift/CORNER). No crossing path is lost,
because clk_dsp is the only related clock of mode shift.

4. Deliberate faults
====================

Each fault of the following table was planted in a copy of the project and
run on the same database. Both are listed in signoff/faults.toml.

======================  =============================================  ====================================================
Fault                   Plant                                          Report
======================  =============================================  ====================================================
shift_reason_removed    the comment above the shift case analysis      exceptions [12] and [13] have no written reason,
                        removed                                        CROSSING REPORT FAIL (195 s)
multicycle_unproven     a multicycle path from clk_div4 to clk_dsp     multicycle paths [12] and [13]: no proof or
                        with a reason and no proof named               assertion named, CROSSING REPORT FAIL (247 s)
======================  =============================================  ====================================================

The same multicycle path with an assertion named in its reason passed the
check of the name.

5. Not checked
==============

The committed runs/crossing_report.txt is the report of run route-fourth from
the script before this change, on sign-off's extraction, and has not been
regenerated, because no routed database of the current flow exists. The
check on unclocked registers was not seen to fail in mode func, where no
register is unclocked. The fault of a session that stops early was not
planted. Sign-off's output of mode shift was read for run route-sixth only,
at SS and for the sinks and launching registers at FF; TT was not read.
