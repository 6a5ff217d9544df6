Run 07: ECO on the routed layout (E1)
=====================================

Why
---

B3's tree was balanced, and its timing repaired, with parasitics
estimated from placement. On the routed and extracted layout (run 06)
the registers of clk spread over 113.9 ps at SS instead of 58.2 ps, setup
fell from -16.3 ps after the tree to -123.6 ps, and hold from -69.0 to
-92.5 ps. A new tree would again be judged on an estimate, so the last
repairs are made on the routed database with its own extraction.

The stage
---------

``make eco`` runs the ECO through the flow's environment (settings in
flow/eco.mk) in two stages. ``eco-repair`` (flow/eco_repair.tcl) reads
5_route.odb and writes the repaired, unlegalized 5_4_eco_repaired.odb;
``eco`` (flow/eco.tcl) legalizes and routes it into 5_4_eco.odb, which the
final stage takes in place of the flow's fill step. The split came after
E1i (below), so that a new routing attempt keeps the three hours of
repairs. In order:

0. nets that bear a port's name without carrying the port are renamed
   (scan_out[0], run 06);
1. the routed layout is extracted and the SPEF read at both corners;
2. the tree is padded on the extracted arrivals with the balancing script
   of the tree stage (BUFx4 chains at the load pins of early subtrees,
   45 ps window at SS), in rounds until no pin qualifies;
3. the extraction is read again, reduced, and design repair, setup repair
   (the worst 1% of the endpoints) and hold repair (4,400 iterations, 4%
   buffer cap, scan inputs included, 10 ps margin) follow; nets that they
   change are estimated from placement; each hold endpoint still below
   zero then gets a BUFx2 at its pin where setup keeps 40 ps;
4. new and resized cells are legalized with every other cell locked;
5. every net whose pins changed or moved loses its wires, every other net
   loses its guides, the incremental global router gives the changed nets
   guides, and detailed route and antenna repair follow;
6. filler cells and supply connections.

Eight trials ran in this session; each but the last was stopped:

- E1a was stopped early to add the port-net renaming above.
- E1b stopped in repair_design on EST-0104 (inconsistent parasitics
  state) after the padding: the padding edits the database outside the
  resizer. The full placement estimate is now made after the padding,
  which clears that record, and the extraction is read over it.
- E1c stopped in repair_timing on GRT-0703 (no routing segment at a pin),
  with the incremental global router running from the start. It now
  starts only after the repairs, once the changed nets' wires are gone;
  each changed net is marked for it by taking one pin off and on again.
  A trial on 5_route.odb with 29 such nets gave all 29 guides in 10 s.
- E1d and E1f ran setup repair on 10% of the failing endpoints, as after
  the tree. With the extracted parasitics it took about 6 s an iteration
  (2.6 s after the tree) and had reached -49.7 ps (E1d, 190 iterations)
  and -43.2 ps (E1f, 183 iterations) when each was stopped for time. The
  stage now repairs the worst 1%. A cap on iterations (-max_iterations
  120) did not stop E1f at 120 and was dropped.
- E1e read the extraction reduced from the start. A padded net then lost
  its model and its registers came 140 ps early, so the padding ran on
  wrong arrivals (spread 209 ps after the first round). The padding now
  reads the whole networks, and only the repairs read them reduced, which
  gives the same slack.
- E1g ran to the end of hold repair and was stopped there (below).
- E1h, with the present flow/eco.tcl and flow/eco.mk, was started at the
  end of the session and stopped unfinished, in setup repair, when the
  session landed.

Padding
-------

E1g (the same in E1c to E1f):

::

    Clock balance ECO, extracted: 14029 sinks of clk, 718.4 to 832.3 ps at the slow corner, spread 113.9 ps
    Clock balance ECO round 1, 17 buffers: 14029 sinks of clk, 731.0 to 826.9 ps at the slow corner, spread 95.8 ps
    Clock balance ECO round 2, 15 buffers: 14029 sinks of clk, 755.0 to 831.5 ps at the slow corner, spread 76.5 ps
    Clock balance ECO round 3, 7 buffers: 14029 sinks of clk, 776.6 to 831.5 ps at the slow corner, spread 54.8 ps
    Clock balance ECO round 4, 0 buffers: 14029 sinks of clk, 776.6 to 831.5 ps at the slow corner, spread 54.8 ps

