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
