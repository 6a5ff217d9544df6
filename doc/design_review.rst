Design review
=============

The plan was reviewed against the requirements before any design work,
and a second set of cases was raised later from the plan alone. Each row
gives the failing case, its severity, the fix now in the design and the
test or run that covers it. A row whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With the table at full scale a loaded diagonal of 1.01 saturates, the loading is lost and d_5 comes out at -1.01 (16 pilots, spacing 4, 300 ns, loading 0.01).
     - high
     - Table at half scale, loading in the same scale and below 0.5, rejected above. SNR 0 dB is coded as 0x3FFF.
     - Model test of loaded diagonals at 0, 10, 20 and 30 dB. Bench run ``errors`` with the ``snr`` cases.
   * - R2
     - 1/l_jj is above 1 once every diagonal is below 1, and Q1.15 cannot hold it (4 pilots, Jakes 0.02, 20 dB).
     - high
     - 1/l_jj is unsigned Q8.24 in the diagonal word, and the scaler's widths are fixed in the specification.
     - Model test at 40 dB with slow Jakes. Bench run ``errors`` (``snr`` cases 0x65 and 0x66).
   * - R3
     - The next Cholesky block gets 1/l_(j+2) only through the fmem, about 33 cycles at 16 pilots.
     - high
     - Scaler outputs of a block's last column are forwarded into the next block, with a 40-bit partial sum per row in each lane.
     - Recurrence assertion in the solver, on full-size, 7-pilot and 4-pilot requests.
   * - R4
     - Zero Doppler and zero loading make the pivots reach zero at the sixth pilot, and the rsqrt has no leading one.
     - high
     - A pivot at or below 2^-14 is replaced by 2^-14 and sets a sticky flag with the ID. The taps still leave.
     - Model test at 5, 6 and 16 pilots. Bench run ``errors`` with the ``floor`` cases.
   * - R5
     - With a plain synchronizer req_ready stays high for three edges after rst_n falls.
     - high
     - The synchronized reset qualifies req_ready and tap_valid at the ports.
     - Bench run ``reset_core``.
   * - R6
     - presetn during a write resets the request toggle while the acknowledge stays 1, so the next access is lost or hangs.
     - high
     - The request toggle and the holding registers have no reset, and the bridge waits for the acknowledge to match before it starts an access.
     - Bench run ``reset_apb``, presetn in each cycle of a transfer.
   * - R7
     - The pclk side cannot see a core reset, so the bus hangs, and a toggle sent just before rst_n runs after it.
     - high
     - The core's reset state is synchronized into pclk and answers pslverr. The core's acknowledge follows the request during its reset.
     - Bench run ``reset_core``, rst_n in each cycle of a transfer.
   * - R8
     - A 192 x 128 um box needs 54% to 59% utilization after the macros.
     - high
     - The outline is derived from the synthesized area at 52% over the L.
     - Floorplan check at placement.
   * - R9
     - No macro has a write mask, so a lone pmem entry write clears its neighbours and a 32-bit table write clears the other half.
     - medium
     - The evaluator packs whole pmem words, and the table's low half is staged until the high half is written.
     - Bench runs ``sizes`` (7 pilots, 30 outputs) and ``apb``.
   * - R10
     - 384 beats would take 768 pmem reads, so the tap port runs at half rate.
     - medium
     - Taps are written transposed, four pilots of one output a word.
     - Bench run ``workload`` with tap_ready high.
   * - R11
     - From a random start a gated stage whose enable resets to 0 sees no clock during reset and comes out with random state.
     - medium
     - The test enable of every clock gate is scan_en or the synchronized reset.
     - Bench run ``reset_both`` from a random start, and gate-level runs from random states.
   * - R12
     - The stage budget is about 745 ps after uncertainty, skew, clock-to-q, setup and OCV, not 800.
     - medium
     - Stages are assigned against 740 ps.
     - Placed timing at SS in ``func``.
   * - S1
     - presetn during an access makes the toggle pair circulate every three pclk periods and repeat the access.
     - high
     - As R6: the request toggle is never reset by presetn, and no access starts until the acknowledge matches.
     - Bench run ``reset_apb``.
   * - S2
     - The asynchronous edge of a reset synchronizer reaches the port handshakes and the clock-gate test enables untimed.
     - high
     - Two ordinary flops follow each synchronizer, and everything downstream uses the second.
     - Timing of the rst flop to the ports in every mode. Bench run ``reset_core`` checks that req_ready falls on a clk edge.
   * - S3
     - A descriptor queued while CTRL.enable is 0 keeps the engine from idling, so no table load can succeed.
     - high
     - Table access needs only the stages after the queue to be idle, and CTRL.enable = 0 holds requests in the queue.
     - Bench run ``apb``, a table load with requests queued.