Timing after each step of E1g, from the stage's own summaries
(flow/timing_summary.tcl, func mode, extracted parasitics; the repairs'
new nets estimated from placement):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - SS setup WNS / TNS
     - SS hold WNS / TNS
     - FF hold WNS / TNS
     - FF setup WNS
   * - B3 routed, extracted
     - -123.6 ps / -48.0 ns
     - -92.5 ps / -48.3 ns
     - -79.5 ps / -61.4 ns
     - 192.6 ps
   * - after 39 pad buffers
     - -92.1 ps / -26.0 ns
     - -85.6 ps / -44.9 ns
     - -84.6 ps / -69.1 ns
     - 197.0 ps
   * - after design repair (52 buffers, 11 resized)
     - -92.1 ps / -24.7 ns
     - -85.6 ps / -45.0 ns
     - -84.6 ps / -69.2 ns
     - 197.0 ps
   * - after setup repair (1,203 Vt swaps, 46 upsized, 2 buffers, 2 clones)
     - -27.4 ps / -1.17 ns
     - -85.6 ps / -45.4 ns
     - -84.6 ps / -69.4 ns
     - 197.0 ps

Setup repair took 43 minutes on eight threads for the worst 20 endpoints. Hold repair found
8,613 endpoints; its own figures (worst slack and total negative slack
over both corners, 10 ps margin) every 500 iterations:

::

    iteration   area    worst     total
          0    +0.0%   -85.6   -69372.6 ps
       1000    +0.8%   -28.1   -34891.9
       2000    +1.3%   -17.5   -15212.1
       3000    +1.8%    -8.5    -4381.1
       4000    +2.3%    -7.1     -121.3
       4500    +2.6%    -7.1      -26.4

From iteration 4,300 on it added buffers for twenty minutes without
changing either figure, led by ``u_solver.g_lane[1].u_lane.u_scaler.
low_product[0][0]/SI``, and with a cap of 6% of the instances it would have
gone on for about an hour more. It was stopped, so this trial wrote no
database and its layout was never routed. The cap is now 4%, which the
repair's area curve reaches near its plateau, and the stage writes the
repaired database (5_4_eco_repaired.odb) before legalization.

E1i
---

E1i ran ``make final`` on twelve threads from commit d2722a3 (the single
ECO stage with the hold-leftover buffers). Extraction, padding and setup
repair repeated E1g to the figure: 39 pad buffers, skew 54.8 ps at SS,
setup -27.4 ps and -1.17 ns after repair (5_4_eco_setup.txt). Hold repair
followed E1g's curve and reached the same plateau, -7.1 ps worst and
-26.4 ps total at iteration 4,300, after 110 minutes. It then kept adding
buffers for 80 minutes with no gain (area +2.5% to +3.3%); the 4% cap
never stopped it, so the cap does not count what this repair inserts.

::

         4300 |       1 |      63 |            0 |    +2.5% |  -7.102 | -26.418 | u_solver.g_lane[1].u_lane.u_scaler.low_product[0][0]$_DFF_P_/SI
         6030 |       1 |     616 |            0 |    +3.3% |  -7.102 | -26.418 | u_solver.g_lane[1].u_lane.u_scaler.low_product[0][0]$_DFF_P_/SI

To try the routing steps on a real repair, the running process's database
was written out through a debugger at iteration 5,900 and the process
was stopped. That copy cannot be rebuilt by the flow and serves only as
a diagnostic. It held 6,341 new and 1,245 resized instances, which
legalized with a largest move of 14.3 um and no HPWL change. The wires of
8,878 changed nets were removed. The detailed router's first iteration
then ended with 3.2 million violations and a stream of internal
``bp.y() >= ep.y()`` errors, and the trial was stopped.

