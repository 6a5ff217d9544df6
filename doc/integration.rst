Integration notes
=================

Meadowfoam-WCG is delivered as one flat hard macro, ``wcg``, for the modem
top level. The modem carries two instances, one per component-carrier
group, each with its own clocks, resets and APB window.

Views
-----

``make views`` writes the hand-off set into build/views/: GDS, LEF
abstract, the final Verilog netlist, SPEF, the SDC of each mode, and
Liberty timing models at SS, TT and FF. Each Liberty corner is written in
an OpenROAD session of its own, because a session with several corners
loaded gives the fast view the slow clock-to-output and would hide hold
misses at the top.

Outline and pins
----------------

The outline is an L. Its bounding box is about 1.5:1, and the northeast
corner, a third of the width by half the height, is left for the channel
estimator's SRAM cluster. The abstract has no obstruction in that corner,
so the top level may place and route there. The exact figures are fixed
at RTL freeze and given in the specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Edge
   * - req_*
     - West
   * - tap_*
     - Inner vertical edge of the notch, on M6, facing the consumer
   * - APB and pclk, presetn
     - South, under the east arm
   * - clk, rst_n, scan_*
     - South, under the west arm
   * - VDD, VSS
     - M8 and M9 mesh

Signals use M1 to M7. M8 and M9 carry the supply mesh, which the top
level feeds from its own grid. The static drop inside the block is held
to its share of the 3% limit, because the drops of the levels add.

Clocks and resets
-----------------

clk (983.04 MHz) and pclk (100 MHz) are asynchronous. Both resets are
active low, asserted asynchronously and released inside the block on their
own clocks. Their minimum lengths are in the interface description,
section Resets. The top level may reset the block alone, for example
after a fault, while the tap consumer keeps running: the consumer then
sees a request end without tap_last and must drop it.

Port timing
-----------

The block is one flat level with no partition below it, so its flat
timing on the routed and extracted layout is the sign-off timing. Setup and
hold are reported in both modes at SS and FF from that layout, and no
separate hierarchical analysis exists.

Input and output budgets count from the mean clock arrival at the block's
registers. The request inputs may arrive 410 ps and the tap outputs leave
460 ps into the period. APB has 5 ns each way. Each port is driven by a
BUFx4 and loaded with 4 fF in the block's own analysis.

Power
-----

The engine's clock tree stops behind a root gate whenever no request is
queued or in flight, so an idle block draws the leakage and the small
always-clocked group only. For IR analysis at the top level the macros
draw 1.0 mW (each fmem), 2.5 mW (each pmem) and 1.5 mW (tmem).

Test
----

scan_en = 1 selects shift mode, in which both clocks run at 100 MHz and
eight chains shift from scan_in to scan_out, chains 0 to 6 on clk and chain
7 on pclk. The reset synchronizers' asynchronous flops are not on a chain.
