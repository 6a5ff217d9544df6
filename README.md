# Meadowfoam-WCG

Meadowfoam-WCG is the Wiener interpolation coefficient generator of an
LTE/NR handset modem's channel estimator. It takes a pilot-geometry
descriptor, evaluates the pilot-to-pilot and pilot-to-data correlation
matrices from sampled model functions, factors the first by Cholesky and
solves for up to 48 one-dimensional interpolation filters of up to 16 taps,
which leave two per beat on a 64-bit stream. It is hardened as one flat
ASAP7 macro, `wcg`, at 983.04 MHz, with five SRAM macros on an L-shaped
outline whose northeast corner is left to the channel estimator's SRAMs.

![Run B3 after the clock tree, cells coloured by unit: lanes red, orange and olive, solver control purple, evaluator green, memory ports blue, drain cyan, APB pink, macros grey](runs/tree-b3.png)

The picture shows run B3 after the clock tree and its repair (run records,
balanced tree). The northeast notch is empty. Lanes 0 and 2 each spread
over both arms, which lengthens their wires.

**Status: not signed off.** The RTL is frozen at 4b3ffc7. The design
meets timing at placement. B3, the first layout on the present grid, has
been through a whole sign-off run (run records, sign-off on B3): 17 groups
pass, among them drc, lvs, routing, grid and macros, and it fails on
timing, clocks and slew, and on one net named after the scan_out[0] port
that it no longer carries, which breaks the final netlist's function.
The ECO on the routed database (`make eco`, run records, ECO) renames
that net and repairs clock skew, setup and hold with the extracted
parasitics. Its trials padded the tree from 113.9 to 54.8 ps of skew at
SS and read -27.4 ps setup and -7.1 ps hold after repair, on estimates.
Hold repair then stalls, and in trial E1i the routing of a diagnostic
copy of its repairs ended the first iteration with 3.2 million
violations, for a cause not yet found. The ECO is now split into a repair
stage and a routing stage, hold repair stops at a fixed iteration count,
and the routing step clears the guides of unchanged nets. No layout
after the ECO has been routed or signed off. The open work is listed
below with every known miss.

## Targets

Figures are from the commit named in each row's run; "open" means not
measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | all beats | 10 of 10 bench runs pass | `signoff --only bench`, 4b3ffc7 |
| Full-size set (16 pilots, 48 outputs), three lanes | at most 5,120 cycles | 4,625 cycles | bench workload, 4b3ffc7 |
| Column recurrence | at most 18 cycles | 16 cycles | solver unit bench, 4b3ffc7 |
| Cells | about 50,000 (estimate) | 104,750 synthesized, 99,195 placed | run records, lanes; P6 |
| Core clock, setup at SS, placed | 1017.25 ps | -2.3 ps worst slack | P6 |
| Setup and hold after the clock tree | no negative slack | SS setup -16.3 ps; hold -69.0 ps at SS, -71.6 ps at FF (miss, hold repair capped) | B3 |
| Setup at global route, SS | no negative slack | -80.3 ps (global-route estimate), no overflow | B3 |
| Setup and hold after the ECO's repairs, before routing | no negative slack | SS setup -27.4 ps (estimate); hold repair stalled at about -7 ps (repair's figure) | E1g, E1i |
| Setup and hold after routing, func mode | no negative slack | SS setup -123.6 ps, hold -92.5 ps at SS, -82.9 ps at TT, -79.5 ps at FF (miss) | sign-off on B3 |
| Setup and hold after routing, shift mode | no negative slack | setup met; hold as in func (miss) | sign-off on B3 |
| Core skew | at most 80 ps | 113.9 ps at SS, 90.4 ps at TT, 77.6 ps at FF on the extracted layout (miss); 58.2 ps at SS estimated at the tree | scripts/check_clock.tcl on B3's final layout |
| Clock-pin slew at TT | at most 60 ps | 110.1 ps, 12 of 14,410 pins over (miss); sign-off reads 91.0 ps, 11 pins | scripts/check_clock.tcl and sign-off on B3 |
| Idle power / full load | at most 15% | 4.3% (estimate: placed netlist, ideal clocks) | scripts/power.py on P2 |
| Partial load / full load | at most 40% | 28.1% (same estimate) | scripts/power.py on P2 |
| Flops behind clock gates | at least 90% | 98.2% | scripts/gated_flops.tcl on P2 |
| SLVT share of cells | at most 32% | 15.2% at placement, 15.4% in B3's final layout | P6, B3 |
| Utilization over the L | 52% in the final layout | 45.5% at placement, 48.4% after the tree and in B3's final layout | P6, B3, scripts/check_layout.tcl |
| Static IR drop per rail | at most 3% | not judged: sign-off's workload run failed on B3's final netlist (scan_out[0]) | sign-off on B3 |
| Line and branch coverage | at least 90% | 99.7% and 98.5% | `signoff --only coverage`, 4b3ffc7 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 16 of 20 (a listed miss) | `signoff --only mutants`, 4b3ffc7 |

