Run 14: R1, make signoff from an empty build folder
===================================================

R1 is one ``make signoff`` in an empty build folder (a new link target
under /var/cache), started on commit fb55063 with 10 flow threads. The
ECO, views and model-check scripts that it reached later were committed
before it reached them (commits 43eca6d to 6b2dbeb), and each stage's key
was checked at the end against the final commit's files. Nothing else ran
in that folder. For the first two hours G2's detailed route (6 threads)
and short trials shared the cores, and G3 and G4 (4 threads each) ran
beside its detailed route.

Stages
------

Placement and the tree repeated G2's figures exactly (run records 11
and 12), and so did global route, to the picosecond: -69.9 ps of setup
at SS after the repairs, hold 23.7 ps at SS and 9.1 ps at FF, clk's
registers within 54.8 ps. Detailed routing met 50,251 violations after
its first iteration, as G2's did, against 30,462 on F1 without lane
regions.

.. list-table:: Wall-clock minutes
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - R1 (10 threads)
     - Ends at
   * - Synthesis, and the RTL checks beside the flow (9 minutes)
     - 4.4
     - 22:59
   * - Floorplan
     - 5.7
     - 23:05
   * - Global placement and scan stitching
     - 17.7
     - 23:23
   * - Placement repair
     - 10.7
     - 23:34
   * - Clock tree, balance and repair
     - 40.0
     - 00:14
   * - Pin access (9), global route and its repairs
     - 45.6
     - 00:59

Detailed route
--------------

Detailed routing started at 00:59 and spent 11 minutes on pin access.
Its violations then fell far more slowly than F1's, whose netlist had
the old clock structure and no lane regions:

.. list-table:: Violations after each iteration
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Run
     - 0
     - 1
     - 2
     - 3
     - 4
   * - F1 (8 threads, 73 minutes in all)
     - 30,462
     - 4,664
     - 3,494
     - 138
     - 1, then 0
   * - R1 (10 threads)
     - 50,251
     - 11,939
     - 10,550
     - 4,071
     - 2,842, then 2,455

Each of R1's first three iterations took about 50 to 60 minutes, against
22, 19 and 12 on F1, and the next three 20 to 30 minutes each.
Global routing had no overflow in either run, and its use of the layers
was about the same (23.2% in R1, 22.6% in F1), so the router's trouble is
local. A tally of the cells in each lane box at the end of global route
shows where (runs/excerpts/r1-lane-density.txt):

.. list-table:: Standard cells in the lane boxes, end of global route
   :header-rows: 1
   :widths: 34 33 33

   * - Area
     - R1
     - F1, same boxes
   * - Lane boxes, cell area over free area
     - 62.9 to 63.9%
     - 42.0 to 45.3%
   * - Lane boxes, pins per um2
     - 24.5 to 24.9
     - 16.4 to 18.2
   * - West arm, cell area over free area
     - 49.8%
     - 44.4%

Each lane sits at about 64% local utilization in its box, half again
F1's pin density there, while the block as a whole is at 46%. That is
the likely cause of the slow detailed route. A map of the violations was
not written, so it is not shown that they lie in the boxes.

Outcome
-------

R1 was still in detailed routing five hours after it started. Its sixth
iteration left 2,455 violations, falling by about a sixth an iteration
against the stage's cap of 15, so the run was stopped at 05:06 in its
seventh iteration, after 6 hours 11 minutes in all and 4 hours 7 minutes
of detailed routing (peak 20.5 GB). The ECO, the final layout, the views,
the command's run and the layout checks did not run on it, and the five
hours of C9 are missed. Through global route R1 took 124 minutes against the budget.
The RTL checks beside the flow passed in 8 minutes (four-state check,
and the surviving mutants' port traces with the caught mutant failing as
it must).

What the next run needs, from this record and run record 13:

- Global route with G4's repair order, which ends at -14.6 ps and so
  starts detailed routing within the 20 ps it should.
- A detailed route that fits: lane boxes sized for about the block's
  own utilization (they hold 64% now), or cell padding inside them,
  judged by the cells' density in the boxes at placement and then by
  the first iteration's violation count, which in F1 and R1 already set
  the pace of the iterations after it. A DRC report at an early
  iteration would show whether the violations lie in the boxes.
- The ECO of threshold swaps, untried on a routed layout.
