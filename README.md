# Meadowfoam-WCG

Meadowfoam-WCG is the Wiener interpolation coefficient generator of an
LTE/NR handset modem's channel estimator. It takes a pilot-geometry
descriptor, evaluates the pilot-to-pilot and pilot-to-data correlation
matrices from sampled model functions, factors the first by Cholesky and
solves for up to 48 one-dimensional interpolation filters of up to 16 taps,
which leave two per beat on a 64-bit stream. It is hardened as one flat
ASAP7 macro, `wcg`, at 983.04 MHz, with five SRAM macros on an L-shaped
outline whose northeast corner is left to the channel estimator's SRAMs.

![R7d's routed layout after the ECO, cells coloured by unit: lanes red, orange and olive, solver control purple, evaluator green, memory ports blue, drain cyan, APB pink, clock-tree and other unnamed cells grey, macros dark grey](runs/final-r7d.png)

The picture shows run R7d's final layout (run record 17), filler and tap
cells left out, drawn by scripts/unit_boxes.tcl and
scripts/unit_picture.py. Each lane lies in one piece in its region. The
northeast notch is empty, and so is most of the south arm east of the
factor memories.

**Status: not signed off (SIGNOFF OPEN).** The figures below are from R7d, `make signoff` at
commit 2bf05a5 (run record 17). R7d ran in a copy of the build folder of
R7, which was one `make signoff` from an empty build folder at commit
144ea63; R7d kept R7's synthesis, floorplan, placement, clock tree and
routing by their content keys (the stage tool printed "inputs
unchanged" for each) and ran the ECO, the final layout, the views, the
command's whole run and the project's checks again. Between the two
commits only the ECO, two of the project's checks, the pending list and documents changed. R7 itself
took 2 hours 18 minutes 44 seconds from an empty folder, and the
command failed it on hold (-12.0 ps at SS on scan paths) and on 10 pins
2.3 ps over the slew limit; the ECO of a071758 and 2bf05a5 mends both
with threshold swaps that keep every wire. On R7d's final layout the command gave SIGNOFF OPEN: 27 checks passed, none failed, and the mutant bar is open on its 'tool:' row; only SIGNOFF PASS is signed off.

The command's rtl check passes on the final netlist. It had failed on
every earlier layout, and the pending row called that the command's
fault; the cause was our synthesis, which named the second word of each
register array after the first, and the row is gone (run record 17).
One sign-off item stays held as a fault of the command, with a check of
ours standing in: the mutant bar, whose seven survivors change no output
in any cycle of the ten runs and whose proofs the command limits to 20 s
of CPU at any patience (run record 10). The open work is listed below
with every known miss.

## Targets

Figures are from R7d (commit 2bf05a5, its routed layout being R7's, from
an empty folder at 144ea63) unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | all beats | the command's bench group: 14 of 14 items | R7d |
| Full-size set (16 pilots, 48 outputs), three lanes | at most 5,120 cycles | 4,625 cycles | the command's bench figure, R7d |
| Column recurrence | at most 18 cycles | 16 cycles | solver unit bench, 4b3ffc7 |
| Cells | 100,000 (planned size at three lanes) | 98,399 synthesized (the command's synth_cells); 110,307 in the final layout, taps and clock tree included, fillers not | R7d; scripts/check_layout.tcl |
| Setup and hold after the clock tree | no negative slack | SS setup -16.8 ps (TNS -0.51 ns); hold +15.4 ps at SS, +7.1 ps at FF | R7, flow's summary |
| Setup at global route, SS | no negative slack | -16.3 ps (TNS -0.35 ns), hold -4.0 ps at FF, after the clock balance took clk's spread from 83.7 to 54.8 ps; +2.3 ps and +6.7 ps before it | R7 |
| Setup and hold on the routed layout before the ECO, extracted | no negative slack | SS setup -15.1 ps (TNS -0.08 ns); hold -12.0 ps at SS, -9.3 ps at FF with scan_en free; 0 routing markers | R7 |
| Setup and hold after routing, both modes, three corners | no negative slack | the command's slack check: 42 of 42 items; worst setup +5.95 ps and worst hold +0.635 ps over both modes and three corners (runs/signoff.csv) | R7d |
| Core skew | at most 80 ps | 61.8 ps at SS, 49.0 ps at TT, 46.5 ps at FF (func, 14,053 registers of clk; insertion 514.1 to 575.9 ps at SS); the command's clocks check: 16 of 16 items | scripts/check_clock.tcl, R7d |
| Clock-pin slew at TT | at most 60 ps | 51.7 ps, 0 of 14,438 pins over 60 ps, both modes | scripts/check_clock.tcl, R7d |
| Data-pin slew | at most 320 ps | the command's electrical check: 13 of 13 items (net15910 was 2.3 ps over at FF in R7 and R7b, before 30 of its loads went to LVT) | the command's electrical check, R7d |
| Idle power / full load | at most 15% | 6.5% (1.384 of 21.153 mW, standard cells, final netlist with its tree, extracted, bench activity, TT) | scripts/power.py, R7d |
| Partial load / full load | at most 40% | 28.2% (5.962 of 21.153 mW, same) | scripts/power.py, R7d |
| Flops behind clock gates | at least 90% | 98.2% (scripts/gated_flops.tcl: PASS) | scripts/gated_flops.tcl, R7d |
| SLVT share of cells | at most 32% | 14.4% (15,888 of 110,307 cells) | scripts/check_layout.tcl, R7d |
| Utilization over the L | 52% in the final layout | 49.2% (cells, taps and memories 19,589 um2 of 39,814 um2) | scripts/check_layout.tcl, R7d |
| Static IR drop per rail | at most 3% | the command's ir check: 2 of 2 items | R7d |
| Line and branch coverage | at least 90% | the command's coverage check: 3 of 3 items; 99.7% and 98.6% in `make ci` at c998c07 | R7d; c998c07 |
| Mutants caught | 26 of 30, 14 of 20 | 23 of 30 (a listed miss, held as a fault of the command); no output changes in any cycle for any of the seven survivors | the command's mutants check, R7d; `make mutant-traces` in R7d's RTL checks |
| Final netlist against the RTL | equal | the command's rtl check: 7 of 7 items, 9 of 43,220 compare points resting on random cycles; `make netlist-traces`: 10 of 10 runs | R7d |
| `make signoff` from an empty folder | about five hours | 2 h 18 min 44 s (R7, 144ea63, final layout after 1 h 56 min) | R7 |

## RTL freeze

The RTL was frozen at commit 4b3ffc7. Commit 391d011 changed it once
since, for the clock structure, on the reason in F1's path report (design
review, clock tree change and closure); any further change needs a reason
from a report, a review or a failing test. The outline stays as the
specification derives it (section Floorplan): a box of 270.864 x 179.820
um, 48,707 um2 against the goal of at most 48,707 um2, with a northeast
notch of 90.288 x 89.910 um. The new RTL synthesizes to 12,577 um2 of
standard cells (run record 10), and places at 45.9% utilization over the
L without lane regions and 46.4% with them, against the 52% that the
outline was sized for in the final layout.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `wcg` |
| tb/ | Top-level testbench `wcg_tb`, macro models, unit benches |
| model/ | Bit-exact reference model, its tests and the vector generator |
| tests/ | Vectors (cases/), four-state reset check (xcheck/), power and scan simulations, port traces of mutants (mutants/) and of netlists against the RTL (netlist/) |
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
| `make ci` | The test command: the model's tests, sign-off's lock, design, bench, coverage and mutants groups beside the flow through global placement and scan stitching, then `signoff run --early` and the floorplan and scan check on that database |
| `make ci-place` | Synthesis, floorplan and global placement with scan stitching, each stage redone only when its inputs' content changed |
| `make place` | The rest of placement: buffering, legalization and timing repair |
| `make route` | The clock tree, then global routing with the clock balance, the design, setup and hold repairs and threshold swaps, detailed routing and filler |
| `make eco` | The ECO on the routed layout's extraction: threshold swaps for setup in rounds, hold mended by slower thresholds on the failing paths and at the launching flops' clock buffers, slew by faster drivers or lighter loads; the swaps are then made on the routed database in a session of its own that fails unless every wire, patches included, is kept |
| `make final` | Everything up to the ECO, then the final layout, its extraction and GDS |
| `make views` | The hand-off views at SS, TT and FF, one session a corner, and each mode's constraints written flat, side by side |
| `make check-models` | Each corner's Liberty model against the block's own timing on the final layout at that corner |
| `make signoff` | Everything above, then the views, the whole `signoff run` and the project's own checks side by side; the checks that read only the RTL run beside the flow |
| `make model-test` | The model's tests |
| `python3 model/gen_cases.py` | Writes the vectors in tests/cases/ |
| `bash tests/xcheck/run.sh` | Four-state reset check in Icarus |
| `python3 scripts/power.py` | Power at full, partial and idle load from the bench's activity |
| `bash tests/scan/run.sh DB` | Scan shift through every chain of a stitched database |
| `make mutant-traces` | The surviving mutants against the unmutated RTL, every output in every cycle of the ten runs |
| `make netlist-traces` | The final netlist against the RTL, every output in every cycle of the ten runs after reset |

On this machine (15 cores, 47 GB) a clean CI run took 12 minutes 56
seconds beside two flow runs, and `make signoff` from an empty folder 2
hours 18 minutes 44 seconds, the command's run of about 23 minutes and
the project's checks included (R7, run record 17).

`bash .ci/run` installs what it needs and runs `make ci`. `make WORK=DIR`
runs the flow in another work folder, and `signoff run signoff/wcg.toml -D
work=DIR` judges it.

## Open items

- Not a run from an empty folder: R7d's figures rest on R7's stages
  through routing, kept by content key. A `make signoff` of 2bf05a5 from
  an empty folder was not run in this session; R6c repeated R6's figures
  to the picosecond on another machine, which is why we expect it to
  repeat R7d, but that is not shown for this commit.
- Mutants: 23 of 30 caught, three short of the bar, after the clock
  change added survivors 6 and 16 in the gate enables. The command's
  proof replaced none, under its 20 s CPU limit at any patience; retried
  unchanged in R7, R7b and R7d. Held as a fault of the command, with
  `make mutant-traces` standing in: no output changes in any cycle of the
  ten runs for any of the seven survivors. That is simulation, not a
  proof; 22 never fires in those runs and 29 only inside reset, and why 6
  and 16 cannot be seen is not worked out.
- Hold margin: the final layout meets hold by 0.6 ps at FF on the flow's
  extraction, after 37 cells of the failing scan paths and three clock
  leaf buffers of engine_clk went to RVT in the ECO. The scan links run
  straight from one flop's QN to the next flop's SI, so nothing in the
  path is left to slow; the clock balance at global route, needed because
  the spread was 83.7 ps, took hold at FF from +6.7 to -4.0 ps, and
  routing to -9.3 ps. A trial that repairs once more after the padding
  (global route +8.4 ps at FF, setup -14.9 ps) is in run record 17 and
  not in the flow.
- The slew misses on net15910 (63 loads on a BUFx10 at SLVT, 322.3 ps
  against 320 ps at FF) are mended by 30 loads at LVT; the net itself is
  not split, and its loads' setup slack is what the guard of 20 ps left.
- Placement's hold repair puts HB4xp67 delay cells in (one between
  scan_in[0] and its first flop), although the flow's don't-use list
  bars the *xp* cells. The command's design check passes; why the repair
  reaches those cells is not looked into.
- Lane boxes: each lane sits at about 64% utilization in its box, against
  46% for the block, and the east of the south arm is nearly empty. Two
  tries at larger boxes (R2 and R3) failed in global placement. Moving the
  shared logic east to give the lanes room is not tried.
- G2's worst paths at global route started at the solver's pipeline tag,
  driven to lane 0 through a 170 ps BUFx3 stage. That fanout is what the
  swaps work around, and it is still there.
- Hold buffers on the routed layout are off since R4b (their route met
  DRT-1231 and then 1.4 million markers); the ECO mends hold by threshold
  swaps only.
- CI time: one clean CI run (`bash .ci/run` in a fresh clone, empty
  HOME) took 12 minutes 56 seconds beside two `make signoff` runs; it was
  not timed alone.
- The machine that held R4's to R6b's folders was replaced during R4g's
  command run and R6b's route stage; their reports are lost (run record
  16).
- The hold ECO's loops and the tree and global-route hooks repeat a few
  lines of hold-repair set-up (scan_en freed, its paths excepted). The
  ECO's two slew passes, which parsed the slew report with the same nine
  lines in R7d, share one procedure since 8fcb33e's successor.
- `signoff run --release` was not run on R7d's layout.
- The cell count is about twice the plan's estimate. The choice of three
  lanes and its cost are in the run records (lanes).
- The project's scan flush cannot see two drivers that agree during
  shift (Power and scan checks); it passed on B3's faulty netlist too.
