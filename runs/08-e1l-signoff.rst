Run 08: the whole sign-off run on E1l's final layout
====================================================

What ran
--------

E1l is B3's routed layout after the ECO on the routed database (run
records, ECO): eco-setup from E1j, eco-repair and eco of commit 3d253fd,
then the final stage (``make final NUM_CORES=14``). Its routing ended with
0 violations and 0 antenna violations after 15 iterations. The flow's own
final report (extracted, func mode, flow/final_report.tcl):

::

    slow setup: worst slack -39.3 ps, total negative slack -7356.8 ps
    slow hold: worst slack -6.2 ps, total negative slack -11.1 ps
    fast setup: worst slack 215.2 ps, total negative slack 0.0 ps
    fast hold: worst slack -19.7 ps, total negative slack -706.2 ps

``signoff run signoff/wcg.toml -D work=build/flow -j 11 --record`` then
ran on its final database, GDS and synthesized netlist, every group, both
modes, SS, TT and FF, with the pending list as B3 had left it. The
command's output is in excerpts/signoff-e1l.txt beside this record. It
took 89 minutes on eleven jobs; the clocks and routing groups ended last,
at 81 and 89 minutes, while the timing audits at SS (one a mode) ran for
about 80 minutes. B3's run took 60. The verdict line:

::

    SIGNOFF FAIL wcg (not signed off): 17 passed; failed: gatesim, equiv,
    structure, crossings, power, ir; open: mutants, rtl, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

What passed
-----------

lock, size, placement, design, bench, grid, coverage, lvs, macros,
parasitics, corners, drc, constrained, exceptions, sdc, routing and
goals. drc ran the deck on 101 of the die's 504 windows and found no
judged marker. The record group wrote 20 figures to runs/signoff.csv.

What failed only on the pending list
------------------------------------

structure, equiv, crossings, gatesim, power and ir failed on one item
each: "nothing fails under the pending row ...: remove the row". Their
rows named B3's scan_out[0] net (flow/port_buffers.tcl left the port's
name on the old net), which the ECO renames in its step 0, and the
synchronizer's name in signoff/wcg.toml, corrected after B3. The rows
were removed and these six groups run again with ``--only`` and their own
output folder (excerpts/signoff-e1l-fix.txt):

::

    PASS  structure    7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  crossings    6 of 6 items passed, 185 s
    PASS  gatesim      20 of 20 items passed, 934 s
    PASS  power        4 of 4 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1569 s

The power group read 44.7 mW for the workload at TT, 22.4 mW of it the
memories as their Liberty states them and 7.3 mW the clock; the ir group
read a static drop of 1.08% (7.5 mV) with the supplies on each rail's 14
pin shapes on M9. The whole run was not repeated with the new pending
list; the rows of mutants, rtl, slack, clocks and electrical were
rewritten with E1l's figures and still stand over failing items.

Open items
----------

- slack: setup at SS -39.3 ps, 557 of 29,226 endpoints, 7.32 ns in all,
  the worst from u_solver.issue[55] into lane 1's multiplier
  (u_cmac.b_sum[12]), the same path that the ECO's setup stage left at
  -27.4 ps and the hold stage read at -55.7 ps. Hold at SS -6.2 ps (3
  endpoints), TT -11.5 ps (11), FF -19.7 ps (174, 0.71 ns in all), in
  func and shift, the worst at scan inputs
  (u_solver.g_lane[1].u_lane.u_store.g_entry[13].g_slot[1].value[24]/SI
  at SS, u_mem_ports.u_pmem0.rdata[23]/SI at TT and FF). The hold stage
  ended at 10.5 ps (SS) and -12.9 ps (FF) on the old routing's
  extraction; the block was routed again after it.
- electrical: six pins over the 320 ps slew limit at SS in both modes,
  the worst _158486_/A2 at 354 ps.
- clocks: clock-pin slew at TT 61.0 ps against 60 ps at 4 of 14,113
  register clock pins (worst u_solver.g_lane[0].u_lane.touched[11]/CLK),
  in both modes. Port skew passes now (B3: 56.6 ps against 50.9 ps).
- rtl: 7,928 of 13,525 registers' next states differ from the RTL over
  random cycles. 727 registers of the RTL and 568 of the netlist have no
  partner; the unmatched ones include the bits of unpacked arrays and
  structs (u_solver.read_entry, u_solver.chain_lane, u_solver.accumulate),
  which the two sides name differently (the netlist has
  u_solver.chain_lane[0][10] for an array of 2-bit elements). The bench
  passes on the final netlist (gatesim), and the final netlist proves
  equal to the synthesized one (equiv). B3 showed almost the same count
  (7,937 of 13,525), so the B3 record's attribution of this item to the
  scan_out[0] net was wrong. The cause is not settled.
- mutants: 25 of 30 against 26, as before (Verification, section
  Coverage and mutants).

The project's own checks
------------------------

Run on the same final database and SPEF:

::

    func SS clk: 14024 registers, latency 777.5 to 858.7 ps (mean 815.8), skew 81.2 ps
    FAIL func SS: core skew 81.2 ps is above 80 ps
    func TT clk: 14024 registers, latency 567.6 to 635.2 ps (mean 594.3), skew 67.6 ps
    func TT: clock pin slew at most 100.9 ps (u_solver.g_lane[0].u_lane.u_scaler.g_gate[3].u_gate.u_icg/CLK), 5 of 14410 pins above 60 ps
    func FF clk: 14024 registers, latency 448.7 to 507.8 ps (mean 469.5), skew 59.1 ps
    Core L: 39814 um2, cells, taps and memories 20499 um2, utilization 51.5% (target 52%)
    Cells: 123272, SLVT 17561 (14.2%)
    Gated flops: PASS, 98.2% (at least 90%)
    SCAN chain 0: 2003 flops, 0 of 2011 bits wrong   (chains 1 to 6 alike)
    SCAN chain 7: 86 flops, 0 of 94 bits wrong
    Power: workload    22.349 mW standard cells (clock 7.252), macros left out 13.878 mW
    Power: partial      6.303 mW standard cells
    Power: idle         1.534 mW standard cells
    Power: partial / workload = 28.2%, meets the target of at most 40%
    Power: idle / workload = 6.9%, meets the target of at most 15%
    XCHECK PASS (RTL, four-state, 0 unknown samples)

The skew at SS is 81.2 ps against the padding's 54.8 ps on the old
routing's extraction: the new routing of the same placement moved the
arrivals again. The shift-mode lines count only the 161 ungated
registers (run record 06) and say nothing about the core skew. The
utilization of 51.5% includes the 16,466 hold buffers (about 1,200 um2);
with the stitching by clock net they should mostly go, and the
utilization with them.

What was not run
----------------

The hand-off views (``make views``) were not written for E1l. No ECO
round after E1l's routing was run: setup repair on the extracted layout
alone took 43 minutes in E1g, and each routing of the block about an
hour.
