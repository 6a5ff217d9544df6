Run 21: R11, make signoff from an empty build folder with the tree's split at 50 ps and no balance at global route
===================================================================================================================

R10 (run record 20) met the command's slack check on R9's routed layout,
but failed its clocks check on four flops of the core's reset
synchronizer, and it rested on R9's stages kept in a copied build folder.
Trial T1 took the tree stage's clock split from 60 to 50 ps, and was
judged at global route only. R11 is the first run of the flow as it
stands from an empty build folder.

Before the run
--------------

T1's detailed route, left running at the end of the last session in
/var/cache/wcg-t1, died with that session in its third iteration (20%
done, 4,988 violations after the second). Its routed result is not
known.

Both R9 and T1 read their timing at global route before and after the
clock balance there (flow's summaries, SS and FF, func, scan_en free):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Point
     - R9 (tree split at 60 ps)
     - T1 (tree split at 50 ps)
   * - Before the balance
     - setup -8.3 ps; hold +25.2 ps at SS, +1.9 ps at FF; spread 60.3 ps
     - setup -4.0 ps; hold +27.4 ps at SS, +2.3 ps at FF; spread 60.1 ps
   * - After three rounds
     - setup -16.0 ps; hold -4.2 ps at SS, -7.0 ps at FF; spread 56.8 ps
     - setup -6.4 ps; hold at FF -4.5 ps; spread 58.7 ps
   * - Time of the rounds
     - about 26 minutes
     - about 27 minutes

The rounds moved the spread by 1.4 to 3.5 ps, made setup and hold worse
in both runs, and took over a third of the stage's repair script. Commit
6600440 sets WCG_GRT_BALANCE_ROUNDS to 0 (flow/route.mk); the balance
code stays and still reports the spread.

R11
---

``make signoff`` at 6600440 in a new worktree, its build folder a new,
empty folder under /var/cache, started at 09:27:38 with the Makefile's
thread counts (10 for the flow, 14 for routing, 11 for the command).
The RTL checks ran beside the flow in its first stages; nothing else ran
on the machine.

The flow is deterministic at these thread counts. The databases of
synthesis, the floorplan and placement carry the same SHA-1 in the
flow's logs as R9's (b1b4df8240b1, a836878a80d6, c838c1521f55), and the
tree's the same as T1's (2c30b45dd11e). Global route then reads as T1's
up to the point where the balance began, and ends there:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Stage (log end)
     - R11 minutes
     - R9 minutes
   * - Synthesis (09:33:08)
     - 5.5
     - 3.9
   * - Floorplan, placement and repair (09:55:35)
     - 22.5
     - 19.5
   * - Clock tree, balance and repair (10:24:57)
     - 28.2
     - 24.0
   * - Global route with its repairs (11:22:40)
     - 57.5
     - 74.4

Global route ended with no overflow, 465 and then 43 hold buffers, setup
-4.0 ps at SS (TNS -0.029 ns), hold +27.4 ps at SS and +2.3 ps at FF,
and clk's spread at 60.1 ps on global-route parasitics.

Detailed route (13:42:55 with the filler) took 139.7 minutes (R9: about
158), with 26,955, 4,219, 3,232, 100 and 0 violations after its five
iterations (R9: 32,557, 5,092, 3,740, 91, 11, 5, 5, 0), and no antenna
violation.

The routed layout's extraction, before the ECO (the ECO's first
summary, scan_en free): setup -6.2 ps at SS (TNS -0.012 ns, 21
endpoints), hold +1.0 ps at SS and -5.6 ps at FF (one endpoint, from
u_drain.tap_data[63]/QN to the scan input of u_mem_ports.u_pmem1.rdata[17]).
R9 had -36.7 ps, -6.4 ps and -11.3 ps there.

The ECO (14:02:00) swapped 49 cells to a faster threshold for setup in
one round (setup +5.6 ps) and 5 cells to a slower one for hold in one
round (hold +4.4 ps with scan_en free); the clock step found nothing to
try, and there were no slew or capacitance misses. Its apply session
swapped the 54 cells and changed no wire. It took 18 minutes (R10: 27).

The command on R11's final layout (excerpts, r11-signoff.txt)
-------------------------------------------------------------

The command's run began after the final stage (about 14:16) and printed
its verdict at about 14:55: SIGNOFF OPEN, 27 passed, open: mutants,
none failed. slack passed 42 of 42 items (worst setup +5.58 ps, worst
hold +3.62 ps over both modes and three corners, runs/signoff.csv), and
clocks passed 16 of 16: R10's clock-pin slew miss is gone. The mutants
check caught the same 23 of 30 with the same seven survivors (6, 10, 16,
20, 21, 22, 29), so its 'tool:' row was retried in this run and stands.
runs/signoff.csv now holds R11's figures (the command's --record).

The project's checks on the same layout (build/logs of the run):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - R11
   * - Clock-pin slew at TT (scripts/check_clock.tcl)
     - at most 38.9 ps (u_corr_eval.slot11_q[1]/CLK), 0 of 14,438 pins
       over 60 ps, both modes (R10: 62.1 ps)
   * - Core skew, func
     - 70.8 ps at SS, 62.3 ps at TT, 57.8 ps at FF (R10: 63.1, 57.4,
       54.7), against 80 ps
   * - Cells and SLVT share (scripts/check_layout.tcl)
     - 109,296 cells, 18,303 SLVT (16.7%)
   * - Utilization over the L
     - 49.0% (19,494 of 39,814 um2)
   * - Gated flops
     - 98.2%, PASS
   * - Scan flush on the final database
     - PASS
   * - Netlist traces
     - 10 of 10 runs
   * - Views and the model check
     - every checked arc within its limit at SS, TT and FF; the FF model
       timed at SS fails, as it must

``make signoff`` ended at 15:00:14 with exit status 0, after 5 hours 32
minutes 36 seconds: over the five hours that a run from an empty folder
may take. R11 is the release run of release 1.1 (commit 6600440).
