Verification
============

The design is checked against a bit-exact reference model at three levels:
the model's own tests, unit benches for the solver, the request path and
the APB bridge, and the self-checking top-level testbench that sign-off
runs on the RTL, the synthesized netlist and the final netlist. The
top-level testbench was written from the interface description and the
specification, apart from the RTL.

Reference model
---------------

model/wcg_model.py implements the specification's arithmetic and writes
the test vectors through model/gen_cases.py into tests/cases/. Its tests
(model/test_model.py, run by ``make model-test``) compare the taps with a
floating-point solution of the same quantized matrices, and cover the
rounding rule, the reciprocal square root's accuracy over its whole input
range (below 2^-14.5), and the review's cases: loaded diagonals at 0, 10,
20 and 30 dB (R1), 1/l_jj well above 2 at 40 dB with slow Jakes (R2), and
the pivot floor at 5, 6 and 16 pilots with zero Doppler and zero loading
(R4). A copy of the model with truncation in place of rounding, and one
without the pivot floor, each failed these tests.

.. list-table:: Case sets
   :header-rows: 1
   :widths: 14 12 74

   * - Set
     - Requests
     - Content
   * - workload
     - 12
     - Full size (16 pilots, 48 outputs), all three profiles, 10 to 25 dB
   * - sizes
     - 16
     - Pilots 1, 4, 7, 16 against outputs 1, 12, 30, 48, odd spacings and steps
   * - snr
     - 9
     - 0 to 40 dB, slow Jakes at 40 dB, pivots in the rsqrt's middle shifts
   * - floor
     - 4
     - Zero Doppler and zero loading at 5, 6 and 16 pilots
   * - errors
     - 20
     - Each rejection, each followed by a good request
   * - mixed
     - 10
     - Random geometries, including arguments beyond the tables

Unit benches
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench
     - What it checks
   * - tb/unit/solver_tb.sv
     - The solver alone on 29 cases at 2, 3 and 4 lanes: every word of L, the reciprocals and the taps against the model's memory images, the pivot flag, cycles per solve and the column recurrence (``python3 tb/unit/solver_run.py --lanes N``)
   * - tb/unit/front_*_tb.sv
     - The queue's range checks, the evaluator's R and P images bit for bit, and the drain's beats under tap_ready at 100, 50 and 10% (``sh tb/unit/front_run.sh DIR``)
   * - tb/unit/apb_tb.sv
     - Register map, W1C, the table window, pslverr cases, presetn in every pclk cycle of a transfer, rst_n in every clk cycle of a transfer, rst rising in every clk cycle from the core's answer to the bridge's sampling edge, and the first access after each reset. A monitor fails if the response flag or word changes between the acknowledge's flip and the bridge taking or dropping the answer (``make apb-test``: seeds 1 to 3, part of ``make ci``)
   * - tests/xcheck/
     - Four-state simulation of the whole top in Icarus from all-X state, both resets at their minimum length: no control output is unknown after reset

Figures at each lane count
--------------------------

``sh scripts/lane_figures.sh DIR 2 3 4`` builds the top-level testbench
with LANES overridden, runs its ten runs and reads three figures. On the
RTL of e8613b1 it printed:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lanes
     - Cycles per full-size request (workload run)
     - First beat of the first request, clk edges after the edge that takes it
     - Longest APB access phase, pclk cycles with the pready cycle
   * - 2
     - 6,683
     - 7,610
     - 9
   * - 3
     - 4,625
     - 5,552
     - 9
   * - 4
     - 3,575
     - 4,502
     - 9

The nine-cycle access phases are the first access after presetn, in the
reset_apb and reset_both runs; the other runs' longest is 4 or 5. The
interface description's bounds stand above these figures. The first-beat
figure is for full-size requests only: smaller requests were not
measured. At two and four lanes the bench's own verdict fails (its
5,120-cycle bar and its INFO word are written for three lanes), and the
script reads the figures, not the verdict.

Top-level testbench
-------------------

tb/wcg_tb.sv has ten runs. Each applies both resets, loads the table over
APB, sets CTRL.enable, runs its case set and checks STATUS at the end.
Every beat is compared with the vectors in all 80 bits, and data, ID and
last must hold while a beat waits.

