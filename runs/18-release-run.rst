Run 18: the release run R8, from an empty build folder
======================================================

R8 is the one ``make signoff`` from an empty build folder on the
release commit that closure and release 1.0 ask for. Before it, one
commit folded the ECO's repeated slew-report parsing into one procedure;
a trial showed the fold changes no choice of the ECO (T1, below). A
finding about the don't-use list came out of reading placement's repair
step while R8 ran (T2, below); its fix is not in R8.

T1: the ECO's slew passes through one procedure
-----------------------------------------------

Commit f355d02 gives both slew passes of flow/eco.tcl one procedure,
slew_pins, that reads the violator report and returns the pins over the
limit in the report's order; the driver pass and the load pass take their
nets from it as before. T1 ran ``make eco`` of f355d02 in a copy of R7d's
build folder (stages through route kept by their keys), from 22:57 to
23:19, beside R8's first stages. Its list of changes,
5_4_eco_changes.txt, is byte for byte the one of R7d (397 swaps; ``cmp``
reports no difference), and its log gives the same figures: setup
+5.9 ps, hold +0.6 ps with scan_en free, 0 slew and 0 capacitance misses.

T2: cells off the don't-use list after placement's repair
---------------------------------------------------------

R7d's final layout holds nine logic cells that the don't-use list bars:
hold18943 (HB4xp67_ASAP7_75t_R) and eight NAND2x1p5 and NOR2x1p5 cells.
Counting them in each of R7d's databases places their origin: none in
3_4_place_resized or 3_5_place_dp, nine in 3_6_place_repair_timing and
the same nine in every later one. The flow's post-placement repair
script (repair_timing_post_place.tcl under the installed flow's scripts)
loads the design and calls repair_timing without set_dont_use, unlike
the resizing, clock-tree and global-route scripts, which each set the
list themselves; the list does not persist in the database. So that one
session may pick any cell of the libraries.

T2 ran that step alone (NUM_CORES 2) on a copy of R7d's 3_5_place_dp.odb
with a hook before the repair (PRE_REPAIR_TIMING_POST_PLACE_TCL) that
calls ``set_dont_use $::env(DONT_USE_CELLS)``. The repair then resized
82 cells and inserted 5 buffers and 1 hold buffer (R7d: 90 resized, 0
buffers, 1 hold buffer), reported a worst setup figure of 0.119 against
R7d's 0.135 in its own summary, and left 0 barred cells of 107,822.

The fix changes the placement stage's key, and so every stage after it;
it was found after R8 had started, and R8's hold margin (0.6 ps at FF in
R7d) is too thin to take a new placement on trust into the release run.
It is therefore not in release 1.0: the hook is the first change for the
next run from an empty folder, and the README lists the nine cells as an
open item.

R8
--

R8 is ``make signoff`` in the checkout of commit f355d02 with an empty
build folder, started at 22:56:44 with the Makefile's thread counts.
Nothing else ran beside it except T1 (``make eco`` at 10 threads, 22:57
to 23:19), T2 (2 threads, 23:13 to 23:15) and the single-thread counts of
barred cells in R7d's databases, all during its first 23 minutes. It ended at 02:22:37 with exit status 0 after 205 minutes 53
seconds of wall-clock time (user time 1,516 minutes).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Stage (stamp time)
     - R8 minutes
     - R7 minutes
     - Note
   * - Synthesis (22:59:24), the RTL checks beside the flow
     - 2.7
     - 1.8
     - T1 beside it
   * - Floorplan (23:02:14)
     - 2.8
     - 2.2
     -
   * - Global placement and scan stitching (23:06:45)
     - 4.5
     - 3.6
     -
   * - Placement repair (23:12:09)
     - 5.4
     - 4.2
     - T2 beside it
   * - Clock tree, balance and repair (23:31:33)
     - 19.4
     - 13.3
     - T1 beside it until 23:19
   * - Route (01:18:18): global route with its repairs and balance 31.3
       (1,876 s), pin access and detailed route 75.0 (4,497 s), filler
     - 106.7
     - 78.0
     - alone
   * - ECO on the routed layout (01:39:05)
     - 20.8
     - 6.7 (R7's smaller ECO; R7b's took 17)
     - alone
   * - Final layout, extraction and GDS (01:47:38)
     - 8.6
     - 5.9
     - alone
   * - The command's whole run (1,717 s by its own count), beside the
       views, the model check and the layout checks, which ended last
     - 35.0
     - 23
     -
   * - ``make signoff`` in all
     - 205.9
     - 138.7
     -

