.. ==========================================================================
.. README.rst  Run table of tieq
.. ==========================================================================

==============
tieq run table
==============

Each row is one run that decided something. Slack is the worst setup slack
over all clock pairs at the slow corner with 5% OCV and uncertainty, hold the
worst hold slack at the fast corner, both in ps. The figures come from the
flow's own reports named in each record, not from sign-off, unless the row says
so.

==========================  =======  ===============  ========  ==========  ========  ========  =========  =============
Run                         Commit   Stage reached    WNS       TNS (ns)    Hold      Overflow  DRC        Cell area um2
==========================  =======  ===============  ========  ==========  ========  ========  =========  =============
synth-ntaps3                5018d12  synthesis        n/a       n/a         n/a       n/a       n/a        19,700
place-ntaps3                5018d12  global place     -92.6     -140.1      n/a       n/a       n/a        n/a
place-ntaps2-first          0fc5af4  detailed place   -169.7    -25.5       -7.5      n/a       n/a        n/a
place-ntaps2                0fc5af4  detailed place   +124.0    0           -7.0      0         n/a        17,989
cts-designed (unfinished)   0fc5af4  clock tree       met       0           -138.5    n/a       n/a        n/a
grt-first                   0fc5af4  global route     +18.8     0           -160.3    0         n/a        10,052
route-second-grt            94dba38  global route     +18.8     0           -8.2      0         29,496     n/a
layer-trial                 e7cbedd  global route     n/a       n/a         n/a       0         n/a        n/a
route-third                 0c1abe7  GDS, sign-off    -170.0    -3.617      -66.5     0         20,585     10,827
route-fourth                b69f71b  GDS, sign-off    +19.1     0           -77.6     0         2,578      11,060
route-fifth                 87448f4  detailed route   +50.4     0           -88.6     0         20,512     n/a
route-sixth                 d6470cd  GDS, sign-off    +84.3     0           -69.5     0         1,326      10,374
floorplan-sync-clear        7bffd44  floorplan        n/a       n/a         n/a       n/a       n/a        n/a
floorplan-phase-load        8d26039  floorplan        n/a       n/a         n/a       n/a       n/a        n/a
floorplan-skip-first-edge   1908ab4  floorplan        n/a       n/a         n/a       n/a       n/a        n/a
floorplan-access-pairs      8622d49  floorplan        n/a       n/a         n/a       n/a       n/a        n/a
port-drivers-grt            0cb931f  global route     +13.8     0           -102.7    0         n/a        n/a
grid-5p4                    e3a8285  router pass 0    +44.3     0           -198.2    0         18,213     n/a
route-seventh-grouped       9d8342f  global route     n/a       n/a         n/a       over      n/a        n/a
route-seventh               7238afd  router pass 2    +9.3      0           -133.5    4 gcells  1,196      n/a
trialA                      8422f54  global route     +30.4     0           -169.7    0         n/a        n/a
trialB                      8422f54  global route     +39.4     0           -72.2     0         n/a        n/a
trialC                      6a5d1e4  global route     +39.4     0           -72.2     0         n/a        n/a
route-eighth                98c5119  GDS, sign-off    +37.7     0           -3.2      0         1          10,282
route-ninth                 41ef853  ECO (stopped)    +24.0     0           -24.4     0         1          n/a
route-tenth                 16edd53  GDS, sign-off    +12.0     0           -37.3     0         1          10,304
route-tenth-eco2            34628d5  GDS, sign-off    +12.9     0           -0.7      0         5          10,304
grt-clock-trials            a857187  global route     n/a       n/a         n/a       0         n/a        n/a
grt-window-trials           e2c3454* global route     +19.8     0           -57.5     0         n/a        n/a
route-eleventh              529b477  GDS, sign-off    -12.2     -0.012      -0.17     0         0          10,408
grt-trim-trials             cec4940* global route     n/a       n/a         n/a       0         n/a        n/a
eco-close-test              cec4940  ECO closing pass +0.40     0           +3.52     0         0          n/a
route-twelfth               ab424bc  GDS, sign-off    +25.2     0           -0.93     0         0          10,388
eco-close-test-2            4edd723  ECO closing pass n/a       n/a         n/a       0         0          n/a
route-thirteenth            4edd723  GDS, sign-off    +24.5     0           +4.7      0         0          10,406
route-fourteenth            c1eb7ef  GDS, sign-off    +32.9     0           -0.08     0         0          10,459
route-fourteenth-close3     42a41ae  sign-off (part)  n/a       n/a         -1.53     0         0          n/a
route-fourteenth-close4     582714b  GDS, sign-off    +32.8     0           +5.1      0         0          10,462
==========================  =======  ===============  ========  ==========  ========  ========  =========  =============