::

    ECO: 6341 new and 1245 resized instances to legalize
    ECO: wires removed from 8878 changed nets, 6341 new nets to route
        Completing 100% with 3202479 violations.

5_route.odb keeps guides on all 106,281 routed nets, and the detailed
router routes every net that has guides again. On 5_route.odb, with the
wires of 30 nets removed and the guides of the other 106,251 cleared,
the first iteration left 27 violations (pin access 8.7 minutes and the
iteration 6 minutes, on ten threads). flow/eco.tcl now clears the guides
of every net that keeps its wires before the incremental global route.
That was not the whole cause, though. The diagnostic copy, routed again
with the guides of its 97,402 unchanged nets cleared, ended the first
iteration with 3,202,755 violations, as before, and was stopped. For
comparison, B3's full detailed route ended its first iteration with
21,086. The cause is not found. Two candidates are the copy itself,
written from a process stopped at an arbitrary point, and the 7,586 new
and moved cells, which land in former filler sites that routed wires of
unchanged nets may cross on M1 and M2. A further trial used the stage's own steps 4 and 5 on 5_route.odb
after 300 BUFx2 had been inserted at register inputs across the chip.
The 300 cells legalized, the wires of 273 changed nets were removed and
the guides of 106,008 others cleared, and the first iteration ended
with 1,351 violations, falling to 1,071 partway through the second, when
it was stopped. The routing step therefore works at that scale, which
points at the debugger-written copy, or at something that only the full
repair brings. The next step is to route E1j's own
5_4_eco_repaired.odb with a violation report after the first iteration.

Changes from E1i:

- The ECO is split into the ``eco-repair`` and ``eco`` stages.
- Hold repair stops after 4,400 iterations (WCG_ECO_HOLD_ITERATIONS),
  just past the plateau of E1g and E1i.
- The guides of unchanged nets are cleared before routing (needed, but
  not enough on the diagnostic copy).

E1j, with these changes (commit 1039efd, and 9836aba for the guides),
was started with ``make final`` on twelve threads. It wrote
5_4_eco_setup.odb after setup repair (the same figures as E1g) and was in
hold repair, at iteration 1,960 (-18.0 ps, -15.8 ns), when the session
ended and the run died with it.

E1k
---

Changes from E1j:

- The ECO has three stages. ``eco-setup`` (flow/eco_setup.tcl, settings
  in flow/eco_setup.mk) extracts, pads and repairs design and setup, and
  writes 5_4_eco_setup.odb and the extraction 5_4_eco_input.spef.
  ``eco-repair`` (flow/eco_repair.tcl) repairs hold on it and writes
  5_4_eco_repaired.odb; ``eco`` (flow/eco.tcl) legalizes and routes.
  The steps and their order are unchanged. The eco-setup stage of E1k
  and E1l was not run: its output is E1j's 5_4_eco_setup.odb, written by
  the same steps (eco_repair.tcl of commit 1039efd up to the setup
  repair), and the stage's content key was written for it by hand. A
  build from an empty folder runs the stage.
- The hold stage reads the extraction over a placement estimate, as the
  setup stage did, but without the nets that the setup stage split or
  joined (flow/spef_drop_nets.py): 107 such nets, 38 of them in the
  extraction, the others new. Read whole, the extraction gave those nets
  their old wire and pins (setup -55.7 ps). With them left out setup
  still reads -55.7 ps worst (-2.82 ns total, against -3.34 ns), on one
  path from u_solver.issue[55] into lane 1's multiplier, where the setup
  stage had ended at -27.4 ps in its own session. The difference was not
  traced further.
- Hold repair (repair_timing -hold) was to stop after 3,400 iterations,
  with a BUFx2 at each endpoint left.

