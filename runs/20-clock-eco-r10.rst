Run 20: hold at the flops' clocks, the reset synchronizer's clock slew, R10 and R10c
====================================================================================

R9 (run record 19) routed the mended RTL of e8613b1 clean, but its ECO
left hold at -11.3 ps at FF on the flow's extraction, and the command's
slack check failed on it (-3.7 ps at FF). This record covers the ECO
changes of this session and the runs that judged them. R10 and R10c
kept R9's stages through routing by content key in a copied build
folder (the stage keys are content hashes, and no input of those stages
changed), so neither is a run from an empty folder.

The hold miss
-------------

R9's worst hold path ran from the port scan_in[6] through a hold buffer
(BUFx2) and a wire buffer (BUFx16f), both at RVT already, to the SI pin of
u_solver.g_lane[2].u_lane.u_store.g_entry[13].g_slot[3].value[4]. A port
path has no launching flop, and its budget counts from the clock's mean
arrival, so only an earlier capture mends it. In the command's report
the data arrived at 361.7 ps against a capture at 352.7 ps plus 8 ps of
uncertainty and 4.7 ps of hold time; the flow's report had the same
capture but took the mean arrival 7.5 ps earlier (289.9 against 297.4
ps), which is why the flow read -11.3 ps and the command -3.7 ps.

Trials on R9's final database (a session of its own, not in the flow):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Trial
     - The scan_in[6] path at FF
   * - as routed
     - -11.28 ps
   * - the capturing flop's slot buffer, its slot root buffer and its
       clock gate at SLVT (from LVT), extraction read again
     - -6.70 ps, setup unchanged at +7.50 ps
   * - the same trials without reading the extraction again after each
       swap
     - not usable: a swap and its undoing left the path at -7.70 ps, not
       -11.28, since a swap drops the net's extracted parasitics

So every trial in the flow reads the extraction again, at about a
minute and a half each.

The ECO step (adb40b2)
----------------------

The ECO's clock step, which tried only the launching flops' clock
buffers at slower thresholds and judged them by the worst hold slack,
now also tries the capturing flop's clock cells, from its leaf up to four
levels, at faster thresholds, and judges each trial by the total
negative hold slack: a trial stays only where the total rises, the worst
does not fall and setup stays at the ECO's setup margin (5 ps) or at
what it was if that was less. In R9 the one launch buffer tried could
not count as better, because the port path held the worst slack.

R10
---

R10 is ``make signoff`` in the checkout of adb40b2 with R9's build folder
copied, started at 03:29:26 with the Makefile's thread counts; the
stages through routing were kept, and the ECO, the final layout, the
views and the command's run were redone. CI ran beside its ECO (below).

- ECO: the same 124 setup swaps and 165 hold swaps as R9, then five
  clock cells to SLVT in five trials: the slot buffer, slot root buffer,
  clock gate and leaf buffer above the scan_in[6] path's flop (-11.3 to
  -4.9 ps on the flow's extraction) and clkbuf_leaf_28_u_solver.engine_clk,
  which mended the two queue_data scan links (-3.0 and -1.5 ps); 292
  swaps in all, about 27 minutes (03:31 to 03:58).
- Final layout, the flow's extraction: setup +7.5 ps at SS, hold +11.3
  ps at SS and -0.8 ps at FF.
- The command (excerpts, r10-signoff.txt): SIGNOFF FAIL, 26 checks
  passed. slack passed, 42 of 42: worst setup +7.50 ps (func, SS), worst
  hold +1.37 ps (FF, queue_data[0][26] to queue_data[3][23]), +4.87 ps at
  TT. clocks failed, 14 of 16: clock-pin slew 62.098 ps at TT against
  60 ps in func and shift, u_rst_core.rst[14]/CLK, 4 of 14,142 pins.
  mutants open on its 'tool:' row (23 of 30, the same seven survivors).
- The project's checks on the layout: the clock check failed on the same
  four pins (62.1 ps at TT); skew 57.4 ps at TT; SLVT 16.7% of 109,237
  cells; utilization over the L 49.0%; power idle 6.7% and partial 28.2%
  of full load (excerpts, r10-power.txt); gated flops 98.2%; scan flush,
  netlist traces (10 of 10 runs) and routing passed.