Records: placement.rst, clock_tree_trial.rst, route_first_pass.rst,
route_second_pass.rst, route_third_pass.rst, route_fourth_pass.rst,
clock_tree_fifth.rst, route_fifth.rst, adaptation_dr14.rst,
reset_phase_netlist.rst, crossing_modes.rst, route_sixth.rst,
port_drivers.rst, route_markers.rst, tree_seventh.rst, route_seventh.rst,
reset_fix_third.rst, hold_classes.rst, clock_calibration.rst,
route_eighth.rst, route_ninth.rst, route_tenth.rst, route_eleventh.rst,
route_twelfth.rst, route_thirteenth.rst.

Run route-tenth is ``make signoff`` in a clean clone of commit 16edd53, its
ECO stage restarted at commit 98378f3 on the same routed database; its
figures are sign-off's (setup at SS, hold at FF, routing-rule misses, cell
area). Run route-tenth-eco2 is commit 34628d5's ECO stage and sign-off on
route-tenth's routed database (route_tenth.rst, section 7). The
grt-clock-trials row is the global-route trials of its section 5
(a local branch, not landed, from route-tenth's hold database).

Run route-ninth is ``make signoff`` in a clean clone of commit 41ef853, on
an idle machine; its ECO stage stopped twice on one net left without wire
(the second time at commit 046dcc9). Its slack and hold are the ECO stage's
own on the routed database's extraction before any hold cell (setup at SS,
hold at FF), and its DRC column is the router's count at its end
(route_ninth.rst).

Run route-eighth is ``make signoff`` in a clean clone of commit 98c5119,
whose ECO stage ran at commit 1c5403a after its first start stopped on an
option this OpenROAD refuses; it is the first run whose detailed router
reached its end (33.8 minutes, one violation left). Its figures are
sign-off's (setup at SS, hold at FF, cell area without macros); its DRC
column is the router's count at its end, where sign-off's GDS rule check
reads 0 and its routing check 158 (route_eighth.rst).

Run route-seventh's DRC column is the router's count after pass 2 of its
second detailed route, on the same global-route database, in the session
after its first start; the route was stopped in pass 3 when the session
ended (route_seventh.rst, section 6). Runs trialA and trialB took
route-seventh's detailed placement through global routing at two threads:
trialA with the tree stage repairing setup only (hold_classes.rst), trialB
with trialA's hold-stage database and the tree builder's non-default rule
taken off, trialC with the tree built without that rule from the tree stage
on (clock_calibration.rst). Their hold column is the flow's session
with both corners loaded.

Run grid-5p4 is route-sixth's flow with only the M5 pitch of commit e3a8285,
built in a clone of 6e753fa through global routing at eight threads, then
the router's pass 0 alone (route_markers.rst). Run route-seventh-grouped is
the start of route-seventh whose scan order took each gate's flops over the
whole band; its global route did not remove its overflow and it was stopped.
The hold figures of these rows are the flow's, with both corners in one
session.

Run port-drivers-grt took route-sixth's global placement through global
routing at four threads with the port cells held at their pins. Its figures
are the flow's own after the repair at global routing, with both corners in
one session, and its clock report misses the clk_dsp insertion delay
(port_drivers.rst, section 4).

