Run 09: F1, the block from placement with the chains stitched by clock net
==========================================================================

Why
---

E1l needed 16,466 hold buffers, most of them at scan inputs. Stitched by
location, 12,004 of B3's 14,107 scan links joined flops on different
branches of the clock tree, where the 5% derates cost up to 80 ps of hold
(run records, ECO). flow/scan_stitch.tcl now stitches the chains one clock
net at a time (commit 91b35ea), which only takes effect from placement. F1
is that run: ``make final NUM_CORES=8`` on commit 7e5cb42, which also
keeps an output port on its own net in flow/port_buffers.tcl, with the
ECO's clock split of commit b29ce1a. Synthesis and the floorplan were
kept; their inputs had not changed.

Placement and clock tree
------------------------

Placement gave the same figures as the trial in a separate work folder:
setup -7.7 ps at SS (total -41.6 ps), seven chains of 2,003 flops and one
of 86, with 278 scan links between clock nets left. The clock tree stage
took 106 minutes. Its balancing brought the registers of clk from a
spread of 217.3 ps to 58.5 ps at SS after legalization, as on B3. Hold
repair then found 1,426 failing endpoints, against 9,004 on B3, and met
hold at both corners with 2,522 buffers. On B3 it stopped at its buffer
cap with -71.8 ps left.

::

    4_cts_timing.txt (estimated from placement)
    slow setup: worst slack -16.2 ps, total negative slack -880.8 ps
    slow hold: worst slack 12.6 ps, total negative slack 0.0 ps
    fast setup: worst slack 249.6 ps, total negative slack 0.0 ps
    fast hold: worst slack 8.0 ps, total negative slack 0.0 ps

Routing
-------

Global routing had no overflow, with 900,787 um of wire (B3: 865,932 um)
and 22.6% of the resources used. Detailed routing reached 0 violations
after six iterations, in 73 minutes on eight threads. No antenna
violation was found.

.. list-table:: F1 against B3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS unless named)
     - B3
     - F1
   * - Setup after the tree, estimated
     - -16.3 ps
     - -16.2 ps
   * - Hold after the tree, SS and FF, estimated
     - -69.0 and -71.6 ps
     - 12.6 and 8.0 ps
   * - Hold buffers of the tree stage
     - 3,257 (capped)
     - 2,522
   * - Setup at global route, estimated
     - -80.3 ps
     - -130.7 ps
   * - Hold at global route, SS and FF
     - -88.6 and -82.3 ps
     - -27.1 and -51.3 ps
   * - Setup, extracted routed layout
     - -123.6 ps
     - -161.0 ps (TNS -80.3 ns)
   * - Hold, extracted routed layout, SS and FF
     - -92.5 ps at SS
     - -34.0 and -46.5 ps
   * - Spread of clk's register arrivals, extracted
     - 113.9 ps
     - 118.6 ps

Hold is where the stitching was meant to help, and it did. Setup on the
extracted layout is worse than B3's. The worst path (report_checks on
5_route.odb with the ECO's extraction, below) runs from the solver's
scale select into lane 2's scaler. Its launch clock arrives at 899.1 ps
and its capture clock at 739.2 ps, so the tree's spread costs it about
110 ps after the reconvergence credit, and a buffer that drives 52 loads
adds a 202 ps wire. Of the 2,000 worst endpoints, 1,663 lie inside the
lanes.

::

    Startpoint: u_solver.scale_select_re[0][7]$_SDFFCE_PN0N_
    Endpoint: u_solver.g_lane[2].u_lane.u_scaler.operand[0][6]$_SDFF_PN1_
                          899.1  899.1   clock network delay (propagated)
         52   71.6   18.2   32.1 1106.5 v wire17329/Y (BUFx16f_ASAP7_75t_SL)
          6    8.7   35.6  202.3 1308.8 v clone18382/Y (BUFx6f_ASAP7_75t_SL)
                          739.2 1756.5   clock network delay (propagated)
                           51.0 1777.5   clock reconvergence pessimism
                               -161.0   slack (VIOLATED)

ECO
---

The ECO's first stage split four clock nets with a pin over 60 ps at SS
and padded the tree on the extraction: 50 BUFx4 brought the spread from
118.6 ps to 56.8 ps at SS.

Design repair then fixed 87 slew and one capacitance violation (77
buffers), and setup repair on the worst 1% of the 2,223 failing
endpoints resized 1,301 cells, 1,249 of them to a faster threshold
voltage. The hold stage needed three rounds and 503 BUFx2, where E1l's
needed 16,466. 25 endpoints were left, each limited by setup or without
a free pin.