- The views at SS, TT and FF, written one session a corner, and the
  model check: every checked arc within its limit at each corner, and the
  check failed, as it must, on the FF model timed at SS.
- The same four pins were over 60 ps on R9's layout: R9's own layout
  checks, which finished after its record was written, read 62.1 ps at TT
  there too. The ECO did not cause it.

The clock slew
--------------

The four flops (u_rst_core.rst[5], [6], [13] and [14]) sit at x = 77 to
80 um, y = 74 to 77 um. Their leaf buffer, clkbuf_4_4__f_clk_regs, a
BUFx12 at LVT, sits at (141.7, 79.1) um, 64 um east, beside its other
two loads; the tree builder made that leaf, and neither the tree stage
nor global route changed it. The tree stage splits a clock net whose pin
is over 60 ps at SS on the estimated wires, but the estimate was short:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - u_rst_core.rst[14]/CLK
     - SS
     - TT
     - Read in
   * - the tree's database, placement estimate
     - 53.6 ps
     - 48.6 ps
     - a session of its own on R9's 4_cts.odb
   * - the final layout, extraction
     - 67.0 ps
     - 62.1 ps
     - the same, on R10's 6_final.odb and 6_final.spef
   * - the final layout with the leaf buffer at SLVT
     - \-
     - 60.7 ps
     - the same

A faster driver is not enough: the slew is the wire's. Two changes
followed.

- In the flow, tried at d0d3150 and d29e617 and taken out at de88315
  (below): flow/eco_clock.tcl, the ECO's first
  session, runs the tree stage's split on the routed layout's extraction
  at 62 ps at SS (the four pins read 67.0 there; the next ones, 61.5 ps
  at SS, read 57.0 at TT). It places a copy of the leaf buffer beside the
  group, legalizes the copy with every other cell held, takes the wires
  off the three nets whose pins changed, routes them again, and puts
  filler back. The swap sessions start from its database.
- Trial T1 (not in the flow): the tree stage's split at 50 ps instead of
  60, from R9's placement, to global route.

R10b and R10c
-------------

R10b was ``make signoff`` at d0d3150 in R10's folder. Its clock session
found the 4 pins over 62 ps, split one net (clksplit_51), and freed the
nets clknet_3_2_0_clk_regs, clknet_4_4__leaf_clk_regs and
clksplit_51_net. Detailed routing then ran pin access over the whole
block (8 minutes) and its first iteration over every region; 12 minutes
in it stopped with DRT-1231 on
u_solver.g_lane[2].u_lane.u_store.g_entry[4].g_slot[0].value[21]/SE, a
net the split did not touch, as the flow's closing notes warn. The run
ended at 05:37:51 with exit status 2.

R10c, at d29e617 in the same folder from 05:42, frees such a net too and
routes again, at most four times.

Its clock session found the same four pins and freed the same three
nets; detailed routing ran pin access over the whole block again (8
minutes), and its first iteration read 0 violations at 10 and 20% of
the block, then 1,436,506 at 30%, with DRT-1231 again on the same SE pin.
That is the failure that ended hold buffers on the routed layout in R4b
to R4d (1,432,584 markers, run record 15). R10c was stopped at 06:12:04
before its retry, and the split on the routed layout was taken out of
the flow again (de88315): the ECO starts from the routed database as at
adb40b2, so R10 is the layout of that flow (the tree stage has
changed since, after trial T1 below). Why this
router, given three nets to route, works over the whole block and
breaks it was not worked out.

Swaps alone do not reach the limit. On R10's final layout, read at TT
(a session of its own, extraction read again after each set of swaps):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Swaps
     - Worst of the four pins at TT
   * - none
     - 62.10 ps
   * - the leaf buffer at SLVT
     - 60.74 ps
   * - and the buffer's other load, clkload2, at RVT
     - 60.73 ps
   * - the leaf buffer and its parent, clkbuf_3_2_0_clk_regs, at SLVT
     - 60.74 ps
   * - the leaf buffer and its parent at SLVT, clkload2 and the four
       flops at RVT
     - 60.36 ps

