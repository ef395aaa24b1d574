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
shift the paths of those registers are therefore not timed by an OpenSTA
session with these constraints, and the report states that below its shift
row. Mode shift has no crossing among the related clocks, so the report does
not fail on it. Sign-off's own timing of mode shift was not examined.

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
planted.