.. list-table:: ECO stages on F1 (SS and FF, func mode; the changed nets
   estimated from placement, the rest extracted)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Step
     - Setup SS
     - Hold SS
     - Hold FF
     - Report
   * - Extracted routed layout
     - -161.0 ps
     - -34.0 ps
     - -46.5 ps
     - 5_4_eco_before
   * - After the clock split and padding
     - -136.4 ps
     - -12.3 ps
     - -17.0 ps
     - 5_4_eco_padded
   * - After design repair
     - -92.4 ps
     - -12.3 ps
     - -19.3 ps
     - 5_4_eco_design
   * - After setup repair
     - -21.9 ps (TNS -1.49 ns)
     - -9.6 ps
     - -31.1 ps
     - 5_4_eco_setup
   * - Hold stage, as read before its rounds
     - -57.4 ps
     - -9.6 ps
     - -44.1 ps
     - 5_4_eco_hold_before
   * - After 503 hold buffers
     - -57.4 ps
     - 15.5 ps
     - -6.4 ps (TNS -21.4 ps)
     - 5_4_eco_hold

When setup repair began, its worst endpoint was the root clock gate's
enable (from u_idle_detect.run_q, a register on a leaf of the tree, into
the gate at the root) at -92.4 ps. When it ended, the worst endpoint was
a lane's solution store at -21.9 ps.

The setup stage ended at -21.9 ps and the hold stage read -57.4 ps on
the same database, as E1l's did (28 ps there). The hold stage reads the
extraction without the 183 nets that the setup stage changed and
estimates those, while the setup stage estimated them over the full
extraction. Which reading is nearer the routed result was not traced.
The path behind the hold stage's reading is a clock-gating check, from a
reset copy into the test enable of lane 0's clock gate (report_checks on
5_4_eco_repaired.odb with the hold stage's extraction, placement
estimates under it):

::

    Startpoint: u_rst_core.rst[5]$_DFF_P_
    Endpoint: u_solver.g_lane[0].u_lane.u_gate_lane.u_icg
              (rising clock gating-check end-point clocked by clk)
                          910.5  910.5   clock network delay (propagated)
        12   34.5  194.0  179.3 1332.2 ^ place17224/Y (BUFx2_ASAP7_75t_SL)
                          357.9 1375.2   clock network delay (propagated)
                          -59.5 1285.7   library setup time
                                 -57.7   slack (VIOLATED)

The reset copies sit on leaves of the tree, at about 910 ps, and drive
the test enables of clock gates that sit high in it, at 358 ps here, so
these paths lose 550 ps to the tree before any logic. The reset copies
should take their clock from near the root, which the flow does not do
yet.

The eco stage then legalized 645 new and 1,310 resized cells, took the
wires off every signal net and routed the block again. Global routing
had no overflow (902,416 um of wire), and its estimate already gave back
much of what the repairs gained:

::

    5_4_eco_grt.txt (global-route estimate, new report of flow/eco.tcl)
    slow setup: worst slack -74.0 ps, total negative slack -9246.7 ps
    slow hold: worst slack -31.2 ps, total negative slack -41.6 ps
    fast setup: worst slack 200.4 ps, total negative slack 0.0 ps
    fast hold: worst slack -39.8 ps, total negative slack -226.1 ps

On the route stage's layout the extraction read 30 ps worse than the
global-route estimate (-161.0 against -130.7 ps), so F1 after the ECO
may well end worse than E1l's -39.3 ps. Repairs judged on one routing do
not survive a new one, which is the weakness that E1l already showed in
its skew. An ECO that keeps the unchanged nets' wires, or a second round
on the new extraction, is what would tell.

The timing summaries of every step are in excerpts/f1-timing.txt.

What was not run
----------------

- The ECO's detailed routing and the final stage: the eco stage was
  stopped in detailed routing's pin access, 18 minutes in, since
  detailed routing and the final stage take about 90 minutes more. ``make final`` redoes only these two stages, because
  the earlier stages' inputs have not changed.
- No extraction after the ECO, no sign-off run and none of the project's
  own checks on F1: the figures after the ECO above are the repair
  tools' estimates, and E1l stays the best routed layout.
- Hand-off views were written for E1l (``make views``' script run on
  E1l's final database in a work folder of its own), not for F1.

The picture (route-f1.png, cells coloured by unit as in the README)
shows F1's routed layout before the ECO. As in E1l, lanes 0 and 2 each
spread over both arms. The worst path above runs from the solver's
register at (66.7, 81.3) um to lane 2's scaler at (161.9, 104.5) um.
Keeping each lane and its feeding solver logic in one region is the
next step against such wires, and has not been tried.