So R10's clocks miss can only be mended where the tree is built.

Trial T1
--------

T1 is the tree stage and global route from R9's placement, in another
copy of R9's folder, with runs/t1-cts.diff: the split at 50 ps at SS
instead of 60, started at 05:03 beside R10b and R10c (its global route at
a lower priority from 05:46 to 06:12). At the tree stage it split 19, 5,
1 and 1 nets in its four rounds (R9: 12, 3, 1 and 0), and the balance
took clk's spread from 125.3 to 56.0 ps (R9: 123.0 to 55.7). After the
tree's repair, the flow's summary read setup -10.1 ps at SS (TNS -0.34
ns, R9 -0.36), hold +3.9 ps at SS and -10.7 ps at FF (TNS -0.33 ns;
R9: +21.8 and -4.5 ps, TNS -0.039 ns); both runs' hold repair stopped at
its cap of 3,314 buffers (RSZ-0060). On the tree's estimate at SS the four
synchronizer flops now read 14.8 ps (R9: 53.6), and the worst register
clock pin 49.0 ps (u_solver.lane_chol/CLK).

Its global route (05:38 to 06:46, at 14 threads, beside R10b and R10c)
gave, in the flow's summaries at SS and FF with scan_en free:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point in global route
     - T1
     - R9
   * - Before the repairs
     - setup -53.3 ps; hold -5.1 ps at SS, -13.7 ps at FF
     - -59.0 ps; +3.7 and -13.0 ps
   * - After setup repair
     - -21.4 ps; -13.2 ps at FF
     - -13.9 ps; -16.6 ps
   * - After the threshold swaps
     - -1.5 ps; -1.1 ps at FF
     - -8.9 ps; -2.9 ps
   * - After hold repair (465 buffers at 434 endpoints; R9 381
       endpoints)
     - -4.0 ps; +2.3 ps at FF
     - -8.3 ps; +1.9 ps
   * - After the clock balance (rounds of 9, 6 and 0 buffers; the first
       widened the spread from 60.1 to 61.5 ps, the end 58.7 ps)
     - setup -6.4 ps (TNS -0.023 ns); hold -0.1 ps at SS, -4.5 ps at FF
       (TNS -0.068 ns)
     - -16.0 ps (TNS -0.023 ns); -4.2 and -7.0 ps (TNS -0.162 ns); spread
       56.8 ps
   * - Overflow
     - 0
     - 0

T1 is better than R9 at global route in setup (by 9.6 ps) and in hold at
both corners, with no overflow, and it removes the cause of R10's clocks
miss on the tree's own estimate. Its change is therefore in the flow
(4e884d3). It was judged at global route only: its
detailed route was started at 06:49 in T1's folder and was still running
when this record was closed (pin access about 8 minutes; violations
34,124 after the first iteration in 39 minutes and 4,988 after the
second in 44, against R9's 32,557 and 5,092; the third was under way at
08:30), so its routed clock slew, its routed
timing and its time are not known; the margin of the other clock pins
to 60 ps at TT after routing (49.0 ps at SS on the estimate, against
R9's 13.4 ps gap between estimate and extraction on the synchronizer's
64 um net) is not known either. The balance's first round again widened
the spread, as in R9 and X1.

CI at adb40b2
-------------

``bash .ci/run`` in a fresh clone of adb40b2 with an empty HOME, beside
R10's ECO, from 03:31:40 to 03:48:38: passed (exit status 0) in 16
minutes 58 seconds. The APB unit bench passed at seeds 1 to 3; the
command's groups gave design 14 of 14, bench 14 of 14, coverage 3 of 3,
mutants open on its row, lock not applicable in a clone; the flow through
global placement, ``--early`` (placement, constrained, exceptions and sdc
passed) and the floorplan check passed.

``bash .ci/run`` in a fresh clone of 4e884d3 with an empty HOME, beside
T1's detailed route (at a lower priority while CI ran), from 06:53:08
to 07:20:05: passed (exit status 0) in 26 minutes 57 seconds, with the
same groups and results as at adb40b2. The commits after 4e884d3 change
only records and documents.