E1k's hold repair ran from 05:13 to 06:43 on eight threads and passed
3,400 without stopping. It was stopped at iteration 3,470 (area +2.1%,
-1.7 ns total), with its worst endpoint,
u_mem_ports.u_pmem0.rdata[103]/SI, at -34.7 ps since iteration 560. The
resizer's source (RepairHold, read for this record) shows why neither cap
stops it: the iteration count grows by one for each endpoint, but the cap
is checked only once a pass over all failing endpoints has ended (8,613
here, some five hours at about 25 a minute on the extracted parasitics),
and the count of inserted buffers that the buffer cap reads is set back to
zero whenever a trial buffer is backed out for costing setup.

::

         3470 |       1 |     344 |            0 |    +2.1% | -34.698 | -1684.209 | u_mem_ports.u_pmem0.rdata[103]$_DFF_P_/SI

E1l
---

E1l replaced repair_timing -hold with rounds of the project's own
(flow/eco_repair.tcl, step 3b). Each round times the design once, takes
every endpoint whose hold slack, the worse of the two corners, is under
the 10 ps margin, and puts a chain of BUFx2 (RVT) in front of its pin:
one buffer for each 12 ps missing, at most three, and no more than its
worst setup slack, less the 10 ps setup margin, pays for at 30 ps each.
Scan inputs fed straight from the previous flop of their chain, most of
the failing endpoints, are mended only by a buffer at the pin.

Its first attempt took each endpoint's setup slack from the first path
group that find_timing_paths returned. For registers that the APB
crossing also reaches, that was the crossing's max-delay group (402 ps
of slack), so u_apb.u_regs.response_rdata[4]/D got three buffers and
setup fell to -87.7 ps. The stage now takes the worst over the groups;
the second attempt, from the same 5_4_eco_setup.odb, gave (the stage's
own summaries, func mode, SPEF with the new nets estimated):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - Round
     - Endpoints under 10 ps
     - Buffers
     - SS setup WNS / TNS
     - SS hold WNS
     - FF hold WNS / TNS
   * - before
     - 8,696
     - \-
     - -55.7 ps / -2.82 ns
     - -85.6 ps
     - -84.6 ps / -69.6 ns
   * - 1
     - 8,696
     - 14,908 at 8,673
     - -55.7 ps / -2.76 ns
     - -11.1 ps
     - -52.0 ps / -4.43 ns
   * - 2
     - 1,038
     - 1,402 at 1,014
     - -55.7 ps / -2.76 ns
     - 10.5 ps
     - -19.9 ps / -0.41 ns
   * - 3
     - 131
     - 150 at 107
     - -55.7 ps / -2.76 ns
     - 10.5 ps
     - -12.9 ps / -81 ps
   * - 4
     - 24
     - 0 (setup)
     - -55.7 ps / -2.76 ns
     - 10.5 ps
     - -12.9 ps / -81 ps

16,466 buffers (about 1,200 um2 of BUFx2) in ten minutes. 24 endpoints
are left under the margin because their setup slack cannot pay for a
buffer. repair_timing's area column read +2.1% at its iteration 3,470;
it does not report its own buffer count, so the two are not compared by
count. Each failing endpoint gets its own chain here, and the count
follows from the scan links (next section).

Routing the whole block again
-----------------------------

The incremental route kept the wires of unchanged nets and gave the
changed nets guides from an incremental global route that saw only their
own demand; on E1i's diagnostic copy it ended the first iteration with
3.2 million violations, for a cause not found. flow/eco.tcl now removes
every signal net's wires and guides and routes the block as the route
stage does: the platform's layer adjustments, signals on M2 to M7 and
clock nets on M4 to M7, pin access, global route, detailed route with the
route stage's 15 iterations, antenna repair. The padding and the repairs
were judged on the old routing's extraction; the new routing of the same
placement is extracted again in the final stage.

A trial of the new step on 5_route.odb with 1,000 BUFx2 inserted at
register inputs across the chip, on six threads: 1,863 nets changed;
global route 2.5 minutes with no overflow (usage 21.65%, B3 21.63%);
first detailed iteration 21,064 violations after 23 minutes (B3's full
route: 21,086).


Why hold needs thousands of buffers
-----------------------------------

