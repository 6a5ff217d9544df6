Release 1.0
===========

Release 1.0 of Meadowfoam-WCG is commit 8093dcb. The release run R4 was
one ``make signoff`` from an empty build folder on this machine, started
on commit b9124b6. Its ECO stopped twice on the route of the nets that
its hold buffers changed, and a third time on a fault in the branch that
keeps the routing; after each fix ``make signoff`` ran again in the same
folder (R4b on c4867be, R4c on b112ddf, R4d on 8093dcb). Synthesis, floorplan,
placement, the clock tree and routing kept R4's databases there, because
the content of their inputs is the same on all four commits, so a run
from an empty folder on 8093dcb would repeat them. The ECO, the final
layout, the views and every check ran on 8093dcb (run record 15); the
stage tool printed "inputs unchanged" for each kept stage. Later commits
add records and documents, and make the placement target copy
3_place.odb only when its content differs (a race found in R4d).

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
  flow/ (outline, pins, memories, lane regions, grid, scan, clock tree
  and balance, repairs and threshold swaps at global route, the ECO on the
  routed layout), and the project's own checks in scripts/.
- Views, built by ``make views`` from the final layout and not kept in
  git: GDS, the LEF abstract with the L outline, the final Verilog
  netlist, SPEF, the constraints of each mode written flat, and Liberty
  timing models at SS, TT and FF, one session a corner. The integration
  notes say how to use and rebuild them.
- Documents: specification, interface description, integration notes,
  verification notes, power notes, design review, and the run records.

What was run on it
------------------

R4 started at 06:26 on commit b9124b6 with 10 flow threads and 14 for
the route stage, R4b at 10:45 on c4867be, R4c at 11:43 on b112ddf and
R4d at 11:59 on 8093dcb.
Their stages, in minutes of wall-clock time:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Minutes
     - Ends at
   * - Synthesis (the RTL checks ran beside it and passed)
     - 4.3
     - 06:30
   * - Floorplan
     - 5.0
     - 06:35
   * - Global placement and scan stitching
     - 8.0
     - 06:43
   * - Placement repair
     - 11.0
     - 06:54
   * - Clock tree, balance and repair
     - 30.3
     - 07:25
   * - Global route with its repairs and swaps, pin access, detailed route, filler
     - 172
     - 10:17
   * - ECO on the routed layout (R4d; R4 to R4c stopped in it)
     - 8.8
     - 12:08
   * - Final layout, extraction and GDS
     - 11.2
     - 12:19
   * - Views and model check, beside the command's run and the layout checks
     - about 9
     - 12:29
   * - The command's whole run
     - unfinished
     - \-

The command's whole run on the final layout started at 12:20 inside
R4d and had not finished when this note was written; its verdict, and
with it runs/signoff.csv for this layout, is not recorded. The release
is therefore not signed off.

``signoff run signoff/wcg.toml --release`` was not run, for the same
reason: a whole run of the command takes about 90 minutes here.

On the final layout these were run and passed: the flow's own timing
on the extraction (setup +10.6 ps at SS, hold +6.3 ps at SS and +1.7 ps
at FF), the views at SS, TT and FF with both modes' constraints plain,
the model check (every checked arc within 1.7 ps), the floorplan check
(by hand, after its run inside R4d lost a race), the clock check (core
skew 64.3 ps at SS, clock-pin slew at most 49.3 ps at TT), the scan
flush of all eight chains, ``make netlist-traces`` (ten of ten runs), the
gated-flop share (98.2%) and the power report (idle 6.5% and partial
load 28.1% of full load). The RTL checks beside the flow passed in R4
and again in R4d.

What remains open
-----------------

The README's open items list every known miss with its figure and cause.
