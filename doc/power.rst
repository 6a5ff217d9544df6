Power and scan checks
=====================

Power is measured on the gate-level netlist at TT (0.7 V, 25 C) from the
testbench's own activity. The netlist runs in Verilator under the
testbench, with cell models generated from the TT Liberty, and is traced
over the window that each run prints. OpenSTA then reads the trace with
the functional constraints and the parasitics, extracted once the design
is routed and estimated from the placement before. Only standard cells
count, so the memories are left out. ``python3 scripts/power.py`` runs
the whole check and fails when a target is missed or a figure cannot be
computed.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Load
     - Run
     - Window
     - Target
   * - Full
     - workload
     - workload_start_ns to workload_end_ns
     - reference
   * - Partial
     - partial
     - partial_start_ns to partial_end_ns
     - at most 40% of full load
   * - Idle
     - idle
     - idle_start_ns to idle_end_ns
     - at most 15% of full load

The figures so far come from placement P2's netlist (run records), with
estimated parasitics and ideal clocks, so they leave out the clock tree
and are estimates. Every pin was annotated from the traces.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Standard cells (mW)
     - Sequential
     - Combinational
     - Against full load
   * - Full
     - 15.04
     - 4.05
     - 10.31
     -
   * - Partial
     - 4.22
     - 1.53
     - 2.38
     - 28.1%
   * - Idle
     - 0.64
     - 0.35
     - 0.27
     - 4.3%

Idle leakage reads higher than at full load (0.31 against 0.21 mW),
because the timer's leakage depends on the pin states in the trace. We
have not looked into it further.

On the final netlist of the release run R8 (commit f355d02, run record
18), with its clock tree and the flow's extracted parasitics, at TT,
0.7 V, 25 C, standard cells only (``scripts/power.py --clock-tree``
beside the command's run; excerpts, r8-power.txt), every pin was
annotated and all three targets are met. The windows are the bench's:
full load (back-to-back requests) 25,832 to 83,610 ns, partial load (one
request per four set times) 25,829 to 88,314 ns, idle 36,678 to
56,678 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Load
     - Standard cells (mW)
     - Sequential
     - Combinational
     - Clock
     - Leakage
     - Against full load
   * - Full
     - 21.153
     - 6.007
     - 8.979
     - 6.166
     - 0.241
     -
   * - Partial
     - 5.962
     - 1.728
     - 2.084
     - 2.150
     - 0.255
     - 28.2% (at most 40%)
   * - Idle
     - 1.384
     - 0.363
     - 0.281
     - 0.740
     - 0.344
     - 6.5% (at most 15%)

Clock gating covers 98.2% of the flops of that netlist (13,883 of
14,142; 98.8% of the 14,053 on clk, none of the 89 on pclk), against at
least 90% (scripts/gated_flops.tcl). The macros, left out of the ratios,
draw 13.878, 4.480 and 0.644 mW at full, partial and idle load from
their typical-only models, so those figures are estimates. The activity
comes from a simulation without cell delays, so glitch power is not in
them.

On R4d's final netlist (RTL 391d011, run record 15), an earlier release
candidate that was withdrawn, with its clock tree and the flow's
extracted parasitics (``scripts/power.py --clock-tree``,
runs/excerpts/r4-power.txt), every pin was annotated and both targets
were met:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Standard cells (mW)
     - Clock
     - Leakage
     - Against full load
   * - Full
     - 20.70
     - 5.79
     - 0.24
     -
   * - Partial
     - 5.81
     - 2.02
     - 0.26
     - 28.1%
   * - Idle
     - 1.34
     - 0.69
     - 0.35
     - 6.5%

Clock gating covers 98.2% of the flops of that netlist (13,863 of
14,122; 98.8% on clk). The macros, left out of the ratios, draw 13.88,
4.48 and 0.64 mW at full, partial and idle load from their typical-only
models.

The figures below are from E1l's final netlist, on the RTL before the
clock change, kept for comparison.

On E1l's final netlist, with its clock tree and the flow's extracted
parasitics (``scripts/power.py --clock-tree``, run records, sign-off on
E1l), every pin was annotated and both targets are met:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - Standard cells (mW)
     - Clock
     - Leakage
     - Against full load
   * - Full
     - 22.35
     - 7.25
     - 0.26
     -
   * - Partial
     - 6.30
     - 2.46
     - 0.27
     - 28.2%
   * - Idle
     - 1.53
     - 0.87
     - 0.38
     - 6.9%

With the clock tree in, idle is 6.9% of full load against 4.3% with
ideal clocks, and the clock takes 0.87 of the 1.53 mW at idle.

Clock gating covers 98.2% of the flops in the same netlist (98.9% on
clk). The APB bridge on pclk, 89 flops, is not gated.
``scripts/gated_flops.tcl`` traces each flop's clock pin back to its port
and fails below 90% in total. It read 0% on a copy with every gate
bypassed.

The scan chains are flushed by ``tests/scan/run.sh``. Each chain's length
and inversions are traced from the netlist, and a 0011 pattern with a
marker is shifted at 100 MHz on both clocks with scan_en high. On P2's
netlist chains 0 to 6 hold 1,932 to 1,938 flops and chain 7 holds 86,
and every bit arrived. A copy with one scan enable left open failed on
1,269 of that chain's 1,946 bits.

The flush cannot find a net with two drivers that carry the same value
during shift. On B3's final netlist scan_out[0] had two drivers and a
loop through its port buffer (run records, sign-off on B3), and the flush
still passed all eight chains (2,003 flops in chains 0 to 6, 86 in chain
7); sign-off's structure, equivalence and gate-level checks found it.
On E1l's final netlist, where the ECO renamed that net, the flush passed
again (2,003 flops in chains 0 to 6, 86 in chain 7, no bit wrong) and
those checks passed too.
