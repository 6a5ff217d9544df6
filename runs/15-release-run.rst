Run 15: R2 to R4, the cause of R1's slow detailed route and the release run
==========================================================================

R1 (run record 14) was stopped in detailed routing with 2,455 markers
left. That record put the blame on the lane boxes' density, without a
map of the markers. This record reads the marker report, tries larger
boxes twice, and starts the release run R4.

What R1's markers were
----------------------

The report that R1's router wrote after its sixth iteration was tallied
by scripts/drc_markers.py (runs/excerpts/r1-drt-markers.txt):

- 2,393 of the 2,455 markers touch a clock net, and 2,306 of them are
  'Rect Only' on M4 (1,207 in all on that layer) and M5 (1,125).
- Most lie in the three lane boxes, where the gated branches of the
  tree run (the excerpt's map of 20 um tiles).

Clock nets that drive other tree cells carried a trunk rule of twice the
width and twice the spacing on M4 to M7 (1,239 of 2,348 clock nets). The
technology's width tables (LEF58_WIDTHTABLE) allow on M4 and M5 only
0.024 um and then 0.12, 0.216 um and up, and on M6 and M7 only 0.032 um
and then 0.16 um and up. A wire of 0.048 or 0.064 um is therefore not a
legal width on any of the four layers, and the router cannot clear those
markers. F1, which routed in 73 minutes, had no such rule.

The rule now doubles the spacing only and keeps each layer's own width
(commit b4c0049, flow/global_route_layers.tcl). The lane boxes' density
(63 to 64% at global route against 42 to 45% on F1) is still there, and
still makes the first iteration's marker count higher than F1's.

Larger lane boxes
-----------------

Two runs tried to lower that density before the trunk rule was found.
Both failed in global placement and were stopped there:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Boxes
     - Global placement
   * - R2 (06e2aef)
     - Over the whole west arm, 2.7 um apart, with no band for the shared
       logic; each lane at 51 to 55% of its box
     - Routability estimate 3.85 against R1's 1.01, wire length
       7.19e9 against 5.21e8 at the second timing-driven pass, and a
       repair of 7,568 um2 in that pass; stopped by hand after 47 minutes
   * - R3 (b4c0049)
     - R1's boxes, with the north box reaching the west strip (its lane
       at 52.5%, the others at 65 to 66%)
     - Stopped on its own with GPL-0307 (divergence in one region) after
       4 minutes of global placement

So the boxes stay as in R1 (commit b9124b6), and the density remains a
known weakness of the lane regions.

The ECO on a routed layout
--------------------------

The ECO ran twice more on F1's routed database, on 4 threads, beside the
runs above:

- With the swaps on the worst endpoint only (no share of the other
  endpoints), setup went from -161.0 to -40.2 ps (TNS -80.3 to -13.3 ns)
  with 1,236 cells swapped, none back at its own size, and 4 swaps taken
  back for hold. The whole stage, extraction included, reached its hold
  step in 23 minutes, so the swap step is now bounded.
- The hold step then stopped in the design repair with RSZ-0074 ("Failed
  to build tree from global routes", on a net it had not touched) inside
  the incremental window. The design repair was taken out of the hold
  step.
- A trial of the new hold step on the same database (hold repair inside
  the incremental window, new cells legalized with every other cell
  locked, then detailed routing of the changed nets only, every other
  net's wires kept) ran to the end: 101 hold buffers (its cap was set to
  0.05% of the cells for the trial, and reached), 264 nets changed, and
  277, 10, 9 and 0 markers after four iterations. Pin access took 22
  minutes and the routing 32, on 4 threads. F1's earlier attempt to keep
  the unchanged nets' wires had met 1,436,024 markers in its first
  iteration; which of its differences caused that was not worked out.

R4, the release run
-------------------

R4 is one ``make signoff`` in an empty build folder, started at 06:26 on
commit b9124b6 with 10 flow threads and 14 for the route stage.
Nothing else ran in that folder. The ECO trials on F1's database (4
threads) ran beside it until 07:03.

Through the tree R4 repeated R1 exactly (the same tree report, line for
line), since only comments of the lane-region script changed before
global route. Global route then ran with the spacing-only trunk rule and
G4's order of repairs:

.. list-table:: End of global route, SS unless named
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R1 (old rule and order)
     - G4 (R1's tree)
     - R4
   * - Setup, worst slack
     - -69.9 ps
     - -14.6 ps
     - -8.3 ps
   * - Setup, TNS
     - -13.5 ns
     - -0.40 ns
     - -0.12 ns
   * - Hold at SS / FF
     - 23.7 / 9.1 ps
     - 24.0 / 2.1 ps
     - 24.4 / 2.9 ps
   * - clk's registers, spread
     - 54.8 ps
     - 54.5 ps
     - 60.0 ps (483.5 to 543.4 ps)
   * - Global-route overflow, use
     - 0, 23.2%
     - 0
     - 0, 23.18%

At global route the resizer's setup repair inserted 97 buffers and
resized 1,102 cells (1,063 of them to a faster threshold, 39 to a larger
size), hold repair inserted 245 buffers, and the threshold swaps then
changed 382 more cells (the resizer's counts, 1,102 and then 1,484).

Detailed routing, on 14 threads, met 36,129 markers after its first
iteration (25 minutes, peak 18.6 GB), against 50,251 on R1 and 30,462 on
F1.
The next iterations left 5,049, 4,079, 132, 4 and 0 markers, against
R1's 11,939, 10,550, 4,071, 2,842 and 2,455 and F1's 4,664, 3,494, 138, 1
and 0. The route stage took 130 minutes in all (pin access 6, then about
25, 35, 35 and 25 minutes for the first four iterations), with a peak of
21.2 GB, and ended at 10:17 with no marker left
(scripts/drc_markers.py on its report: 0).

ECO
---

On the extraction of the routed layout R4 started its ECO at -21.8 ps of
setup at SS (70 endpoints, TNS -0.28 ns), with hold -0.1 ps at SS and
-0.6 ps at FF (one endpoint each). Threshold swaps on the worst endpoint
changed 419 cells, none back at its own size, and took setup to +5.8 ps;
one swap was taken back for hold. With hold still at -0.6 ps (scan_en
free), hold repair inserted 6 buffers, and hold went to 22.9 ps at SS
and 5.1 ps at FF, with setup still +5.8 ps, on the routed layout's
extraction with the new nets estimated from placement. No slew or
capacitance miss was reported. Twelve nets changed; detailed routing of
those nets, with every other net's wires kept, followed.

That route stopped seven minutes in with DRT-1231, "Pin
u_corr_eval.frac4_q\[0\]/SE does not have access point", a scan enable
pin on a net of 21 pins that the ECO had not touched. The ECO then fell
back, as written, to clearing every signal wire (109,286 nets) and
routing the whole block again, which would have taken over two hours. It
was stopped at 10:44. The ECO now clears the wires of the net named in
that message too and routes again, at most three times, before it falls
back (commit c4867be).

``make signoff`` was then started again in the same build folder on
commit c4867be (R4b). Every stage from synthesis to route kept its
database, since the content of its inputs had not changed, so R4b's
results up to the routed layout are R4's, and a run from an empty folder
on c4867be would give the same ones. The ECO and every later stage ran
on c4867be.

In R4b the ECO repeated R4's figures to the same swap and buffer counts.
Its route of the changed nets stopped again on the same pin, and the
second try, with net19349's wires cleared, passed that point but met
1,432,584 markers at 30% of its first iteration, as F1's earlier try to
keep the unchanged wires had (1,436,024). The trial on F1's database
that reached 0 markers had no stop and no second try in its session.
What makes the router count kept wires as markers was not found. R4b was
stopped at 11:43.

Hold buffers on the routed layout are now off (commit b112ddf,
WCG_ECO_HOLD_BUFFERS = 0): after the swaps the ECO keeps the routing and
reports a hold miss, here -0.6 ps at FF on one endpoint, which stays
open. ``make signoff`` ran again in the same folder on b112ddf (R4c),
once more keeping every stage through route.

R4d and the final layout
------------------------

R4c's ECO wrote its database and then stopped on a ``return`` outside a
procedure, in the branch that keeps the routing, which no run had taken
before. After that fix (commit 8093dcb) ``make signoff`` ran once more in
the same folder (R4d, 11:59), again keeping every stage through route.
Its ECO took 9 minutes (the same 419 swaps, one taken back, hold -0.6 ps
at FF on the ECO's estimate, left) and the final stage 11 minutes.

The flow's own report on the final layout's extraction
(runs/excerpts/r4-final.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Setup, worst slack
     - +10.6 ps, TNS 0
     - +272.9 ps
   * - Hold, worst slack
     - +6.3 ps
     - +1.7 ps

So the hold miss that the ECO estimated (-0.6 ps at FF) does not appear
on the final extraction. These are the flow's figures, not the command's.

The views were written at SS, TT and FF, and both modes' constraints
came out plain. The model check held each corner's nine arcs, rise and
fall, to the layout within 1.7 ps (SS pclk to prdata[15]).

The floorplan check of the layout checks failed with ORD-0054 reading
3_place.odb, and the backend check after it in the same make call did
not run. The views target, started beside the layout checks, walks the
stage chain again, and the placement target's copy of 3_place.odb ran
(12:19) while the check read it. The check, run by hand on the same
database afterwards, was clean: every named lane cell in its box, 0
cells off the rows, eight chains of 2,005 (six), 2,000 and 86 flops.
The placement target now copies only when the content differs; the
backend check was started by hand at 12:29.

The project's checks on the final layout, run beside the command's run
(runs/excerpts/r4-clock-layout.txt; the clock and layout scripts by hand,
since the run's backend check did not start):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, func mode
     - SS
     - TT
     - FF
   * - clk at its 14,033 registers
     - 436.0 to 500.4 ps
     - 326.5 to 383.1 ps
     - 262.5 to 316.7 ps
   * - Core skew (limit 80 ps)
     - 64.3 ps
     - 56.6 ps
     - 54.2 ps
   * - Clock-pin slew (limit 60 ps at TT)
     - \-
     - 49.3 ps, none over
     - \-

Against E1l's 81.2 ps of skew at SS and 100.9 ps of clock-pin slew, and
the plan's 650 ps of insertion delay at SS, the shallow tree holds on
the routed layout. The final layout has 110,760 cells, 14.5% of them
SLVT, at 49.3% utilization over the L; 98.2% of the flops sit behind
clock gates; and ``make netlist-traces`` found every output of the final
netlist equal to the RTL's in every cycle of the ten runs after reset,
with its broken copy failing as it must.
The scan flush of the layout checks shifted every one of the eight chains
of the final layout with no wrong bit (SCAN PASS).
The power report on the final netlist with its tree and extraction, at
TT from the bench's activity (runs/excerpts/r4-power.txt): full load
20.695 mW of standard cells, partial load 28.1% and idle 6.5% of it,
against targets of 40% and 15%. It was run by hand beside the layout
checks' own copy, which had not finished when this was written.