The testbench runs at 1 ps resolution and takes the high half of clk
rounded down to 1 ps (0.508 ns). The low half of 0.50925 ns then rounds
to 0.509 ns, so clk runs at 1.017 ns instead of 1.01725 ns. This is
within the 1% that sign-off allows, and cycle counts are not affected.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - workload
     - Back-to-back full-size requests with tap_ready high. Prints ``FIGURE set_cycles`` (mean tap_last spacing after the first two requests) and fails above 5,120. Its activity gives power.
   * - sizes
     - Small and odd sizes, beats of a request on consecutive cycles
   * - backpressure
     - Random and long tap_ready stalls
   * - apb
     - Table load and read-back of all 256 entries with the staging rule, CTRL, STATUS, W1C, pslverr cases, INFO, address bits 1:0 ignored, a table load with requests held in the queue (S3)
   * - errors
     - Each rejection, the pivot floor and the SNR cases, with the STATUS flags and IDs
   * - reset_core
     - rst_n at 64 clk periods during beats, during a descriptor transfer and in each cycle of an APB transfer; ports low from the second edge, pslverr while in reset, table kept, a descriptor in the first cycle of req_ready
   * - reset_apb
     - presetn at 4 pclk periods in each cycle of a write and of a read; a cut-off W1C never takes effect twice; the tap stream carries on; an access in the first cycle after release
   * - reset_both
     - Both resets together and overlapping in both orders, from a random start
   * - idle
     - Power activity: a few requests, then a long idle window
   * - partial
     - Power activity: one full-size request every 4 x 5,120 cycles

Coverage and mutants
--------------------

``signoff run signoff/wcg.toml --only coverage`` on commit 4b3ffc7 gave
99.7% of lines and 98.5% of branches over the ten runs, against a bar of
90%. Twelve points in constant functions and in code that LANES switches
off are not counted.

``--only mutants`` on the same commit caught 25 of 30 mutants drawn over
all modules, one short of the bar of 26, and 16 of 20 in control logic,
against a bar of 14. Each survivor was read:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - #
     - Change
     - Why no test at the ports sees it
   * - 10
     - Reset value of a lane multiplier's valid pipeline
     - That pipeline only enables the multiplier's clock gates, so the mutant changes power and not results.
   * - 20
     - ``queued`` stuck at 1 in the root gate's enable
     - The engine's clock then runs whenever CTRL.enable is set. The queue raises head_valid one cycle after queued, so the engine takes a request in the same cycle either way, and only power changes.
   * - 21
     - Low bit of a Cholesky block's lane count stuck at 1
     - The value differs only when the last block has two columns (16 pilots or fewer, N = 2, 5, 8, 11, 14), and only for that block's first column, where job_active is never set. The entry is then sent from the job_start branch, and job_high is read only while job_active is set, so the mutant is equivalent at three lanes.
   * - 22
     - ``phase == IDLE`` stuck true for one phase bit in the column counter's clear
     - The clear also needs solve_start, which the memory ports raise only while the solver is idle.
   * - 29
     - Address bit 1 of the solver's reciprocal queue stuck at 0
     - The solver's schedule depends on the pilot count alone, because it has no stall input and owns its memory set while it runs. A probe run over every count from 1 to 16 never saw more than one entry in the queue, since each reciprocal leaves within the 16 cycles before the next one arrives. The write index never reaches 2, so the mutant is equivalent at three lanes.

So 21 and 29 can't be caught by any test at the ports, and neither can
10 and 20 without looking at the clock gates, which a bench that also runs
on flat netlists cannot do. The probe run that settled 21 and 29 used a
scratch copy of the bench with an internal probe and is not part of the
testbench.

The control survivors 90 and 109 are a lost reset on two valid
pipelines, which the 64-cycle minimum reset flushes from their inputs
anyway. Survivor 94 inverts bit 1 of the flush timer, which then counts
10, 11, 8, 5, 6, 7, 4, 1 instead of 8 down to 1. That is eight cycles
either way and the timer is read nowhere else, so the mutant has no
effect at all.

