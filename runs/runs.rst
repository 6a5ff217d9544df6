Runs
====

One row per run of the flow. Slacks are at SS in ``func`` from the flow's
own report, with ideal clocks before the tree. Area is standard cells
without macros. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 10 8 9 7 10 17

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - 300443c
     - synthesis, LANES 2, 3, 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,444 / 12,811 / 16,146
     - 01-lanes
   * - P1
     - ba39a59
     - placement
     - -552.9
     - -1,213.2
     - \-
     - \-
     - \-
     - 15,556
     - 02-placement-timing
   * - P2
     - working tree
     - placement and repair
     - -351.3
     - -299.0
     - \-
     - \-
     - \-
     - 14,227
     - 02-placement-timing
   * - P3
     - 2db0f65
     - placement and repair
     - -92.4
     - -10.3
     - \-
     - \-
     - \-
     - 13,793
     - 02-placement-timing
   * - P4
     - d1563b7
     - placement and repair
     - -2.3
     - -0.013
     - \-
     - \-
     - \-
     - 13,771
     - 02-placement-timing
   * - P5
     - 4b3ffc7
     - placement and repair
     - -0.3
     - -0.001
     - \-
     - \-
     - \-
     - 13,761
     - 02-placement-timing
   * - B1
     - P2's database
     - global route
     - -383.4
     - -1,161
     - -169.7
     - 0
     - \-
     - \-
     - 03-first-backend
   * - B2
     - 4b3ffc7 (P5)
     - clock tree and repair
     - -142.5
     - -82.6
     - -205.0
     - \-
     - \-
     - \-
     - 03-first-backend
   * - R1
     - B1's global route
     - GDS, layout sign-off groups
     - -345.4
     - -1,077
     - -156.7
     - 0
     - 127 in 107 of 532 windows
     - 15,156
     - 04-first-gds
   * - P6
     - 107ea42
     - placement and repair, new grid
     - -2.3
     - -0.020
     - \-
     - \-
     - \-
     - 13,762
     - 05-balanced-tree
   * - B3
     - 107ea42 (P6)
     - balanced tree and repair
     - -16.3
     - -0.85
     - -71.6
     - \-
     - \-
     - \-
     - 05-balanced-tree
   * - B3 routed
     - 107ea42 (P6)
     - detailed route, final report
     - -123.6
     - -47.6
     - -92.5
     - 0
     - 0 (router)
     - \-
     - 05-balanced-tree
   * - B3 sign-off
     - bc3e4da (B3)
     - whole sign-off run
     - -123.6
     - -48.0
     - -92.5
     - \-
     - 0 in 101 of 504 windows
     - 14,924
     - 06-b3-signoff
   * - E1g
     - 0a3e53e (B3 routed)
     - ECO repairs, stopped before routing
     - -27.4 (estimate)
     - -1.17
     - -7.1 (repair's figure)
     - \-
     - \-
     - \-
     - 07-eco
   * - E1i
     - d2722a3 (B3 routed)
     - ECO repairs; hold repair stalled and was stopped; a diagnostic copy
       of its state routed to 3.2 million violations, cause not found
     - -27.4 (estimate)
     - -1.17
     - -7.1 (repair's figure)
     - \-
     - 3.2 million (diagnostic, first iteration)
     - \-
     - 07-eco
   * - E1k
     - c587209 with the stage split of 3d253fd, uncommitted; eco-setup from E1j
     - ECO hold repair (repair_timing), stopped at iteration 3,470
     - -55.7 (estimate)
     - -2.82
     - -34.7 (repair's figure)
     - \-
     - \-
     - \-
     - 07-eco
   * - E1l
     - 3d253fd (B3 routed), eco-setup from E1j
     - ECO (hold in rounds of buffers, block routed again), final, whole sign-off run
     - -39.3
     - -7.32
     - -19.7 at FF
     - 0
     - 0 in 101 of 504 windows
     - 16,138
     - 07-eco, 08-e1l-signoff
   * - F1
     - 7e5cb42 (stitching of 91b35ea)
     - placement, chains stitched by clock net
     - -7.7
     - -0.04
     - \-
     - \-
     - \-
     - 13,766
     - 09-f1
   * - F1 tree
     - 7e5cb42
     - balanced tree and repair
     - -16.2
     - -0.88
     - 8.0 at FF (met)
     - \-
     - \-
     - \-
     - 09-f1
   * - F1 routed
     - 7e5cb42
     - detailed route, extracted in the ECO's first step
     - -161.0
     - -80.3
     - -46.5 at FF
     - 0
     - 0 (router)
     - 15,016
     - 09-f1
   * - F1 ECO
     - 7e5cb42, ECO of b29ce1a
     - ECO repairs (split, padding, setup, 503 hold buffers), global route; detailed routing stopped
     - -21.9 (setup stage), -57.4 (hold stage), -74.0 (global route), estimates
     - -1.49
     - -6.4 at FF (estimate)
     - 0
     - \-
     - \-
     - 09-f1
   * - L1
     - 7e7121e, netlist of 8e53cdb
     - placement with lane fences (first attempt), stopped in timing repair
     - -490.3 (legalized)
     - -726.4
     - \-
     - \-
     - \-
     - \-
     - 11-lane-regions
   * - G1
     - ef9c17c (RTL 391d011)
     - placement and repair, no lane regions
     - -5.8
     - -0.067
     - \-
     - \-
     - \-
     - 13,923
     - 12-g1-shallow-tree
   * - L2
     - scripts of a490cda, in a work folder of its own
     - placement with lane fences around a hub (second attempt)
     - -5.7
     - -0.250
     - \-
     - \-
     - \-
     - 14,099
     - 11-lane-regions
   * - G1 tree
     - e75b425
     - shallow tree, balance and repair
     - -25.1
     - -2.39
     - 24.0 at SS, -9.0 at FF
     - \-
     - \-
     - \-
     - 12-g1-shallow-tree
   * - G1 global route
     - as G1 tree
     - global route before its repairs; the route stage then stopped (EST-0104)
     - -143.5
     - -82.9
     - 16.5 at SS, -12.0 at FF
     - 0
     - \-
     - \-
     - 12-g1-shallow-tree
   * - G2 tree
     - 20fac3b (L2's floorplan)
     - shallow tree, balance and repair, setup repair capped
     - -16.7
     - -1.20
     - 21.2 at SS, -6.2 at FF
     - \-
     - \-
     - \-
     - 12-g1-shallow-tree
   * - G2 global route
     - 127753c
     - global route before its repairs
     - -64.7
     - -37.9
     - -0.1 at SS, -2.6 at FF
     - 0
     - \-
     - \-
     - 12-g1-shallow-tree
   * - G2 global route, repaired
     - 127753c
     - design, setup and hold repair at global route, each routed again
     - -69.9
     - -13.5
     - 23.7 at SS, 9.1 at FF
     - 0
     - \-
     - \-
     - 12-g1-shallow-tree
   * - G3 global route
     - 6b2dbeb (R1's tree)
     - hold repair, then threshold swaps in place of the resizer's setup repair
     - -28.4
     - -2.76
     - 22.4 at SS, 1.7 at FF
     - 0
     - \-
     - \-
     - 13-threshold-swap-eco
   * - G4 global route
     - 6b2dbeb (R1's tree)
     - the resizer's repair, hold repair, then threshold swaps with no reroute between
     - -14.6
     - -0.40
     - 24.0 at SS, 2.1 at FF
     - 0
     - \-
     - \-
     - 13-threshold-swap-eco
   * - R1
     - fb55063 to 6b2dbeb
     - make signoff from an empty folder, equal to G2 through global route, stopped in its seventh detailed-route iteration after 6 h 11 min
     - -69.9 at global route
     - -13.5
     - 23.7 at SS, 9.1 at FF
     - 0
     - 2,455 after 6 iterations
     - 14,099 placed
     - 14-clean-signoff
   * - R2
     - 06e2aef
     - make signoff from an empty folder with lane boxes over the whole west arm, stopped in global placement (routability estimate 3.85, wire length fourteen times R1's)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-release-run
   * - R3
     - b4c0049
     - make signoff from an empty folder with the north box widened, stopped by global placement (GPL-0307)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15-release-run
   * - R4
     - b9124b6
     - make signoff from an empty folder, spacing-only trunk rule and G4's order; routed with no marker in 130 minutes; ECO and final layout in R4d (8093dcb) in the same folder; the command's run in R4e
     - -8.3 at global route; +10.6 final (flow's report, on an extraction that lacked 959 nets whose wires the ECO had lost: run record 16)
     - 0 final
     - 6.3 at SS, 1.7 at FF, final
     - 0
     - 0 after 6 iterations (36,129, 5,049, 4,079, 132, 4, 0)
     - \-
     - 15-release-run
   * - R4e
     - 8ba3b6a
     - the command's whole run on R4d's final layout: SIGNOFF FAIL; 959 opens (routing, lvs, parasitics), V1.M2.EN.2 and spacing markers (drc), a scan chain ending on a synchronizer's first stage (crossings)
     - \-
     - \-
     - \-
     - \-
     - 959 opens
     - \-
     - 16-routed-eco-fix
   * - R4f
     - 14db0fc
     - R4's routed database, ECO applied in a session of its own, final layout and the command's whole run: SIGNOFF FAIL on slack and crossings only (old scan stitch)
     - -13.1 (command, SS)
     - \-
     - pass (command)
     - 0
     - 0 (routing, drc)
     - \-
     - 16-routed-eco-fix
   * - R4g
     - f75aed3
     - as R4f with the swaps in rounds; the command had printed slack, electrical, parasitics, lvs, equiv and corners PASS and crossings FAIL when the machine was replaced; the rest of its report is lost
     - +4.0 final (flow's report); slack PASS (command)
     - \-
     - 6.1 at SS, 1.7 at FF, final
     - 0
     - \-
     - \-
     - 16-routed-eco-fix
   * - R6
     - 14db0fc, then f75aed3
     - make signoff from an empty folder; stopped at global route (balance crashed on a name taken, hold -37.0 ps at FF after the swaps)
     - -6.1 at global route
     - -0.15
     - -37.0 at FF
     - \-
     - \-
     - \-
     - 16-routed-eco-fix
   * - R6b
     - d819000
     - R6's folder again from the route stage; lost when the machine was replaced, no figure read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16-routed-eco-fix
   * - R6c
     - dff1982
     - make signoff from an empty folder on the replaced machine; repeated R6 to the picosecond through global route; stopped when detailed routing began
     - -35.7 at global route
     - -6.13
     - -5.4 at FF
     - 0
     - \-
     - \-
     - 17-rtl-pairing-and-r7
   * - R7
     - 144ea63
     - make signoff from an empty folder, 2 h 18 min 44 s; the command: FAIL on hold (scan paths) and slew (10 pins), rtl passes
     - -16.3 at global route; +5.9 after the ECO (the command: setup passes)
     - -0.35 at global route
     - -12.0 at SS, -9.3 at FF (the command)
     - 0
     - 0 after 6 iterations (35,999, then 4,249, 153, 3, 0)
     - 15,228 (the command's cell_area_um2)
     - 17-rtl-pairing-and-r7
   * - R7b
     - a071758
     - make signoff in a copy of R7's folder (stages through route kept), ECO with hold by slower thresholds; the command: FAIL on slew alone
     - +5.9 (flow); slack 42 of 42 (the command)
     - 0
     - +0.6 at FF (flow)
     - 0
     - 0
     - \-
     - 17-rtl-pairing-and-r7
   * - R7c
     - 2bf05a5
     - as R7b with the slew pass by lighter loads; launched twice into one copied folder by mistake, so its ECO ran twice at once; kept as a preview only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17-rtl-pairing-and-r7
   * - R7d
     - 2bf05a5
     - make signoff in a fresh copy of R7's folder (stages through route kept): SIGNOFF OPEN, 27 passed, mutants open; the README's figures
     - +5.95 (the command, worst of both modes and three corners)
     - \-
     - +0.635 (the command)
     - 0
     - 0
     - 15,228 (the command's cell_area_um2)
     - 17-rtl-pairing-and-r7
   * - R8
     - f355d02
     - make signoff from an empty folder, 3 h 25 min 53 s, the release run: SIGNOFF OPEN, 27 passed, mutants open; every flow log the same as R7d's; the README's figures
     - -16.3 at global route; +5.95 (the command, worst of both modes and three corners)
     - -0.35 at global route
     - +0.635 (the command)
     - 0
     - 0 after 6 iterations, as R7
     - 15,228 (the command's cell_area_um2)
     - 18-release-run
   * - R9
     - e8613b1
     - make signoff from an empty folder with the APB response flag mended; routed clean, ECO left hold missed; the command's slack check FAIL (hold -3.7 ps at FF), its verdict not known when recorded
     - -16.0 at global route; +7.5 after the ECO (flow)
     - -0.023 at global route
     - -11.3 at FF after the ECO (flow, scan_en free); -3.7 at FF (the command)
     - 0
     - 0 after 8 iterations
     - \-
     - 19-apb-response-and-r9
   * - R10
     - adb40b2
     - make signoff in R9's copied folder (stages through routing kept); the ECO's clock step at capturing flops too; SIGNOFF FAIL on the clocks check (clock-pin slew 62.1 ps at TT on four reset synchronizer flops), slack 42 of 42
     - +7.5 after the ECO (flow); +7.50 (the command)
     - 0
     - -0.8 at FF (flow, final extraction); +1.37 at FF (the command)
     - 0
     - 0 (R9's route)
     - 15,127 (the command's cell_area_um2)
     - 20-clock-eco-r10
   * - R10b
     - d0d3150
     - as R10, with the clock split on the routed layout: stopped in its detailed route with DRT-1231
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20-clock-eco-r10
   * - R10c
     - d29e617
     - as R10b, freeing the nets that DRT-1231 names: 1,436,506 violations at 30% of the first iteration and DRT-1231 again; stopped, the split taken out (de88315)
     - \-
     - \-
     - \-
     - \-
     - 1,436,506 at 30% of iteration 0
     - \-
     - 20-clock-eco-r10
   * - T1
     - adb40b2 with runs/t1-cts.diff
     - the tree stage's clock split at 50 ps instead of 60, from R9's placement, to global route; taken into the flow; its detailed route died with the session in its third iteration
     - -6.4 at global route (R9 -16.0)
     - -0.023 at global route
     - -4.5 at FF at global route (R9 -7.0)
     - 0
     - \-
     - \-
     - 20-clock-eco-r10
   * - R11
     - 6600440
     - make signoff from an empty folder, no balance rounds at global route: SIGNOFF OPEN, 27 passed, mutants open on the 'tool:' row; slack 42 of 42, clocks 16 of 16
     - -4.0 at global route; -6.2 routed; +5.58 (the command, worst of both modes and three corners)
     - -0.029 at global route; -0.012 routed; 0 after the ECO
     - +2.3 at FF at global route; -5.6 at FF routed; +3.62 (the command)
     - 0
     - 0 after 5 iterations
     - 15,132 (the command's cell_area_um2)
     - 21-r11

Stage times
-----------

Wall-clock minutes on this machine, with other runs beside them on the
15 cores, so they are upper bounds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - F1 (8 threads)
     - G1
     - G2 (4 threads)
     - R1 (10 threads)
   * - Synthesis
     - 4.5
     - 4.7 (4 threads)
     - kept from G1
     - 4.4
   * - Floorplan and placement
     - 23
     - 32 (6 threads)
     - 34
     - 34.1
   * - Clock tree
     - 107
     - 81 (8 threads)
     - 50
     - 40.0
   * - Pin access and global route
     - 18 (no repair)
     - 16 before the repairs (8 threads)
     - 28 before the repairs, 64 in all
     - 45.6 in all (pin access 9)
   * - Detailed route
     - 73
     - open
     - stopped after its first iteration (75 minutes on 6 threads)
     - pin access 11, then about 50, 60 and 50 minutes for the first three iterations and 20 to 30 for each of the next three (50,251, 11,939, 10,550, 4,071, 2,842 and 2,455 violations), stopped after 247 minutes

R7, on the replaced machine (15 cores, 47 GB) with the Makefile's thread
counts and nothing else running until its command's run: synthesis 1.8,
floorplan 2.2, global placement 3.6, placement repair 4.2, clock tree
13.3, route 78.0 (global route with its repairs 23, detailed route 54.5),
ECO 6.7 and final layout 5.9 minutes; the command's whole run 23 minutes
beside the views and the project's checks; ``make signoff`` 2 hours 18
minutes 44 seconds in all (run record 17).

R8, the release run at f355d02 with the same thread counts and nothing
else running after its first 23 minutes: synthesis 2.7, floorplan 2.8,
global placement 4.5, placement repair 5.4, clock tree 19.4, route 106.7
(global route with its repairs 31.3, detailed route 75.0), ECO 20.8 and
final layout 8.6 minutes; the command's whole run 29 minutes, 35 with
the views and the project's checks beside it; ``make signoff`` 3 hours
25 minutes 53 seconds in all (run record 18). The work was R7's to the
line, so the difference in time is the machine's.

``bash .ci/run`` in a clean clone of 2bf05a5 with an empty HOME passed
in 12 minutes 56 seconds on the replaced machine, beside R7c and R7d.

``make ci`` from an empty work folder took 27 minutes (synthesis 5.5,
floorplan 4.7, global placement 12.3, then ``--early`` beside the
floorplan check), with the signoff groups beside it ending after about 8
minutes, while G1 and G2 ran on the same cores.
