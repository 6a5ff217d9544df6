Integration notes
=================

Meadowfoam-WCG is delivered to the modem top level as one flat hard macro,
``wcg``, with its five SRAM macros inside. The modem carries two instances,
one per component-carrier group, each with its own clocks, resets and APB
window. The ports, registers and handshakes are defined in the interface
description. The block is timed flat on its routed and extracted layout,
so that timing is its sign-off timing, and every view below is written
from the same layout.

Outline
-------

The outline is an L, a box whose northeast corner, a third of the width by
half the height, is cut away. The box is sized from the synthesized area
for 52% utilization over the L in the final layout, as derived in the
specification, section Floorplan. Coordinates are in um from the box's
southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Bounding box, W x H
     - 270.864 x 179.820 um
   * - Box area
     - 48,707 um2
   * - Notch, W/3 x H/2
     - 90.288 x 89.910 um, from (180.576, 89.910) to (270.864, 179.820)
   * - Area of the L
     - 40,589 um2
   * - Core inset from the outer edges
     - 1.08 um
   * - Core area over the L
     - 39,814 um2

W is a multiple of 1.296 um and H of 0.54 um (two rows), so the notch's
edges lie on the site grid, on the M5 tracks and on a row edge.

The notch is left for the channel estimator's SRAM cluster and the tap
consumer. The block has no rows, cells, pins, grid or wires there, and the
abstract has no obstruction over it, so the top level may place cells and
macros in it and route on every layer. The block's supply mesh does not
reach the notch, so whatever sits there is fed from the top level's own
grid. Over the L the abstract obstructs every layer that the block
occupies, M1 to M9, and the top level routes nothing across the block.

The block's rows run up to the notch's west edge and stop one row
(0.27 um) below its south edge, without the inset of the outer edges.
Spacing to the block's shapes along the notch must therefore be kept from
the notch side.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 8 30

   * - Pins
     - Count
     - Edge
     - Layer
     - Position
   * - req_valid, req_ready, req_data[127:0]
     - 130
     - West
     - M4
     - Spread along the edge
   * - tap_data[0] to tap_data[63], tap_id[0] to tap_id[7], tap_last, tap_ready, tap_valid
     - 75
     - Notch's west edge, x = 180.576
     - M6
     - In the order listed from the south, centres at y = 93.968 to 174.480 on a 1.088 um pitch, each 0.256 um long
   * - clk
     - 1
     - South
     - M5
     - x = 178.576 to 182.576, between the factor memories
   * - rst_n, scan_en, scan_in[7:0], scan_out[7:0]
     - 18
     - South, under the west arm
     - M5
     - x = 2 to 155.576
   * - pclk, presetn, psel, penable, pwrite, paddr[11:0], pwdata[31:0], prdata[31:0], pready, pslverr
     - 83
     - South, under the east arm
     - M5
     - x = 205.576 to 268.864
   * - VDD, VSS
     - 14 each
     - Over the L
     - M9
     - See Supplies

Signals use M1 to M7, and M8 and M9 carry the supply mesh. No pin is on
the north or east edge or on the notch's south edge. The pin placer
spreads the west and south pins within their ranges, and their exact
positions are in the abstract. The tap pins stand inside the bounding box
on the L's inner edge, facing the consumer, and are reached on M6 from the
notch.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Functional period
     - Shift period
   * - clk
     - 1017.25 ps (983.04 MHz)
     - 10 ns
   * - pclk
     - 10 ns (100 MHz)
     - 10 ns

clk and pclk are asynchronous and meet only in the APB bridge. The clk pin
sits between the factor memories, where the arms meet, with the root clock
gate beside it, and the tree's trunk runs from there into each arm. The
tree was planned for about 650 ps of insertion delay at SS.