To look for a better test, we rebuilt the mutant netlist of that run
with a scratch copy of the bench that prints every change of every
output (req_ready, the tap ports, prdata, pready, pslverr, scan_out),
valid or not. It ran the ten runs of the testbench and two scratch
stimuli, one with every pilot count from 1 to 16 against 1, 5, 13 and
48 outputs and one with 60 core resets of 1 to 8 cycles in traffic
(below the minimum length, so outside the interface). Mutant 0 changed
10,942 lines of the sizes run's trace. Each of the eight survivors
changed none in any of the twelve runs. For mutant 20 this rests on the
traces and on reading the RTL, not on a proof. No test at the ports can
therefore raise the count to the bar, and we did not change the draw.

The clock change of commit 391d011 moved the draw in the gate
expressions. ``--only mutants`` on it caught 23 of 30 over all modules
and 17 of 20 in control logic. The five survivors above remain, and two
new ones only keep clock gates open:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - #
     - Change
     - Why no test at the ports sees it
   * - 6
     - A store gate's lane enable stuck at 1 (lane 0, entry 13, slot 2)
     - The gate then opens on its entry's write enable alone, also while the lane is off. No port differs in any cycle of the ten runs, but we have not shown from the RTL why no test can see it.
   * - 16
     - The test enable of lane 2's lane gate stuck at 1
     - The lane's own flops are then clocked in every cycle, also while the lane is off. As for 6, the port traces show no change, and the reason is not worked out.

The command replaces a mutant once its proof shows that no output
changes, but at this size the proof replaced one control mutant and
none of the survivors. Each survivor's proof runs under a CPU limit of
20 s, which the configuration's patience does not change (run record
10). The miss therefore stands in the pending
list as a fault of the command, and ``make mutant-traces``
(tests/mutants/run.sh) stands in for it. The script applies each
survivor to a copy of the RTL as a textual edit, listed in
tests/mutants/survivors.txt, builds the testbench with a monitor bound
into wcg that records every output at every clk and pclk edge and every
completed transfer, and requires both records of all ten runs to equal
those of the unmutated design. Mutant 10 is applied to all three lanes,
because no parameter names a lane, and so are 6 (to every store gate)
and 16 (to every lane gate). On commit 391d011 all seven matched in every
cycle of every run (389 s). This is simulation, not a proof:
mutant 22 never fires in the ten runs, and mutant 29 fires only inside
reset, from the random start value of queue_count. Mutant 0, listed as a
survivor in tests/mutants/caught.txt, fails the script in all ten runs,
and ``make mutant-traces`` checks that it does.

RTL against netlists
--------------------

Sign-off's rtl check compares the final netlist with the RTL register by
register. On E1l it reported 7,928 of 13,525 registers whose next states
differ over its random cycles, and for a while we took that as a fault of
the command. It was our synthesis: the stock script widened each register
array whose ports all have constant addresses into one memory word before
mapping it, so the second word's flops took the first word's name
(low_product[1][5] came out as low_product[0][37]), 727 registers of the
RTL had no partner, and everything behind them diverged in the random
runs. flow/synth_names.tcl now maps register arrays to flops word by word
and keeps the accumulator-select replicas apart, and rtl passes on the
synthesized netlist (run record 17). The pending row is removed; the
command's rtl check on the final layout is the verdict.

``make netlist-traces`` (tests/netlist/run.sh) stood in for the rtl
check while it was held, and still runs with the layout checks. It builds the testbench once on the RTL and once on a gate-level
netlist, with zero-delay cell models from Liberty, binds the port monitor
of the mutant check into wcg in both, and runs the ten runs. Every
transfer on the request, tap and APB interfaces must match, and every
output must match in every clk and pclk cycle from the edge at which both
resets have acted. The data ports of registers without a reset (tap_data
and tap_id, prdata and pslverr) are compared only while tap_valid or
pready marks them valid, because before their first write the RTL starts
them at one value and the netlist's inverting flops at the other.
scan_out is left out, since the RTL ties it low.

On the synthesized netlist and on E1l's final netlist all ten runs
matched (the RTL frozen at 4b3ffc7, about 5 and 9 minutes). A copy of the
synthesized netlist with one AND gate of lane 0's multiplier turned into
an OR failed all ten runs, and ``make netlist-traces`` checks that it
does. The comparison covers only the states that the ten runs reach, so
it is much weaker than a register-by-register proof.