A hold report on 5_4_eco_setup.odb with the extraction (func mode, scan_en
free as in the repairs), read for this record: at SS, 2,382 of the 2,600
failing hold endpoints are scan inputs (90 D pins, 128 others, mostly the
tag memory's wd_in pins). The worst scan path of that report runs from
u_req_queue.g_entry[0].data_q[45] to
u_solver.g_lane[0].u_lane.u_store.g_entry[4].g_slot[0].value[5]/SI: the
launch clock comes through the queue's entry gate (743.0 ps, early), the
capture clock through the lane's, accumulator's and store slot's gates
(875.7 ps, late). The two paths share only clkbuf_0_clk, so the
reconvergence credit is 9.4 ps, and the 5% derates on some 800 ps of
separate clock path cost about 80 ps on a path with one buffer of data.
A count on 4_cts.odb (scratch script, odb only): of 14,107 scan links,
12,004 join two flops on different leaf clock nets and 2,095 flops on the
same net. The chains were stitched by location after placement
(flow/scan_stitch.tcl), and placement mixes the gated groups, so most
links cross between separate branches of the tree.

flow/scan_stitch.tcl now takes the flops one clock net at a time (as the
net stands before the tree: a clock gate's output or the clock), nets in
the snake order of their centres, each net's flops in snake order.
Re-stitched in a scratch session on B3's 3_3_place_gp.odb, the links
between flops on different clock nets fell from 10,587 to 286 (287 clock
nets on clk, one on pclk), and the flop-to-flop distance of the links
rose from 41.1 to 72.9 mm, against 866 mm of routed wire. Synthesis,
floorplan and placement with it, run in a separate work folder on two
threads: 278 such links (flop-to-flop 69.9 mm) in its 3_place.odb, placed setup at SS -7.7 ps worst and
-41.6 ps total (P6, before it: -2.3 and -19.9 ps), the floorplan and
scan check clean and its bad-input copy caught, and ``signoff run
--early`` on the placed database passing its five groups. It is a change
to the placement stage, so it takes effect at the next run from
placement; E1l does not have it.

E1l routed and signed off
-------------------------

``make final NUM_CORES=14`` then ran the eco stage on E1l's repaired
database and the final stage. The eco stage legalized 16,561 new and
1,245 resized instances (largest move 12.7 um, HPWL +3%), removed the
wires and guides of all 106,280 signal nets (27,780 of them changed),
and routed the block: global route with no overflow (usage 22.33%),
detailed route 30,240 violations after the first iteration, 4,483 after
the second and 0 at the end, no antenna violation. The stage took about
an hour on fourteen threads, the final stage about twelve minutes. Its sign-off
run is run record 08. In short: setup -39.3 ps at SS, hold -6.2 ps at SS
and -19.7 ps at FF, skew 81.2 ps at SS, against -123.6, -92.5, -79.5 and
113.9 ps on B3; the scan_out[0] net no longer breaks the final netlist.

What is not known yet
---------------------

The padding and the repairs were judged on B3's extraction, and the
routing of the whole block moved the arrivals again (skew 54.8 ps
estimated, 81.2 ps extracted). No ECO round on E1l's own extraction has
run, so whether one more round closes setup and hold, and at what cost,
is not known. The stitching by clock net has run only to placement.

Weaknesses seen
---------------

- Setup repair with extracted parasitics takes about 6 s an iteration at
  this size, more than twice the time after the tree.
- repair_timing -hold checks its caps too late to stop (E1i, E1k); the
  stage's own rounds replace it, and they buffer each failing endpoint
  on its own, which costs more buffers than sharing one at a driver.
- The eco-setup stage's output of E1k and E1l comes from E1j under a
  content key written by hand (above); a build from an empty folder runs
  the stage itself.
- The hold stage reads setup 28 ps worse than the setup stage ended
  (-55.7 against -27.4 ps) on one path, not traced.
- Routing the whole block again costs about an hour, and its result is
  judged only after extraction.
- The padding reads arrivals with the whole extracted networks; the
  padded nets keep their extraction less the moved load pin, so the
  padded arrivals are estimates until the next extraction.