Insertion delay is the mean arrival of clk at the block's registers from
the clk pin, each register's arrival taken midway between early and late,
on the extracted final layout in functional mode
(``scripts/check_clock.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay of clk, mean over the registers
     - 551.1 ps (514.1 to 575.9 ps)
     - 410.4 ps (385.6 to 434.6 ps)
     - 330.5 ps (309.7 to 356.2 ps)
   * - Core skew of clk
     - 61.8 ps
     - 49.0 ps
     - 46.5 ps
   * - Memories' clock pins
     - 548.1 to 555.2 ps
     - 407.3 to 416.9 ps
     - 328.5 to 339.2 ps
   * - Insertion delay of pclk
     - 89.5 to 94.7 ps
     - 65.9 to 70.7 ps
     - 53.0 to 58.2 ps

These are from the release layout (R8, run record 18), measured by the
project's script beside the sign-off command's run, whose clocks check
passed on the same layout.

pclk needs no balancing against the top level's tree, because its budgets
are half its period. Its arrival is carried in the models' arcs.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the
block's insertion delay is already inside them. An input budget is the
latest arrival at the pin, and an output budget is the time that the top
level keeps after the pin for its own path to the capturing register. The
minimum delays are 0 on both sides, so an input must hold until the mean
arrival and an output changes no earlier than it. The budgets are the same
at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input
     - Output
   * - req_valid, req_data, tap_ready
     - clk
     - 410 ps
     -
   * - req_ready, tap_valid, tap_data, tap_id, tap_last
     - clk
     -
     - 460 ps
   * - psel, penable, pwrite, paddr, pwdata
     - pclk
     - 5 ns
     -
   * - prdata, pready, pslverr
     - pclk
     -
     - 5 ns
   * - scan_en, scan_in[6:0], scan_out[6:0]
     - clk
     - 406.9 ps (40%)
     - 457.8 ps (45%)
   * - scan_in[7], scan_out[7]
     - pclk
     - 4 ns (40%)
     - 4.5 ns (45%)
   * - Every port in shift mode
     - its clock
     - 4 ns (40%)
     - 4 ns (40%)

In the block's own analysis every input is driven by a BUFx4 and every
output is loaded with 4 fF. Uncertainty is 30 ps for setup and 8 ps for
hold, with 5% on-chip variation on cells and wires. The memories have a
typical view only, so they are timed with it at every corner and a 10%
derate.

rst_n and presetn have no budget. Each is asserted asynchronously and
released through its own synchronizer, so the top level may release it at
any time.

Resets
------

Both resets are active low. Either may be asserted alone at any time, for
example to restart the core after a fault while the tap consumer keeps
running.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - Asserted alone, at the ports
   * - rst_n
     - 64 clk periods (65.1 ns in functional mode), and at least 4 pclk periods
     - req_ready and tap_valid fall on the second rising clk edge after rst_n falls. A request in flight is lost, so a tap stream can stop without tap_last, and the consumer must drop that request. APB accesses end with pslverr during the reset and for up to 2 pclk and 6 clk periods after it, except one already waiting when rst_n falls, which may take effect and may still end with pslverr. An access that ends after that window is answered normally, even if it began during the reset. pclk may stop between APB accesses. rst_n must stay low for its minimum length with pclk running. req_ready rises on the fifth or sixth clk edge after rst_n rises.
   * - presetn
     - 4 pclk periods (40 ns)
     - pready and pslverr are low from the second pclk edge after presetn falls until it rises. An access that presetn cuts off may or may not take effect, and never takes effect twice. An access that begins in the first pclk cycle after the release is answered. The request and tap streams carry on.
   * - both
     - The longer of the two
     - The first APB access that begins 8 clk and 4 pclk periods after both have ended is answered normally.

After rst_n the registers are back at their reset values, with CTRL.enable
at 0, so requests wait in the queue until software sets it again. The
correlation table keeps its contents through either reset. The full rules
are in the interface description, section Resets.

Scan
----

scan_en = 1 selects shift mode. Both clocks then run at 100 MHz, and
every flop except the three asynchronous flops of each reset synchronizer
shifts along one of eight chains. scan_en must be 0 in functional mode.
Each mode's analysis holds scan_en constant, so a change between the modes
is not timed.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 6
     - scan_in[0] to scan_in[6], scan_out[0] to scan_out[6]
     - clk
     - The scan flops on clk, n of them, in seven parts. Chains 0 to 5 take ceil(n/7) each and chain 6 the rest.
   * - 7
     - scan_in[7], scan_out[7]
     - pclk
     - Every scan flop on pclk

The chains are stitched after global placement, one clock net at a time
along a snake of 10 um bands, so their lengths and order belong to the
layout netlist. The RTL ties scan_out low, and a top-level simulation of
the RTL sees no chain. No chain mixes clocks, so there is no lockup latch.
SDFHx1 has only an inverted output, so the data is inverted at every flop
of a chain.

``bash tests/scan/run.sh DB`` reads each chain's length and number of
inversions from a database and shifts a pattern through every chain at
100 MHz with scan_en high. ``make signoff`` runs it on the final layout,
with its results in build/scan/final.

Supplies
--------

VDD and VSS are pins on M9, the top layer of the block's M8 and M9 mesh.
The straps of both layers are 1.6 um wide on a 20 um pitch, with VDD and
VSS 1.6 um apart, and each rail has 14 pin shapes on M9. The mesh covers
the L only and stops at the notch's edges. The top level feeds the pins
from its own grid.

The static drop is limited to 3% of the supply per rail (21 mV at 0.7 V),
and the drops at the top level and inside the block add. The block's share
is its own drop from the M9 pins to its cells, measured in sign-off with
the supplies on every pin shape. The top level's grid up to the pins must
stay within the rest.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - Block's static drop, worse rail
     - 3%
     - 1.08% on E1l (RTL before the clock change); open on the current RTL

For IR analysis at the top level the macros draw 1.0 mW (each fmem),
2.5 mW (each pmem) and 1.5 mW (tmem). The standard cells' power is given
in Power and scan checks.

Views
-----

``make views`` writes the views into build/views/ from the final layout.
It first brings the layout up to date, and each flow stage is redone only
when its inputs' content has changed. Each corner is written in an
OpenROAD session of its own, the three side by side on one thread each,
with their logs in build/logs/views_SS.log, views_TT.log and views_FF.log,
and two more sessions write each mode's constraints. The committed
constraints compute the port budgets from the registers' clock arrivals
with the sign-off command's helpers, so the hand-off copies are written
out after that step and read no other file. ``make check-models`` then
holds a few arcs of each model to the block's own timing on the layout at
the same corner, within 2% or 2 ps.
A session with several corners loaded would give the fast model the slow
clock-to-output and hide hold misses at the top level. ``make signoff``
builds the views once the final layout is written.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Corner
   * - wcg.lef
     - Abstract with the L outline, the pins and an obstruction over the L on every occupied layer
     -
   * - wcg.gds
     - Layout
     -
   * - wcg.v
     - Final netlist
     -
   * - wcg.def
     - Final layout as DEF
     -
   * - wcg_func.sdc, wcg_shift.sdc
     - Constraints of each mode, written flat at TT by write_sdc, with the port budgets resolved against their reference registers
     -
   * - wcg_SS.lib, wcg_TT.lib, wcg_FF.lib
     - Liberty timing models in functional mode
     - SS, TT, FF
   * - wcg_SS.sdc, wcg_TT.sdc, wcg_FF.sdc
     - Functional constraints that each model was written with
     - SS, TT, FF
   * - wcg_SS.spef, wcg_TT.spef, wcg_FF.spef
     - Parasitics of the final layout
     - SS, TT, FF

The models are written without the BUFx4 drivers of the block's own
analysis, so the top level's drivers apply. ASAP7 has one set of
extraction rules, so the three SPEF files are the same extraction. The
models cover functional mode only, and shift timing at the top level is
taken from the netlist and SPEF with the shift constraints.

Known misses
------------

The block is signed off only when the sign-off command passes as a whole.
On the release layout (R8, commit f355d02, run record 18) the command
passed every check but one, the mutant bar, which is held as a fault of
the command. The items that have the least room:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Limit
     - Measured
   * - Setup, both modes, three corners
     - No negative slack
     - the command's slack check passed; +5.9 ps at SS on the flow's extraction
   * - Hold, both modes, three corners
     - No negative slack
     - the command's slack check passed; +0.6 ps at FF with scan_en free on the flow's extraction, on scan links from one flop's QN to the next flop's SI
   * - Core skew of clk, worst corner
     - 80 ps
     - 61.8 ps at SS (scripts/check_clock.tcl, R8)
   * - Clock-pin slew at TT
     - 60 ps
     - 51.7 ps, none over (same)
   * - Data-pin slew
     - 320 ps
     - the command's electrical check passed; net15910 (63 loads) was 2.3 ps over at FF before 30 of its loads went to LVT
   * - Mutants caught
     - 26 of 30
     - 23 of 30, held as a fault of the command

The hold margin inside the block is 0.6 ps at FF. A top level that reads
the block's timing views should leave that margin in mind on paths that
end inside the block; the views' model check passed at every corner.
None of the seven surviving mutants changes an output in any cycle of
the ten bench runs (verification notes, section Coverage and mutants).