Every stage did the same work as in R7 and R7d at the same thread
counts: the databases of synthesis to the clock tree, the routed
database (5_2_route) and the filled one (5_3_fillcell) carry the same
SHA-1 in the flow's log as R7's, every line of the global and detailed
route logs but the time and memory lines is the same, and the ECO's list
of changes is byte for byte R7d's. Every log of the flow, the ECO, the
views and the model check reads the same as R7d's once its time, memory
and path lines are left out (``diff`` over the 29 logs that both folders
hold: no other line differs), so the stage figures that the README quotes
from R7's logs (the tree, global route, the routed layout before the ECO)
are R8's as well. Only the global-route database's
SHA-1 differs (8e0add71dc38 against eee723b45d7b), with its log the same
and the routed database after it the same, so the difference lies in
data that routing does not read; what it is was not looked into. The
stages took 37 to 46% longer than R7's alone on the same machine
(global route 1,876 against 1,384 s, detailed route 4,497 against
3,270 s) with nothing else running; the cause is outside the project and
was not found. 205.9 minutes is within the five hours that C9 asks; the
route stage alone took 106.7 minutes, over the 90 that C9 names as the
bound for one stage, at this session's speed (78.0 in R7).

The command on R8's final layout (excerpts, r8-signoff.txt)
-----------------------------------------------------------

SIGNOFF OPEN wcg (not signed off): 27 passed, none failed; open:
mutants, at 23 of 30 on its 'tool:' row, retried unchanged; not
applicable: frozen, antenna, rebuilt, levels, faults, record. Worst
setup +5.95 ps and worst hold +0.635 ps over both modes and three
corners (slack, 42 of 42 items); electrical 13 of 13; clocks 16 of 16;
rtl 7 of 7, with 9 of 43,220 compare points resting on 20,000 random
cycles; routing 6 of 6; drc 3 of 3; lvs 7 of 7; ir 2 of 2. The
``--record`` figures are those of R7d to the digit, so runs/signoff.csv
did not change.

The project's checks on the same layout, all passed (build/logs of R8;
power in excerpts, r8-power.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - R8 (same as R7d)
   * - Clock check, func, clk (scripts/check_clock.tcl)
     - core skew 61.8 ps at SS (insertion 514.1 to 575.9 ps), 49.0 ps at
       TT, 46.5 ps at FF; shift mode 38.4, 30.6 and 26.6 ps; pclk 5.1,
       4.8 and 5.2 ps
   * - Clock-pin slew at TT
     - at most 51.7 ps (u_corr_eval.profile_q[1]/CLK), 0 of 14,438 pins
       over 60 ps, both modes
   * - Layout check
     - 110,307 cells, 15,888 at SLVT (14.4%); utilization 49.2% over the
       L (19,589 of 39,814 um2)
   * - Routing check
     - 109,853 signal nets, 0 without a wire; its negative test on the
       unrouted database fails as it must
   * - Floorplan check with its two negative tests
     - clean; the turned pmem1 and the moved lane 0 cell both fail
   * - Views and the model check
     - GDS, LEF, netlist, SPEF, flat SDC of both modes, Liberty at SS, TT
       and FF; every checked arc within its limit at each corner, and
       the check fails on the model of another corner (SS clk to
       tap_data[0] rise: model 415.65 against layout 712.51 ps)
   * - Gated flops
     - 98.2% (13,883 of 14,142; 98.8% on clk)
   * - Power (TT, standard cells, final netlist with its tree, extracted)
     - full load 21.153 mW; partial 5.962 mW, 28.2%; idle 1.384 mW, 6.5%
   * - Scan flush, netlist traces
     - all eight chains; 10 of 10 runs
   * - Four-state reset check, mutant traces (beside the flow)
     - XCHECK PASS; MUTANT TRACES PASS (7 survivors, none changes an
       output in any cycle), and the check fails on the caught mutants

Figures against the previous best
---------------------------------