Clock tree change and closure
-----------------------------

The routed layouts put 740 to 910 ps of insertion delay at SS under gates
stacked three deep, and the plan was changed to at most two gates in
series, a trunk from the junction of the arms and leaf gates beside their
registers. The cases K1 to K3 were raised against that change, and C1 to
C11 against the routed runs E1l and F1. Figures of run G1 are in run
record 12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - Clocking the registers that drive gate enables early would spread the registers of clk far beyond the 80 ps core skew.
     - high
     - Every enable register is clocked like any other register. The root gate's enable register is meant to sit beside the gate at the clk pin.
     - Core skew and the clock-gating checks on the extracted final layout at SS and FF. In G1 the enable register was not moved (run record 12), and the final layout was not reached.
   * - K2
     - The reset copy that drives the root gate's test enable also qualifies req_ready and tap_valid and resets the queue and the register file, so an early clock on it breaks port timing.
     - high
     - Test enables have reset copies of their own (rst[8] to rst[16]), apart from rst[0] to rst[7].
     - Port timing in sign-off, the bench's reset runs in mid-traffic (pass), and synthesis keeps the nine copies apart (run record 10).
   * - K3
     - 450 ps of insertion delay is not reachable on this L, and the clock ran from its pin east to the junction and back.
     - medium
     - Budget of about 650 ps at SS. The clk pin sits on the south edge between the factor memories, with the root gate beside it.
     - Insertion delay and skew on the extracted final layout at SS, TT and FF. G1 measured at the tree stage and at global route only.
   * - C1
     - The tree took 75 to 90% of the period (F1: launch clock at 899 ps, capture at 739 ps), mostly under gates stacked on gates, and the derates on the unshared part cost most of the setup loss.
     - high
     - At most two gates in series (root gate and leaf gate), lane and engine enables ANDed into the leaf enables, clk pin and root gate at the junction of the arms, trunk nets under a double-width rule.
     - Bench, coverage, four-state check and port traces against the old RTL in every cycle (pass). G1's tree: latest register at 658 ps at SS on estimates, against 821 ps on F1. Extracted figures not yet measured.
   * - C2
     - Balance judged on one extraction was lost when the block was routed again (E1l 54.8 to 81.2 ps, F1 -21.9 to -74.0 ps).
     - high
     - Trunk nets under a non-default rule of twice the spacing on M4 to M7 (twice the width too until commit b4c0049: that width is not in the technology's width tables, and R1's last markers were nearly all 'Rect Only' on those nets), the balance judged again on global-route parasitics, and the ECO keeps every unchanged net's wires.
     - F1's tree at global route: 122.9 ps of spread without the rule, 76.3 ps with it and 55.5 ps after padding there. G2 at the end of global route: 54.8 ps with no padding needed (run record 12); R4, with the spacing-only rule, 60.0 ps there (run record 15). Extracted spread: see the README's core skew row.
   * - C3
     - Reset copies on leaves at about 910 ps drove the test enables of gates clocked at 358 ps.
     - high
     - Separate reset copies for the test enables, every register balanced like the others, and the root gate's enable register beside the gate.
     - Gating checks at the tree stage and at global route in G1 and G2. On the extracted final layout not yet measured.
   * - C4
     - Lanes 0 and 2 each lay in pieces on both arms, and F1's worst path had a 202 ps wire.
     - medium
     - Each lane fenced in its own box in global placement around a hub for solver control (second attempt; the first lost 420 ps at legalization, mostly because it dropped the placer's own timing buffers).
     - Floorplan check in CI holds every named lane cell in its box and fails on one moved out. Run record 11, layout picture lanes2.png.
   * - C5
     - The ECO took the wires off every net and routed the block again, so its repairs did not hold.
     - high
     - The main repair runs on global-route parasitics, each edit routed incrementally. The ECO chooses threshold swaps on the worst endpoint in rounds, each judged on the routed layout's extraction read again, and a session of its own makes them on the routed database with no extraction and no global route, failing unless every net keeps its wires, patches included. Hold buffers on the routed layout are removed from the flow.
     - F1 trials (run record 12): with unchanged wires kept, detailed routing met 1.4 million violations. The ECO now repairs setup by threshold swaps, which keep every footprint and wire, and routes again only for hold misses (run record 13). On G2's global-route result the swaps alone took setup from -69.9 to -13.2 ps with hold kept, and at global route the resizer's repair followed by swaps without a reroute ended at -14.6 ps (G4). On R4's routed layout (run record 15) the swaps took setup from -21.8 to +5.8 ps with 419 cells and kept every wire; the hold buffers' route of the changed nets stopped on DRT-1231 and then met 1.4 million markers, so hold buffers on the routed layout were turned off. The command's run on R4d's final layout (R4e, run record 16) found 959 opens: the ECO had written its database after an extraction, which drops the router's patches, and after an incremental global route, which took the wires off the nets of the swapped cells. With the apply session (R4f) routing, lvs, drc and parasitics passed on R4's routed database, and with the swaps in rounds (R4g) the command printed slack PASS.
   * - C6
     - Scan-shift hold was not repaired in the flow.
     - medium
     - Every hold repair (tree, global route, ECO) runs with scan_en free and its own paths left out, so the SI paths are repaired with the functional ones.
     - Hold in shift mode in sign-off: R4f's slack check failed on func setup at SS alone, and R4g's printed PASS on all 42 of its checks, shift hold among them (run record 16; R4g's report was lost with its machine).
   * - C7
     - The rtl 'tool:' row was not shown to be the command's fault.
     - medium
     - Flops keep their RTL names in synthesis (run record 10), register arrays are mapped to flops word by word before the stock script can widen a memory with constant addresses into one word, and the accumulator-select replicas are kept apart (run record 17).
     - The 'tool:' row was not the command's fault: the stock script had named the second word of each array after the first (low_product[1][k] as low_product[0][32+k]), which left 727 RTL registers unpaired and 7,922 diverging. ``--only rtl`` on the synthesized netlist of commit 144ea63: PASS, 9 of 43,220 compare points resting on random cycles (run record 17); the row is removed. On the final layout: see the command's run in run record 17.
   * - C8
     - The mutant proof might settle survivors with more time.
     - low
     - None possible: patience does not change the proof's 20 s CPU limit.
     - ``--only mutants`` at patience 16 (run record 10): no survivor settled.
   * - C9
     - ``make signoff`` from an empty folder took about seven hours.
     - high
     - Thread counts pinned, the tree's setup repair bounded (5% of endpoints, 200 iterations), ECO stages reduced to one, views, the command's run and the own checks side by side, RTL checks beside the flow.
     - R1, one ``make signoff`` from an empty folder (run record 14): through global route in 124 minutes, then a detailed route of the lane-fenced layout that still had 2,455 violations after six iterations and four hours, where F1's took 73 minutes. The run was stopped at 6 hours 11 minutes; its markers were the trunk rule's illegal widths. R4 (run record 15) routed to no marker and reached the final layout 5 hours 53 minutes after it started, with three restarts of its ECO in the same folder, so the five hours were still missed there. R7 (run record 17), one ``make signoff`` from an empty folder at commit 144ea63 on the replaced machine (15 cores, 47 GB), reached the final layout in 1 hour 56 minutes and ended, the command's run and the project's checks included, after 2 hours 18 minutes 44 seconds of wall-clock time: met on this machine. R6c, the same flow on the old synthesis, repeated R6's figures to the picosecond through global route, so a stage kept by its content key gives what a rerun would. R8 (run record 18), one ``make signoff`` from an empty folder at the release commit f355d02, ended after 3 hours 25 minutes 53 seconds with the same figures as R7d, its logs the same line for line; its stages ran 37 to 46% slower than R7's, with nothing else running, so the route stage took 106.7 minutes, over the 90-minute bound for one stage, while the whole run stayed within five hours.
   * - C10
     - CI took 33 to 42 minutes against the aim of 20.
     - medium
     - CI stops after global placement, and the signoff groups run beside the flow.
     - ``make ci`` in an empty folder: 27 minutes beside two flow runs on the same cores (run table). On the replaced machine, ``bash .ci/run`` in a clean clone of 2bf05a5 with an empty HOME passed in 12 minutes 56 seconds, beside the runs R7c and R7d (run record 17). On the release commit f355d02 it passed in 11 minutes 0 seconds with nothing else running (run record 18).
   * - C11
     - Six data pins over the slew limit at SS and clock pins up to 100.9 ps at TT.
     - medium
     - Clock nets split at 60 ps at SS in the tree stage, trunk rule, and design repair again at global route. The ECO reports slew and capacitance misses and leaves them, since its design repair stopped inside the incremental window on F1 (RSZ-0074).
     - The command's electrical and clocks checks passed on R4f's final layout, and electrical on R4g's (run record 16); scripts/check_clock.tcl on R4d: 49.3 ps at TT, no pin of the tree over 60 ps.
