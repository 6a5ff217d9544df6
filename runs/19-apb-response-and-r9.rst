Run 19: the APB response flag through a core reset, and R9 from an empty build folder
======================================================================================

The fault
---------

The core's reset set the APB response flag (``u_apb.u_regs.response_error``)
on every clk edge while rst was high. That included the edges after the
acknowledge of an access that the core had already answered had flipped,
while it was still crossing into pclk. The bridge samples the flag, and
selects all 32 bits of its read data with it, on the pclk edge that sees
the acknowledge back; with the clocks asynchronous, nothing kept the clk
edge that changed the flag out of that edge's window. A read could then
return a word with some of its ones cleared and pslverr low.

The bridge's other crossing words were read for the same pattern:
response_rdata changes only on the edge that flips the acknowledge (the
access and table-answer branches are the two branches that flip it, and
in reset the acknowledge flips whenever a request is outstanding), and
the holding registers change only when the bridge launches, which it
does only with the pair equal.

The mend (e8613b1)
------------------

In reset the flag is now set only when the reset drops an access
(``request != acknowledge``), on the edge whose acknowledge flip answers
it. The sign-off configuration's qualified crossing for the response
words ('held while the toggle crosses; read only after the synchronized
toggle changes') is now true of the flag as well; the entry itself did
not change.

The test (68f4527)
------------------

The APB unit bench gained a monitor and a task. The monitor fails when
the flag or the word changes between the acknowledge's flip and the
pclk edge on which the bridge takes the answer or drops it on seeing the
core in reset. The task reads INFO 40 times with rst rising 1 to 40 clk
cycles after the core's answer; each read must end with INFO and no
pslverr, or with pslverr and zero.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - ``sh tb/unit/apb_run.sh DIR SEED`` with the new bench
   * - before the mend (e8613b1^)
     - seed 1 fails 105 checks, each 'response changed from 0... to
       1... while its acknowledge crosses': 26 in the new task, 79 in
       the existing rst sweeps, which land rst_n in every clk cycle of
       a transfer but had checked only the outcome
   * - after the mend (e8613b1)
     - seeds 1, 2 and 3 pass with 7,417, 7,395 and 7,430 checks; in the
       new task rst was high while an answer crossed in 26 or 27 of the
       40 reads, and 7 of the 40 ended with pslverr and zero (the bridge
       saw the core in reset first), 33 with INFO
   * - the top-level bench at e8613b1
     - ``signoff run --only bench,design,coverage``: bench 10 of 10
       runs, design 14 of 14, coverage passed

``make apb-test`` runs seeds 1 to 3 and ``make ci`` runs it.

The documents (2181cb7)
-----------------------

The outcome of an access that is waiting when rst_n falls is written
from the mended design: it may take effect and may still end with
pslverr. The other points of the documents issue are written as asked;
the bounds at each lane count come from scripts/lane_figures.sh, which
builds the top-level bench at a given LANES with two monitors and runs
its ten runs. On the RTL of e8613b1 it printed:

::

    lanes 2 first_beat_cycles 7610 set_cycles 6683 apb_access_pclk 9
    lanes 3 first_beat_cycles 5552 set_cycles 4625 apb_access_pclk 9
    lanes 4 first_beat_cycles 4502 set_cycles 3575 apb_access_pclk 9

The script fails when a figure or one of the ten runs is missing (seen on
a copy that looks for a figure the bench does not print: "lanes 3: a
figure or a run is missing", exit status 1).

R9
--

R9 is ``make signoff`` in the checkout of commit e8613b1 with an empty
build folder, started at 19:55:50 with the Makefile's thread counts
(NUM_CORES 10, ROUTE_CORES 14, SIGNOFF_JOBS 11). The commits that landed
while it ran (68f4527, 2181cb7) change the APB unit bench, the CI
target, the documents and a measuring script; the sub-makes that R9
starts after its flow (views, the model check, the layout checks) read
the Makefile of those commits, whose targets for them are unchanged.
Beside R9 ran, each for a few minutes in its first hour: the APB unit
bench, ``signoff run --only bench,design,coverage`` and ``--only
mutants`` at 3 threads, and scripts/lane_figures.sh.

The mutant draw did not change with the RTL: ``--only mutants`` at
e8613b1 gave the same 23 of 30 with the same seven survivors, so the
'tool:' row was retried and stands as it was.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Stage (log stamp)
     - R9 minutes
     - R8 minutes
     - Beside it
   * - Synthesis (19:59:43)
     - 3.9
     - 2.7
     - the APB bench, the bench, design and coverage groups
   * - Floorplan (20:03:09)
     - 3.4
     - 2.8
     - scripts/lane_figures.sh
   * - Global placement and scan stitching (20:09:36)
     - 6.5
     - 4.5
     - the mutants group at 3 threads
   * - Placement repair (20:19:09)
     - 9.6
     - 5.4
     - the mutants group
   * - Clock tree, balance and repair (20:43:10)
     - 24.0
     - 19.4
     - alone
   * - Global route with its repairs and balance (about 22:03)
     - about 80
     - 31.3
     - alone
   * - Detailed route and filler (00:41:28)
     - about 158
     - 75.4
     - alone
   * - ECO on the routed layout (01:10:54)
     - 27.4
     - 20.8
     - CI from 00:43:58 to 01:07:23
   * - Final layout and extraction (report 01:23:06), GDS
     - 12.2 to the report
     - 8.6
     - alone

Flow figures (the flow's summaries at SS and FF, func, scan_en free):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - R9
     - R8
   * - After placement repair
     - setup +2.3 ps
     - \-
   * - After the tree
     - setup -10.1 ps (TNS -0.36 ns); hold +21.8 ps at SS, -4.5 ps at FF
     - -16.8 ps; +15.4 and +7.1 ps
   * - Global route before the balance
     - setup -8.3 ps (TNS -0.035 ns); hold +1.9 ps at FF; clk's spread
       60.3 ps
     - +2.3 ps; +6.7 ps; 83.7 ps
   * - After the balance (rounds of 8, 2 and 1 buffers; the second
       widened the spread from 57.4 to 58.3 ps)
     - -16.0 ps (TNS -0.023 ns); hold -4.2 ps at SS, -7.0 ps at FF;
       spread 56.8 ps
     - -16.3 ps; -4.0 ps at FF; 54.8 ps
   * - Detailed route, violations after each iteration
     - 32,557, 5,092, 3,740, 91, 11, 5, 5, 0
     - 35,999, 4,249, 153, 3, 0
   * - Routed, extracted, before the ECO
     - setup -36.7 ps (TNS -0.106 ns); hold -6.4 ps at SS, -11.3 ps at
       FF (TNS -0.202 ns)
     - -15.1 ps; -12.0 and -9.3 ps
   * - After the ECO
     - setup +7.5 ps (124 cells to a faster threshold); hold -11.3 ps at
       FF (TNS -15.9 ps) and -6.4 ps at SS after 165 cells to a slower
       threshold; 0 slew and 0 capacitance misses
     - +5.9 ps; +0.6 ps at FF

The ECO's hold rounds stopped at the path from scan_in[6] to
u_solver.g_lane[2].u_lane.u_store.g_entry[13].g_slot[3].value[4]/SI
(-11.3 ps in each of its three rounds): the path runs from the port to
the flop's scan input, so no cell on it can go to a slower threshold,
and hold buffers on the routed layout are off. R9 therefore misses hold
on the flow's own extraction, and its sign-off is not expected to pass.
Why R9's placement put that flop so close to its port, and why the
second detailed-route iteration converged so much worse than R8's, was
not looked into. The stages ran 20 to 80% slower than R8's before the
tree, with short runs beside them, and global and detailed route took
more than twice R8's time alone; R9 is over the five hours that a run
from an empty folder may take.

The command's run on R9's final layout began about 01:25. By 01:55,
when this record was closed at the session's six-hour mark, it had
printed (excerpts, r9-signoff-partial.txt): lock, design, placement,
size, structure, bench, grid, coverage, crossings, equiv, lvs,
electrical, parasitics, corners, macros, power, gatesim and ir passed;
slack failed, 40 of 42 items, with hold -3.7 ps at FF in both func and
shift on the path from scan_in[6] to the same SI pin (3 of 29,279
endpoints miss, by 8.3 ps in all). Its other checks (among them routing,
drc, rtl, clocks and mutants), its verdict, the views and the project's
layout checks are not known here; the run was left to end with the
session.

CI at 2181cb7
-------------

``bash .ci/run`` in a fresh clone of 2181cb7 with an empty HOME, beside
R9's ECO, from 00:43:58 to 01:07:23: passed (exit status 0), in 23
minutes 25 seconds. It ran the new ``make apb-test`` (three seeds
passed) and the command's groups (design 14 of 14, bench 14 of 14,
coverage 3 of 3; mutants open on its row; lock not applicable in a
clone without the lock's source), the flow through global placement,
``--early`` on that database (placement, exceptions, constrained and sdc
passed) and the floorplan check with its negative tests.
