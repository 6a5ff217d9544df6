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

In the flow (B3) the grid had changed after run R1, so make placed the
design again (P6: 99,195 cells, -2.3 ps at SS, 15.2% SLVT) before the
tree. The script split 25 nets and added 24 pad buffers in five rounds:

::

    Clock balance before: 14029 sinks of clk, 600.6 to 800.2 ps at the slow corner, spread 199.6 ps
    Clock balance round 5, 3 buffers: 14029 sinks of clk, 737.1 to 794.5 ps at the slow corner, spread 57.4 ps
    Clock balance after legalization: 14029 sinks of clk, 737.1 to 795.4 ps at the slow corner, spread 58.2 ps

Repair after the tree
---------------------

Design repair put 871 buffers on 21 nets, mostly scan_en and the clock
gates' test enables. Setup repair took the worst slack at SS from -99.8
to -27.6 ps on the first attempt, then spent over 20 minutes in its
last-gasp pass for 0.1 ps. Its hold repair found 9,304 endpoints, led by
an SE pin at -99.6 ps. scan_en's paths to the SE pins are timed in
neither mode, so the second attempt left them out of hold repair and
skipped the last-gasp pass:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After the tree, B3
     - Worst slack
     - Total negative slack
     - Endpoints
   * - SS setup, before repair
     - -99.8 ps
     - \-
     - 2,119
   * - SS setup, after 39 min of repair
     - -16.3 ps
     - -0.85 ns
     - 153
   * - SS hold, after repair
     - -69.0 ps
     - -31.0 ns
     - \-
   * - FF hold, after repair
     - -71.6 ps
     - -58.4 ns
     - \-

Hold repair found 9,004 endpoints and stopped at its cap of 3% of the
instances (3,257 buffers, RSZ-0060), led by tmem's write data pins. We
counted the endpoints left at FF on the tree's database, with scan_en
free as in the repair: 3,417 scan inputs (SI), 402 memory input pins and
275 data inputs. Consecutive flops of a chain can sit on branches up to
58 ps apart, and the memories' inputs need about 50 ps of hold. The
database has 106,709 instances.

Global route
------------

Global route of B3 ended with no overflow after extra iterations, 865,932
um of wire and at most 36% use on any layer (M2). Clock nets kept to M4
to M7. Its timing, with global-route parasitics:

::

    slow setup: worst slack -80.3 ps, total negative slack -36203.2 ps
    slow hold: worst slack -88.6 ps, total negative slack -38079.5 ps
    fast setup: worst slack 214.3 ps, total negative slack 0.0 ps
    fast hold: worst slack -82.3 ps, total negative slack -60296.9 ps

Setup at SS reads 64 ps worse than after the tree. Detailed route was
started on it, since global route's estimate ran 20 to 45 ps pessimistic
on this kit before and there was no time for another tree in this
session.

Detailed route and final report
-------------------------------

Detailed route took 30 minutes on twelve threads and ended with no
violations after seven iterations. The flow's final report, with
parasitics extracted from the routed layout, func mode:

::

    slow setup: worst slack -123.6 ps, total negative slack -47611.2 ps
    slow hold: worst slack -92.5 ps, total negative slack -48557.8 ps
    fast setup: worst slack 206.9 ps, total negative slack 0.0 ps
    fast hold: worst slack -79.5 ps, total negative slack -62014.4 ps

Setup came out 43 ps worse than at global route, not better as before.
The skew on the extracted layout, the cause of that loss, was not
measured before this record was written, and neither sign-off nor the
project's own checks have run on this layout.

What is left
------------

The remaining hold misses need either a larger buffer cap, which costs
area on a block that is already twice the planned size, or chains that
follow the tree's branches so that a chain's neighbours share a clock
net. Setup at -16 ps is left to the ECO stage on the routed database.

The layout picture of B3 (tree-b3.png beside this record) was drawn from
the tree's database by scripts/unit_boxes.tcl and scripts/unit_picture.py.
