Run 05: a balanced clock tree (B3)
==================================

The tree of B2 spread the registers of clk over 200 ps at SS. We read the
arrival of every register by the net that clocks it, and found the spread
in whole branches, not within them:

::

    leaves 1522
    590 to 660 ps   about 900 leaf nets (lane stores, scalers, accumulators)
    660 to 770 ps   about 600 leaf nets (evaluator, drain, request queue, ungated)
    795 to 815 ps   2 leaf nets that carry the memories' clock pins

The tree builder balances each gated branch against the others with its
own delay model and inserted 235 delay buffers for it, but its model and
the timer disagree by up to 100 ps. The memories, hung on the nearest
leaf after the tree is built, load those leaves with 25 fF each and make
them the latest. The clock-pin slew misses were the memories' pins and a
few leaves whose registers lie far apart.

Fix
---

flow/cts_balance.tcl runs after the tree and before the constraints are
read again. It first splits every clock net with a pin over 60 ps at SS,
giving the far group of loads a copy of the net's driver (a clock gate's
copy shares its enables), or moving a driver beside its single far load.
It then pads early branches with BUFx4 delay buffers, highest first,
until every register and memory lies within a 45 ps window under the
latest register. A pin is padded only if its whole subtree is early and
its latest sink stays in the window. Clock wires are estimated on M5, as
for the tree, and global route now keeps clock nets on M4 to M7 so that
the routed wires match that estimate.

We tried the script first on B2's database alone, at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock wire estimate
     - SS skew
     - TT skew
     - FF skew
   * - B2 as built (M5)
     - 200.4 ps
     - 153.7 ps
     - 133.4 ps
   * - Balanced, M5 (as routed on M4 to M7)
     - 72.3 ps
     - 55.8 ps
     - 55.1 ps
   * - Balanced, the platform's 51 ohm/um
     - 135.0 ps
     - 127.5 ps
     - 121.2 ps

The last row shows how much the result depends on the wire estimate, and
is why the clock nets are held to the upper layers. The clock-pin slew at
TT fell to 54.4 ps at most, with no pin over 60 ps.

In the flow (B3, on placement P5) the script split 25 nets in three rounds
and added 27 pad buffers in five rounds:

::

    Clock balance before: 14029 sinks of clk, 597.9 to 797.1 ps at the slow corner, spread 199.2 ps
    Clock balance round 5, 1 buffers: 14029 sinks of clk, 734.1 to 796.2 ps at the slow corner, spread 62.2 ps
    Clock balance after legalization: 14029 sinks of clk, 731.0 to 796.7 ps at the slow corner, spread 65.6 ps

Repair after the tree
---------------------

Design repair put 674 buffers on nine nets, mostly scan_en and the clock
gates' test enables. Setup repair took the worst slack at SS from -99.8
to -27.6 ps in 673 iterations and then spent over 20 minutes in its
last-gasp pass for 0.1 ps, so that pass is now skipped. Hold repair found
9,304 endpoints, most of them scan_en's paths to the scan flops' SE pins,
which are timed here because scan_en is left free for hold repair.