Runs floorplan-sync-clear and floorplan-phase-load took the RTL with the
cleared request synchronizer, and then with the phase counter loaded in
reset, to the floorplan stage only, for the netlist simulations of
reset_phase_netlist.rst. Run floorplan-skip-first-edge did the same for the
register port that skips its first clk_div4 edge after the reset, and run
floorplan-access-pairs for the port with two request and acknowledge pairs
(reset_fix_third.rst).

Run route-fifth was stopped with its machine in the router's second pass; its
figures are those after global routing (hold from one session with both
corners, which reads the fast corner with the slow corner's latency up to the
divided clocks' root gate), and its DRC column is the router's count after
its first pass. The figures of route-sixth are sign-off's (setup at SS, hold
at FF, cell area without macros); its DRC column is the router's count after
its third pass (pass 2), at which the layout was cut, where sign-off reads
1,032 routing violations, 49 DRC markers and 47 shorts. The
figures of route-fourth are sign-off's as well; its DRC column is the
router's count after its second pass (pass 1), at which the layout was cut. The figures of route-third are
sign-off's, on its extraction, from the whole run on its GDS; its DRC column
is the router's count after its first pass, and its cell area sign-off's. Detailed routing of grt-first was stopped at 80% of its
first iteration with 16,430 violations. The DRC column of route-second-grt is
the router's count after its first iteration (29,496). Its second iteration did
not finish in the session, so no run has a routed database yet. Run
layer-trial is a global-route trial of per-layer capacities on the hold-stage
database of route-second-grt (route_second_pass.rst, section 3.1).

Run grt-window-trials is trials A and B of route_eleventh.rst, sections 1
and 2: trial-only edits in a clone of commit e2c3454 (the star), on
route-tenth's placement; its slacks are the global-route stage's own at
its end. Run route-eleventh is ``make signoff`` in a clean clone of commit
529b477; its figures are sign-off's.

Run grt-trim-trials is trials C to F of route_twelfth.rst, section 2, in
build folders of their own on route-eleventh's databases (trial-only edits of
the flow between commits 529b477 and ab2c423, the star); none reached the end of its global-route
stage, so it has no slack. Run eco-close-test is commit cec4940's ECO
closing pass alone (``make eco-close``, setup goal 10 ps) on
route-eleventh's ECO database; its slacks are an own extraction of its
result read in OpenSTA (setup at SS, hold at FF), not sign-off's, and its
DRC column the detailed router's count at its end.
Run route-twelfth is ``make signoff`` in a clean clone of commit ab424bc;
its figures are sign-off's (route_twelfth.rst).
Run eco-close-test-2 is the two rounds of the closing pass of commits
b46d27a and 4edd723 on route-twelfth's ECO database in a build folder of
their own (route_thirteenth.rst, section 3); it was read with an own
extraction for its clock figures only, so its slack columns are empty, and
its DRC column is the detailed router's count at the end of each round.
Run route-thirteenth is ``make signoff`` in a clean clone of commit b46d27a
with commit 4edd723's flow/eco_clock.tcl pulled in before the closing pass
read it, so every stage ran as commit 4edd723 gives it; its figures are
sign-off's (route_thirteenth.rst, section 4).
Run route-fourteenth is ``make signoff`` in a clean clone of commit c1eb7ef,
the first on the register port's kept acknowledge; its figures are
sign-off's (route_fourteenth.rst, section 2).
Run route-fourteenth-close3 is round 3 of the closing pass (``make
eco-close-last``, commit 42a41ae) on route-fourteenth's build, with a
``make signoff`` stopped after its slack check; its hold figure is
sign-off's (route_fourteenth.rst, section 3). Run route-fourteenth-close4
is rounds 4 and 5 (``make eco-close-round``, commit 582714b) on that build
and a whole ``make signoff`` on it; its figures are sign-off's, and it
reads SIGNOFF PASS (route_fourteenth.rst, section 4).
