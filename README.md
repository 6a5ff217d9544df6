# Meadowfoam-WCG

Meadowfoam-WCG is the Wiener interpolation coefficient generator of an
LTE/NR handset modem's channel estimator. It takes a pilot-geometry
descriptor, evaluates the pilot-to-pilot and pilot-to-data correlation
matrices from sampled model functions, factors the first by Cholesky and
solves for up to 48 one-dimensional interpolation filters of up to 16 taps,
which leave two per beat on a 64-bit stream. It is hardened as one flat
ASAP7 macro, `wcg`, at 983.04 MHz, with five SRAM macros on an L-shaped
outline whose northeast corner is left to the channel estimator's SRAMs.

![R11's routed layout after the ECO, cells coloured by unit: lanes red, orange and olive, solver control purple, evaluator green, memory ports blue, drain cyan, APB pink, clock-tree and other unnamed cells grey, macros dark grey](runs/final-r11.png)

The picture shows the final layout of R11 (run record 21), filler and
tap cells left out, drawn by scripts/unit_boxes.tcl and
scripts/unit_picture.py. Each lane lies in one piece in its region. The
northeast notch is empty, and so is most of the south arm east of the
factor memories.

**Status: release 1.1 (commit 6600440), not signed off.** R11 is one
`make signoff` from an empty build folder at 6600440, the release 1.1
commit (run record 21, doc/release.rst). It took 5 hours 32 minutes 36
seconds on this machine, over the five hours such a run may take, and
ended with exit status 0. On its final layout the command gave SIGNOFF
OPEN (excerpts, r11-signoff.txt): 27 checks passed, none failed, and the
mutant bar is open on its 'tool:' row; only SIGNOFF PASS is signed off.
slack passed 42 of 42 items (worst setup +5.58 ps, worst hold +3.62 ps)
and clocks 16 of 16. R11 carries the APB mend of e8613b1, which release
1.0 (f355d02, R8) lacks. The figures in the table below are R11's
unless a row names another run.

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

R11 is release 1.1 (6600440, from an empty folder). Each row names its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | all beats | the command's bench group: 14 of 14 items | R11 |
| Full-size set (16 pilots, 48 outputs), three lanes | at most 5,120 cycles | 4,625 cycles | the command's bench figure, R11 |
| Column recurrence | at most 18 cycles | 16 cycles | solver unit bench, 4b3ffc7 |
| Cells | 100,000 (planned size at three lanes) | 98,545 synthesized (the command's synth_cells); 109,296 in the final layout, taps and clock tree included, fillers not | R11; scripts/check_layout.tcl |
| Setup and hold after the clock tree | no negative slack | SS setup -10.1 ps (TNS -0.36 ns); hold at FF -10.7 ps | T1's tree, the same database as R11's; flow's summary |
| Setup at global route, SS | no negative slack | -4.0 ps (TNS -0.029 ns), hold +2.3 ps at FF, no overflow | R11 |
| Setup and hold on the routed layout before the ECO, extracted | no negative slack | SS setup -6.2 ps (TNS -0.012 ns); hold +1.0 ps at SS, -5.6 ps at FF with scan_en free; 0 routing violations | R11 |
| Setup and hold after routing, both modes, three corners | no negative slack | the command's slack check: 42 of 42 items; worst setup +5.58 ps and worst hold +3.62 ps over both modes and three corners | R11 |
| Core skew | at most 80 ps | 70.8 ps at SS, 62.3 ps at TT, 57.8 ps at FF (func, 14,053 registers of clk) | scripts/check_clock.tcl, R11 |
| Clock-pin slew at TT | at most 60 ps | 38.9 ps, 0 of 14,438 pins over 60 ps, both modes; the command's clocks check: 16 of 16 items | scripts/check_clock.tcl and the command's clocks check, R11 |
| Data-pin slew | at most 320 ps | the command's electrical check: 13 of 13 items | R11 |
| Idle power / full load | at most 15% | 6.7% (1.409 of 20.946 mW, standard cells, final netlist with its tree, extracted, bench activity, TT) | scripts/power.py, R11 |
| Partial load / full load | at most 40% | 28.3% (5.923 of 20.946 mW, same) | scripts/power.py, R11 |
| Flops behind clock gates | at least 90% | 98.2% (scripts/gated_flops.tcl: PASS) | scripts/gated_flops.tcl, R11 |
| SLVT share of cells | at most 32% | 16.7% (18,303 of 109,296 cells) | scripts/check_layout.tcl, R11 |
| Utilization over the L | 52% in the final layout | 49.0% (cells, taps and memories 19,494 um2 of 39,814 um2) | scripts/check_layout.tcl, R11 |
| Static IR drop per rail | at most 3% | the command's ir check: 2 of 2 items | R11 |
| Line and branch coverage | at least 90% | the command's coverage check: 3 of 3 items; 99.7% and 98.6% in `make ci` at c998c07 | R11; c998c07 |
| Mutants caught | 26 of 30, 14 of 20 | 23 of 30 (a listed miss, held as a fault of the command); no output changes in any cycle for any of the seven survivors | the command's mutants check, R11; `make mutant-traces` in R11's RTL checks |
| Final netlist against the RTL | equal | the command's rtl check: 7 of 7 items, 9 of 43,220 compare points resting on random cycles; `make netlist-traces`: 10 of 10 runs | R11 |
| `make signoff` from an empty folder | about five hours | **missed**: 5 h 32 min 36 s (global route 57.5 min, detailed route 139.7 min); R9 took about 6 h, R8 3 h 25 min 53 s | R11, R9, R8 |

## RTL freeze

The RTL was frozen at commit 4b3ffc7. Two commits changed it since:
391d011 for the clock structure, on the reason in F1's path report
(design review, clock tree change and closure), and e8613b1 for the APB
response flag, which the core's reset could change while the bridge
sampled it (run record 19; the APB unit bench's monitor fails on the
registers before it). Any further change needs a reason from a report, a
review or a failing test. The outline stays as the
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
| `make ci` | The test command: the model's tests, the APB unit bench (`make apb-test`), sign-off's lock, design, bench, coverage and mutants groups beside the flow through global placement and scan stitching, then `signoff run --early` and the floorplan and scan check on that database |
| `make ci-place` | Synthesis, floorplan and global placement with scan stitching, each stage redone only when its inputs' content changed |
| `make place` | The rest of placement: buffering, legalization and timing repair |
| `make route` | The clock tree, then global routing with the clock balance, the design, setup and hold repairs and threshold swaps, detailed routing and filler |
| `make eco` | The ECO on the routed layout's extraction: threshold swaps for setup in rounds, hold mended by slower thresholds on the failing paths, then by clock cells at other thresholds (the launching flops' slower, the capturing flops' faster), each trial judged on the extraction read again, slew by faster drivers or lighter loads; the swaps are then made on the routed database in a session of its own that fails unless every wire, patches included, is kept |
| `make final` | Everything up to the ECO, then the final layout, its extraction and GDS |
| `make views` | The hand-off views at SS, TT and FF, one session a corner, and each mode's constraints written flat, side by side |
| `make check-models` | Each corner's Liberty model against the block's own timing on the final layout at that corner |
| `make signoff` | Everything above, then the views, the whole `signoff run` and the project's own checks side by side; the checks that read only the RTL run beside the flow |
| `make model-test` | The model's tests |
| `make apb-test` | The APB unit bench at seeds 1 to 3 (`sh tb/unit/apb_run.sh DIR SEEDS`), with the monitor of the response words |
| `sh scripts/lane_figures.sh DIR 2 3 4` | The top-level bench at each lane count: cycles per full-size request, the first beat's latency and the longest APB access phase |
| `python3 model/gen_cases.py` | Writes the vectors in tests/cases/ |
| `bash tests/xcheck/run.sh` | Four-state reset check in Icarus |
| `python3 scripts/power.py` | Power at full, partial and idle load from the bench's activity |
| `bash tests/scan/run.sh DB` | Scan shift through every chain of a stitched database |
| `make mutant-traces` | The surviving mutants against the unmutated RTL, every output in every cycle of the ten runs |
| `make netlist-traces` | The final netlist against the RTL, every output in every cycle of the ten runs after reset |
| `python3 scripts/signoff_excerpt.py LOG HEADER` | Cuts the sign-off command's verdict lines out of a run's log for runs/excerpts/; fails on a log without a verdict |

On this machine (15 cores, 47 GB) a clean CI run (`bash .ci/run` in a fresh clone of f355d02, empty
HOME, nothing else running) took 11 minutes 0 seconds; at 2181cb7,
beside R9's ECO, it passed in 23 minutes 25 seconds, and at adb40b2,
beside R10's ECO, in 16 minutes 58 seconds; at 4e884d3, beside a
detailed route, in 26 minutes 57 seconds. `make signoff`
from an empty folder took 3 hours 25 minutes 53 seconds in R8 (R8,
run record 18: the final layout after 2 hours 51 minutes, then the
command's run of 29 minutes beside `make views`, the model check and the
project's checks, 35 minutes in all). R7 did the same work in 2 hours 18
minutes 44 seconds on the same machine a session earlier (run record
17); the stages ran 37 to 46% slower in R8 with nothing else running,
for a cause outside the project that was not found.

`bash .ci/run` installs what it needs and runs `make ci`. `make WORK=DIR`
runs the flow in another work folder, and `signoff run signoff/wcg.toml -D
work=DIR` judges it.

## Open items

- Run time: R11, the release run from an empty folder, took 5 h 32 min
  36 s, over the five hours: global route 57.5 min (the balance rounds
  are off since 6600440) and detailed route 139.7 min over five
  iterations (run record 21). R8 did the same stages in 31.3 and 75.0
  min on this machine with another design state; what would take detailed
  route back there was not tried.
- The clock-pin slew miss of R10 (62.1 ps at TT on four flops of the
  core's reset synchronizer) is mended by the tree stage's split at 50
  ps (R11: 38.9 ps at most). The try at a split on the routed layout
  (R10b, R10c) ended with DRT-1231 and 1.4 million violations; its
  detailed route assigned tracks to every net of the block
  (463,650 vertical wires, as in a full route), and why it did was not
  worked out (run record 20).
- Mutants: 23 of 30 caught, three short of the bar, after the clock
  change added survivors 6 and 16 in the gate enables. The command's
  proof replaced none, under its 20 s CPU limit at any patience; retried
  unchanged in R7, R7b, R7d and R8. Held as a fault of the command, with
  `make mutant-traces` standing in: no output changes in any cycle of the
  ten runs for any of the seven survivors. That is simulation, not a
  proof; 22 never fires in those runs and 29 only inside reset, and why 6
  and 16 cannot be seen is not worked out.
- Hold margin: R11 meets hold by 3.62 ps in the command and by 4.4 ps
  on the flow's own final extraction with scan_en free (run record 21).
  Before the ECO its worst hold path ran from u_drain.tap_data[63] to a
  scan input of u_mem_ports.u_pmem1 (-5.6 ps at FF). R11 shares R9's
  placement, and why it put scan_in[6]'s first flop behind a wire
  buffer with so little delay left (R9's and R10's worst path) was not
  looked into.
- In R10, the slew misses on net15910 (63 loads on a BUFx10 at SLVT, 322.3 ps
  against 320 ps at FF) are mended by 30 loads at LVT; the net itself is
  not split, and its loads' setup slack is what the guard of 20 ps left.
- Nine cells that the flow's don't-use list bars are in the final
  layout: one HB4xp67 hold buffer (between scan_in[0] and its first
  flop) and eight NAND2x1p5 and NOR2x1p5 cells. All nine come from the
  installed flow's post-placement repair step, whose script loads the
  design and repairs without setting the list; every other repairing
  stage sets it. A hook before that repair that sets the list gave 0
  barred cells on R7d's placement (trial T2, run record 18). It changes
  the placement and every stage after it, so it is not in release 1.0
  and waits for the next run from an empty folder. The command's design
  check passes with the nine cells.
- Trial X1 (run record 18, runs/x1-flow.diff) added that hook and a
  second repair after the clock balance at global route. It ended global
  route at -4.4 ps setup and +9.1 ps hold at FF, against R8's -16.3 and
  -4.0 ps. In the same trial the balance widened the spread in each of
  its rounds (60.8 to 72.7 ps), because it keeps a round that makes the
  spread wider. X1 was not routed in detail, so it is not in the flow.
- Lane boxes: each lane sits at about 64% utilization in its box, against
  46% for the block, and the east of the south arm is nearly empty. Two
  tries at larger boxes (R2 and R3) failed in global placement. Moving the
  shared logic east to give the lanes room is not tried.
- G2's worst paths at global route started at the solver's pipeline tag,
  driven to lane 0 through a 170 ps BUFx3 stage. That fanout is what the
  swaps work around, and it is still there.
- Hold buffers on the routed layout are off since R4b (their route met
  DRT-1231 and then 1.4 million markers), and so is any other cell added
  there: R10c's one clock buffer met the same (run record 20). The ECO
  mends hold by threshold swaps only, on data paths and on clock cells.
- CI time: one clean CI run took 11 minutes 0 seconds alone (run
  record 18); that is one measurement, not a spread.
- The machine that held R4's to R6b's folders was replaced during R4g's
  command run and R6b's route stage; their reports are lost (run record
  16).
- The hold ECO's loops and the tree and global-route hooks repeat a few
  lines of hold-repair set-up (scan_en freed, its paths excepted); not
  folded, so as not to change the tree and route stages before the
  release run. The ECO's two slew passes share one procedure since
  f355d02 (trial T1 in run record 18: the same 397 swaps).
- `signoff run --release` on R8's layout gave SIGNOFF FAIL on the
  mutants alone (23 of 30 against 26; 28 checks passed, record 22 of 22),
  in 24 minutes 44 seconds (run record 18). A release bar admits no open
  item, so 1.0 cannot pass it while the mutant row stands.
- The route stage took 106.7 minutes in R8, over the 90 minutes per
  stage that closure names (78.0 in R7 on the same machine, same work).
- The cell count is about twice the plan's estimate. The choice of three
  lanes and its cost are in the run records (lanes).
- The project's scan flush cannot see two drivers that agree during
  shift (Power and scan checks); it passed on B3's faulty netlist too.
