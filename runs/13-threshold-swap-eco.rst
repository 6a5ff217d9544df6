Run 13: G2's global-route paths and an ECO of threshold swaps
=============================================================

Why
---

G2 ended its global-route stage at -69.9 ps of setup at SS (TNS
-13.5 ns), with hold met, after its setup repair had reached -29.4 ps.
The ECO of run record 12 cleared every signal wire and routed the whole
block again, about two hours on 4 threads, so a repair judged before it
did not hold and a clean sign-off run did not fit in five hours. We read
G2's worst paths on its global-route database and tried a repair that
keeps every wire.

Worst paths at global route
---------------------------

We loaded G2's 5_1_grt.odb, routed it globally again with the stage's
layer settings and timed it on global-route parasitics (-69.9 ps, the
stage's own figure). Of the 300 worst endpoints, 215 start at the solver
control's pipeline tag ``u_solver.accumulate``, which every lane's store
and accumulators read, and 74 at the lanes' own ``read_select``
(runs/excerpts/g2-grt-worst-path.txt)::

   -69.9 193 u_solver.accumulate[*]/QN -> u_solver.g_lane[*].u_lane.u_store.g_entry[*].g_slot[*].value[*]/D
   -46.0  22 u_solver.accumulate[*]/QN -> u_solver.g_lane[*].u_lane.g_accumulator[*].value_im[*]/D
   -28.2  74 u_solver.g_lane[*].u_lane.read_select[*]/QN -> u_solver.g_lane[*].u_lane.u_store.g_entry[*].g_slot[*].value[*]/D

The worst path's tag register sits on the engine gate's branch and gets
its clock at 522.9 ps, while the store register that captures it gets
its clock at 440.3 ps, so 83 ps of skew count against the path. The tag
then crosses to lane 0 through a BUFx10 and a BUFx3 that drives 24 loads
on 23.4 fF, 170 ps in one stage. Both causes sit in the tag's fanout from
the hub to three lanes: a late launch branch and a long, weakly driven
net. Neither is a matter of the wires' final shapes, and the 40 ps lost
after setup repair at global route were not traced further.

Threshold swaps
---------------

ASAP7's three thresholds share each cell's footprint and pins, so a swap
changes no placement and no wire. On the same database and parasitics,
``repair_timing -setup -sequence vt_swap`` (margin 5 ps, 10% of the
failing endpoints, 200 iterations, 922 s on 2 threads) swapped 1,338
cells and sized none (runs/excerpts/g2-grt-swaps.txt):

.. list-table:: G2 at global route, global-route parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After the swaps
   * - Setup at SS, worst and total
     - -69.9 ps, -13.54 ns
     - -13.2 ps, -0.25 ns
   * - Hold at SS and FF (scan_en free)
     - 23.7 and 9.1 ps
     - 20.8 and 7.8 ps
   * - Cells changed
     - \-
     - 1,338 threshold swaps, 0 sized, 0 buffers

An earlier trial on placement parasitics swapped 111 cells and sized 3 up,
which would have changed their footprints. The ECO (flow/eco.tcl, commit
43eca6d) therefore swaps thresholds first and puts any cell that the
resizer sized back at its own size, at the fastest threshold. A swapped
cell whose output has less hold slack than the 5 ps margin, with scan_en
free, takes its old threshold back. Only if hold, slew or capacitance then
still miss does the ECO insert buffers and route the block again along the
kept guides, as before.

Swaps in place of setup repair at global route (G3)
---------------------------------------------------

G3 takes the clean sign-off run's tree database (equal to G2's, since
placement and the tree repeated G2's figures exactly) through the
global-route stage with one change in a copy of
flow/global_route_repair.tcl: the resizer's setup repair and the full
reroute after it are left out, and threshold swaps (the settings above)
follow hold repair. It ran on 4 threads beside the clean run's detailed
routing (runs/excerpts/g3-grt.txt).

.. list-table:: End of the global-route stage, SS unless named
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - G2 (resizer, then hold)
     - G3 (hold, then swaps)
   * - Setup, worst and total
     - -69.9 ps, -13.54 ns
     - -28.4 ps, -2.76 ns
   * - Hold at SS and FF
     - 23.7 and 9.1 ps
     - 22.4 and 1.7 ps
   * - Hold buffers
     - 95
     - 80
   * - Spread of clk's registers
     - 54.8 ps
     - 54.3 ps
   * - Repair hook
     - 32 minutes
     - 26 minutes

The resizer's buffers and sizes, once legalized and routed again, are
where G2 lost its setup, and swaps need neither step. On G2's own result
the swaps reached -13.2 ps, so the resizer's repair followed by swaps
without a reroute should do better than either alone. G3 was judged at
global route only and was not routed in detail.

The resizer's repair, then swaps (G4)
-------------------------------------

G4 is G2's global-route stage from the same tree database with threshold
swaps added after hold repair and before the clock balance, with no
reroute between hold repair and the swaps' timing (runs/excerpts/g4-grt.txt,
4 threads beside R1's detailed route). The resizer's own repair ran as
in G2 and reached -29.4 ps, hold repair added the same 95 buffers, and
after the full reroute the swaps took setup to -13.6 ps. The balance
round's reroute that follows (no pad was needed) left -14.6 ps.

.. list-table:: End of the global-route stage, SS unless named
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - G2
     - G3
     - G4
   * - Setup, worst and total
     - -69.9 ps, -13.54 ns
     - -28.4 ps, -2.76 ns
     - -14.6 ps, -0.40 ns
   * - Hold at SS and FF
     - 23.7 and 9.1 ps
     - 22.4 and 1.7 ps
     - 24.0 and 2.1 ps
   * - Spread of clk's registers
     - 54.8 ps
     - 54.3 ps
     - 54.5 ps
   * - Repair hook, 4 threads
     - 32 minutes
     - 26 minutes
     - 45 minutes

G4 is the first global-route result within the 20 ps at which detailed
routing should start. It came after R1 had passed global route, so R1
routes G2's result, and G4's change is left for the next run. G4 was not
routed in detail either.

The ECO's swaps on a routed layout (F1)
---------------------------------------

No routed layout of the current RTL exists yet, so the ECO of commit
a2c6e8d was tried on F1's routed database (old RTL, before the clock
change), 4 threads. Its first try stopped at the first swap with signal
11 in the global router's callback (``GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``), because the incremental window was not open; the
ECO now opens it before the swaps. Then, on F1's own extraction::

   slow setup: worst slack -161.0 ps, total negative slack -80288.8 ps
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0094] Found 2524 endpoints with setup violations.
       Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS   |  StTNS   |  EnTNS   | Viol
         40* |     0 |      39 |        0 |      0 |   0 | +0.0% | -72.757 | -24028.1 | -62251.9 | 2524
        134* |     0 |     132 |        0 |      0 |   0 | +0.0% | -50.674 | -19509.1 | -29736.2 | 2524
        315* |     0 |     262 |        0 |      0 |   0 | +0.0% | -49.089 | -15905.3 | -11963.1 | 2524

The swaps took F1's routed setup from -161.0 to -49.1 ps and its total
from -80.3 to -12.0 ns with 262 cells and no change of footprint, but
they ran past the 200 iterations that the ECO sets (the resizer's count
goes on across its endpoints) at about 6 seconds an iteration, and the
stage had not ended after 40 minutes. F1's hold misses (-46.5 ps at FF)
would then send it to the buffer path and a whole detailed route, so the
trial was stopped there. The ECO's time on a routed layout is not yet
bounded.