R7d was the best layout before R8, and R8 gives its figures to the
digit: setup +5.95 ps, hold +0.635 ps, skew 61.8 ps at SS, clock-pin
slew 51.7 ps at TT, power 6.5% and 28.2%. What R8 adds is that they come
from one ``make signoff`` from an empty build folder on one commit,
which R7d was not. The layout picture runs/final-r8.png, drawn from R8's
final database by scripts/unit_boxes.tcl and scripts/unit_picture.py, is
byte for byte runs/final-r7d.png.

The excerpt r8-signoff.txt is cut from the log by
scripts/signoff_excerpt.py, which fails on a log that holds no verdict
line (seen on a one-line log: "1 check lines and 0 verdict lines; no
excerpt written", exit status 1).

The release check
-----------------

``signoff run signoff/wcg.toml --release -D work=build/flow -j 11`` ran
once after R8 on its final layout, with its own output folder, from
02:23:02 to 02:47:46 (24 minutes 44 seconds; excerpts, r8-release.txt).
Verdict: SIGNOFF FAIL wcg (not signed off): 28 passed; failed: mutants;
not applicable: frozen, antenna, rebuilt, levels, faults. The record
check, which the plain run leaves out, compared the run's figures with
runs/signoff.csv and passed 22 of 22. The one failure is the mutant bar
on the same figures as in R8 (76.667% against at least 85%, 23 of 30
caught, none proved equivalent); a release run fails an item that the
pending list holds open, and names nothing else.

CI on the release commit
------------------------

``bash .ci/run`` in a fresh clone of f355d02 (an empty build folder),
with an empty HOME and nothing else running, from 02:48:17 to 02:59:17:
passed in 11 minutes 0 seconds (exit status 0). The command's groups in
it: design 14 of 14, bench 14 of 14, coverage 3 of 3, mutants open on
its row (23 of 30); ``--early`` on the globally placed database:
placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 21 of
21; the floorplan check clean, with its two negative tests failing as
they must.

X1: the don't-use hook and a repair after the balance, to global route
-----------------------------------------------------------------------

After R8, trial X1 ran f355d02 with two changes (runs/x1-flow.diff, not
in the flow): T2's hook before the post-placement repair, and GRT2 of
run record 17 (the swaps and the hold repair once more after the clock
balance at global route). It ran in a copy of R8's folder. Synthesis and
the floorplan were kept by their keys; global placement, placement, the
tree and global route ran again with the Makefile's thread counts
(14 for global route), from 03:00 to 04:08. Detailed routing was not
run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's summary)
     - R8
     - X1
   * - Barred cells after placement
     - 9
     - 0
   * - Setup after placement, SS
     - -5.8 ps (TNS -0.37 ns)
     - -5.8 ps (TNS -0.43 ns)
   * - After the tree: setup at SS; hold at SS and FF
     - -16.8 ps; +15.4 and +7.1 ps
     - -17.8 ps; +14.0 and +7.1 ps
   * - Global route before the balance: setup at SS; hold at FF; clk's spread
     - +2.3 ps; +6.7 ps; 83.7 ps
     - -1.5 ps; +8.4 ps; 60.8 ps
   * - After the balance
     - -16.3 ps; -4.0 ps; 54.8 ps
     - -17.8 ps; -4.5 ps; 72.7 ps (rounds of 5, 2 and 1 buffers)
   * - After the repair that follows the balance (X1 only: 63 buffers, 167
       cells resized, 58 hold buffers)
     - \-
     - -4.4 ps (TNS -0.013 ns); hold +11.5 ps at SS, +9.1 ps at FF;
       spread 66.1 ps

On this one trial, X1 ends global route 11.9 ps better in setup and
13.1 ps better in hold at FF than R8, with the spread 11.3 ps wider.
Which change gave what is not separated. The placement change moved the
tree's spread at global route from 83.7 to 60.8 ps, and the balance then
made it wider in each of its three rounds (60.8, 62.5, 73.9, 72.7 ps).
The balance keeps a round that widens the spread: its loop at global
route (flow/global_route_repair.tcl) stops only at a round that adds no
buffer. That was found here and is not mended. X1 is the
first candidate for the next run from an empty folder, with the balance
taking back a round that widens the spread. Its detailed route, ECO and
sign-off are not known.
