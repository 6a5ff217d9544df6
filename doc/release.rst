Releases
========

Release 1.1
-----------

Release 1.1 of Meadowfoam-WCG is commit 6600440, with the records and
documents of the commits after it, which change no input of the flow.
It replaces release 1.0 and holds the APB mend of e8613b1. It is not
signed off: the sign-off command's verdict on its layout is SIGNOFF OPEN
(27 checks passed, none failed, the mutant bar open on its 'tool:'
row), and only SIGNOFF PASS is signed off.

Its release run, R11, was one ``make signoff`` from an empty build
folder at 6600440 on this machine (15 cores, 47 GB), with the Makefile's
thread counts, from 09:27:38 to 15:00:14 on 2026-12-29 (5 hours 32
minutes 36 seconds, exit status 0; run record 21). That is over the
five hours that a run from an empty folder may take. The command's
figures are in runs/signoff.csv; slack passed 42 of 42 items (worst
setup +5.58 ps, worst hold +3.62 ps), and clocks 16 of 16.

Release 1.0
-----------

Release 1.0 of Meadowfoam-WCG is commit f355d02, with the records and
documents of the commits after it. It is not signed off: the sign-off
command's verdict on its layout is SIGNOFF OPEN (27 checks passed, none
failed, the mutant bar open on its 'tool:' row), and only SIGNOFF PASS
is signed off.

Release 1.0 holds a fault of the APB crossing that was found after it:
the core's reset could change the response flag while the bridge
sampled it, so a read could return a damaged word without pslverr. The
RTL is mended at e8613b1 (run record 19), and release 1.1 carries the
mend; a user of 1.0 should not reset the core while software uses the
APB port.

Two earlier versions of this note named other commits. 8093dcb (run
R4d) is withdrawn: the command's run on R4d's final layout (R4e, run
record 16) found 959 nets without their wires, which the ECO of that
time had lost by writing its database after an extraction and an
incremental global route. 2bf05a5 (run R7d) was a candidate only: its
layout rested on R7's stages through routing, kept by content key in a
copied build folder, and no run from an empty folder was made on it.

Release 1.0's run
-----------------

R8 was one ``make signoff`` from an empty build folder at commit f355d02
on this machine (15 cores, 47 GB), with the Makefile's thread counts,
started at 22:56:44 on 2026-12-27 and ended after 3 hours 25 minutes 53
seconds with exit status 0 (run record 18). Between 2bf05a5 and f355d02
only the ECO's slew-report parsing (folded into one procedure; trial T1
gave the same 397 swaps) and documents changed. R8's flow logs read the
same as R7d's line for line once time, memory and path lines are left
out, so its figures are R7d's to the digit.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Stage
     - Minutes
     - Run
   * - Synthesis (the RTL checks ran beside the flow)
     - 2.7
     - R8
   * - Floorplan
     - 2.8
     - R8
   * - Global placement and scan stitching
     - 4.5
     - R8
   * - Placement repair
     - 5.4
     - R8
   * - Clock tree, balance and repair
     - 19.4
     - R8
   * - Global route with its repairs, swaps and balance (31.3); pin access, detailed route (75.0), filler
     - 106.7
     - R8
   * - ECO on the routed layout
     - 20.8
     - R8
   * - Final layout, extraction and GDS
     - 8.6
     - R8
   * - The command's whole run (29), beside the views, the model check and the layout checks
     - 35.0
     - R8

What 1.0 contains
-----------------

- RTL: the block ``wcg`` in SystemVerilog, one module per file, as listed
  in design.json, with the clock structure of commit 391d011 (at most two
  clock gates in series on any register).
- Verification: the top-level bench and unit benches, the bit-exact
  reference model with its tests and vectors, the four-state reset check,
  the scan flush, and the port traces of surviving mutants and of the
  final netlist against the RTL.
- Constraints: ``func.sdc`` and ``shift.sdc``.
- Implementation: the flow's settings by stage and the hook scripts in
  flow/ (synthesis names, outline, pins, memories, lane regions, grid,
  scan, clock tree and balance, repairs and threshold swaps at global
  route, the ECO on the routed layout), and the project's own checks in
  scripts/.
- Views, built by ``make views`` from the final layout and not kept in
  git: GDS, the LEF abstract with the L outline, the final Verilog
  netlist, SPEF, the constraints of each mode written flat, and Liberty
  timing models at SS, TT and FF, one session a corner. The integration
  notes say how to use and rebuild them.
- Documents: specification, interface description, integration notes,
  verification notes, power notes, design review, and the run records.

What was run on it
------------------

On R8's final layout the command ran whole with ``--record``
(runs/signoff.csv, unchanged from R7d's figures; excerpts,
r8-signoff.txt): SIGNOFF OPEN, 27 checks passed and none failed; mutants
open at 23 of 30 on the 'tool:' row; worst setup +5.95 ps and worst hold
+0.635 ps over both modes and three corners. Beside it, and passing:
``make views`` at SS, TT and FF and the model check (every checked arc
within its limit, and the check failing on another corner's model as it
must), the floorplan check with its two negative tests, the clock check
in both modes at three corners, the layout and routing checks, ``make
netlist-traces`` (ten of ten runs), the scan flush of all eight chains,
the gated-flop share (98.2%) and the power report (idle 6.5%, partial
load 28.2% of full load; excerpts, r8-power.txt); and beside the flow,
the four-state reset check and the mutant traces.

After it, ``signoff run signoff/wcg.toml --release`` ran once on the same
layout with its own output folder, from 02:23:02 to 02:47:46 on
2026-12-28 (excerpts, r8-release.txt). Its verdict is SIGNOFF FAIL: 28
checks passed, the record check compared the run's figures with
runs/signoff.csv and passed 22 of 22, and it names one failure, the
mutant bar (23 of 30 caught against 26), which the release bars do not
let stand on the pending list. Release 1.0 therefore goes out not
signed off, with that one item open.

CI, ``bash .ci/run`` in a fresh clone of f355d02 with an empty HOME and
nothing else running, passed in 11 minutes 0 seconds on 2026-12-28
(02:48:17 to 02:59:17): the model's tests, the lock, design, bench and
coverage groups and the mutants group (open on its row, as above), the
flow through global placement with scan stitching, ``signoff run
--early`` on that database (placement, exceptions, constrained and sdc
passed) and the floorplan and scan check with its negative tests.

What remains open
-----------------

The README's open items list every known miss with its figure and cause.