## RTL freeze

The RTL is frozen at commit 4b3ffc7, the last commit that touched rtl/.
From here an RTL change needs a reason from a report, a review or a
failing test. The outline stays as the specification derives it (section
Floorplan): a box of 270.864 x 179.820 um with a northeast notch of
90.288 x 89.910 um. The synthesized standard-cell area is 12,565 um2
(13,762 um2 placed with scan flops, P6). This outline gives 45.5%
utilization over the L at placement and 48.4% in B3's final layout
(scripts/check_layout.tcl), under the 52% that it was sized for; the
ECO's hold buffers add to that, and the figure after the ECO is not
measured yet.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `wcg` |
| tb/ | Top-level testbench `wcg_tb`, macro models, unit benches |
| model/ | Bit-exact reference model, its tests and the vector generator |
| tests/ | Vectors (cases/), four-state reset check (xcheck/), power and scan simulations |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | OpenROAD-flow-scripts settings by stage and our hook scripts |
| scripts/ | Own checks and pictures |
| signoff/ | Sign-off configuration, the specification's limits, the pending list |
| doc/ | Specification, interface, integration notes, verification, design review |
| runs/ | Run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
and its fakeram macros, OpenROAD, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutants groups, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | Synthesis, floorplan and placement, each stage redone only when its inputs' content changed |
| `make eco` | The clock tree, routing and the ECO on the routed database (stages eco-repair and eco) |
| `make final` | Everything up to the ECO, then the final layout, its extraction and GDS |
| `make signoff` | Everything above, the hand-off views, the whole `signoff run` and the project's own checks |
| `make model-test` | The model's tests |
| `python3 model/gen_cases.py` | Writes the vectors in tests/cases/ |
| `bash tests/xcheck/run.sh` | Four-state reset check in Icarus |
| `python3 scripts/power.py` | Power at full, partial and idle load from the bench's activity |
| `bash tests/scan/run.sh DB` | Scan shift through every chain of a stitched database |

`bash .ci/run` installs what it needs and runs `make ci`. `make WORK=DIR`
runs the flow in another work folder, and `signoff run signoff/wcg.toml -D
work=DIR` judges it.

## Open items

- B3's whole sign-off run failed on structure, equiv, rtl, gatesim, power
  and ir through one cause: flow/port_buffers.tcl moved the scan_out[0]
  port onto its buffer's new net and left the old net the port's name, so
  the written netlist gives the port two drivers and a loop. The ECO
  renames such nets; flow/port_buffers.tcl itself still names them so.
  Its fix is held back because it is an input of the route stage and
  would discard the ECO's repairs built on B3's routing.
- The project's scan flush passed on that netlist: it cannot see two
  drivers that agree during shift (Power and scan checks).
- Timing after routing misses on B3: setup -123.6 ps at SS, hold -92.5 ps
  at SS. The registers of clk spread over 113.9 ps at SS on the extracted
  layout against 58.2 ps estimated at the tree, so the tree and its
  repairs are judged on an estimate that the routed layout does not
  keep. The ECO stage pads the tree on the extracted arrivals (54.8 ps at
  SS) and repairs setup and hold there. Its repairs are slow on the
  extracted parasitics (setup 43 minutes for the worst 1% of endpoints,
  hold about 110 minutes to its plateau), and no ECO'd layout has been
  routed yet (run records, ECO). The hold repair's buffer cap did not
  stop it in E1i; an iteration cap now does, not yet seen in a run. The
  ECO's routing step failed on a diagnostic copy of E1i's repairs (3.2
  million violations after the first iteration), cause not yet found.
- Clock-pin slew at TT misses on B3 (up to 110 ps, 12 pins): the tree
  stage's net splitting ran on the placement estimate, and the ECO stage
  does not split clock nets yet.
- Port skew at SS misses on B3 (56.6 ps against 50.9 ps), and 18 pins
  break the 320 ps slew limit at SS.
- Utilization over the L is 48.4% in B3's final layout, under the 52%
  the outline was sized for; the outline would shrink at the next run
  from the floorplan.
- The cell count is about twice the plan's estimate. The choice of three
  lanes and its cost are in the run records (lanes).
- Mutants: 25 of 30 caught, one short of the bar. A scratch bench that
  traced every output in every cycle saw no change from any survivor, so
  no test at the ports can reach the bar; the analysis is in the
  verification notes (Coverage and mutants) and the miss stands in
  signoff/pending.
- Power and IR drop on the final layout are not measured yet: sign-off's
  workload run failed on B3's final netlist, and the project's power
  script has so far run on the placed netlist with estimated parasitics
  and ideal clocks (Power and scan checks).
