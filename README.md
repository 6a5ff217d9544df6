# Meadowfoam-WCG

Meadowfoam-WCG is the Wiener interpolation coefficient generator of an
LTE/NR handset modem's channel estimator. It takes a pilot-geometry
descriptor, evaluates the pilot-to-pilot and pilot-to-data correlation
matrices from sampled model functions, factors the first by Cholesky and
solves for up to 48 one-dimensional interpolation filters of up to 16 taps,
which leave two per beat on a 64-bit stream. It is hardened as one flat
ASAP7 macro, `wcg`, at 983.04 MHz, with five SRAM macros on an L-shaped
outline whose northeast corner is left to the channel estimator's SRAMs.

![R10's routed layout after the ECO, cells coloured by unit: lanes red, orange and olive, solver control purple, evaluator green, memory ports blue, drain cyan, APB pink, clock-tree and other unnamed cells grey, macros dark grey](runs/final-r10.png)

The picture shows the final layout of R10 (run record 20), filler and
tap cells left out, drawn by scripts/unit_boxes.tcl and
scripts/unit_picture.py. Each lane lies in one piece in its region. The
northeast notch is empty, and so is most of the south arm east of the
factor memories.

**Status: not signed off; the current RTL has no closed layout.** The
RTL changed at e8613b1: the core's reset could change the APB response
flag while the bridge sampled it, so a read could return a damaged word
without pslverr (run record 19). R10 is `make signoff` at adb40b2 in a
build folder copied from R9's, so its stages through routing are R9's
from an empty folder at e8613b1, kept by content key; its ECO, final
layout and sign-off were run anew. The ECO's new clock step mended R9's
hold miss: the command's slack check passed, 42 of 42 items, worst setup
+7.50 ps and worst hold +1.37 ps. The command's verdict on R10 is
SIGNOFF FAIL (excerpts, r10-signoff.txt): 26 checks passed, the mutant
bar is open on its 'tool:' row, and the clocks check failed on the
clock-pin slew, 62.098 ps at TT against 60 ps, on four flops of the
core's reset synchronizer that the tree builder left 64 um from their
leaf buffer. R9's layout has the same four pins; only a change where the
tree is built mends them, and the tree stage now splits such nets at 50
ps instead of 60 (trial T1, judged at global route only; run record 20). No run from an empty folder
has been made of the flow as it stands, and R9, the last one, took over
the five hours such a run may take. The figures in the table below are
R10's where the row says so, and R8's (release 1.0, whose layout
predates the mend) elsewhere.

R8's result: one `make signoff` from an empty build folder at commit f355d02, the
release 1.0 commit (run record 18). It took 3 hours 25 minutes 53
seconds on this machine. On its final layout the command gave SIGNOFF
OPEN: 27 checks passed, none failed, and the mutant bar is open on its
'tool:' row; only SIGNOFF PASS is signed off. `signoff run --release`
on the same layout afterwards gave SIGNOFF FAIL: 28 checks passed, the
figures matched runs/signoff.csv (record, 22 of 22), and the mutant bar
failed, since a release allows no open item. R8 repeats R7d's
layout to the digit: every flow log reads the same once time and memory
lines are left out, and the ECO made the same 397 swaps.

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

R10 is the layout of the current RTL with the flow of adb40b2 (R9's
stages through routing kept by content key; the tree stage has changed
since, after trial T1); R8 is release 1.0 (f355d02, from an
empty folder, before the APB mend). Each row names its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact against the model | all beats | the command's bench group: 14 of 14 items | R10 |
| Full-size set (16 pilots, 48 outputs), three lanes | at most 5,120 cycles | 4,625 cycles | the command's bench figure, R10 |
| Column recurrence | at most 18 cycles | 16 cycles | solver unit bench, 4b3ffc7 |
| Cells | 100,000 (planned size at three lanes) | 98,545 synthesized (the command's synth_cells); 109,237 in the final layout, taps and clock tree included, fillers not | R10; scripts/check_layout.tcl |
| Setup and hold after the clock tree | no negative slack | SS setup -10.1 ps (TNS -0.36 ns); hold +21.8 ps at SS, -4.5 ps at FF | R9's tree, kept in R10; flow's summary |
| Setup at global route, SS | no negative slack | -16.0 ps (TNS -0.023 ns), hold -7.0 ps at FF, after the clock balance took clk's spread from 60.3 to 56.8 ps; -8.3 ps and +1.9 ps before it | R9, kept in R10 |
| Setup and hold on the routed layout before the ECO, extracted | no negative slack | SS setup -36.7 ps (TNS -0.106 ns); hold -6.4 ps at SS, -11.3 ps at FF with scan_en free; 0 routing markers | R9, kept in R10 |
| Setup and hold after routing, both modes, three corners | no negative slack | the command's slack check: 42 of 42 items; worst setup +7.50 ps (SS) and worst hold +1.37 ps (FF) over both modes and three corners | R10 |
| Core skew | at most 80 ps | 63.1 ps at SS, 57.4 ps at TT, 54.7 ps at FF (func, 14,053 registers of clk) | scripts/check_clock.tcl, R10 |
| Clock-pin slew at TT | at most 60 ps | **missed**: 62.1 ps, 4 of 14,438 pins over 60 ps, both modes (u_rst_core.rst[5], [6], [13], [14]); the command's clocks check: 14 of 16 items, 62.098 ps | scripts/check_clock.tcl and the command's clocks check, R10 (R8: 51.7 ps, 16 of 16) |
| Data-pin slew | at most 320 ps | the command's electrical check: 13 of 13 items | R10 |
| Idle power / full load | at most 15% | 6.7% (1.400 of 20.935 mW, standard cells, final netlist with its tree, extracted, bench activity, TT) | scripts/power.py, R10 |
| Partial load / full load | at most 40% | 28.2% (5.913 of 20.935 mW, same) | scripts/power.py, R10 |
| Flops behind clock gates | at least 90% | 98.2% (scripts/gated_flops.tcl: PASS) | scripts/gated_flops.tcl, R10 |
| SLVT share of cells | at most 32% | 16.7% (18,279 of 109,237 cells) | scripts/check_layout.tcl, R10 |
| Utilization over the L | 52% in the final layout | 49.0% (cells, taps and memories 19,489 um2 of 39,814 um2) | scripts/check_layout.tcl, R10 |
| Static IR drop per rail | at most 3% | the command's ir check: 2 of 2 items | R10 |
| Line and branch coverage | at least 90% | the command's coverage check: 3 of 3 items; 99.7% and 98.6% in `make ci` at c998c07 | R10; c998c07 |
| Mutants caught | 26 of 30, 14 of 20 | 23 of 30 (a listed miss, held as a fault of the command); no output changes in any cycle for any of the seven survivors | the command's mutants check, R10; `make mutant-traces` in R10's RTL checks |
| Final netlist against the RTL | equal | the command's rtl check: 7 of 7 items, 9 of 43,220 compare points resting on random cycles; `make netlist-traces`: 10 of 10 runs | R10 |
| `make signoff` from an empty folder | about five hours | **missed** in R9 (e8613b1): its flow alone took 5 h 12 min to the final stage; R8 at f355d02 took 3 h 25 min 53 s. R10, from R9's copied folder, took 1 h 23 min | R9, R8, R10 |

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

- The mended RTL (e8613b1) has no closed layout. R10 meets setup and
  hold in the command (slack 42 of 42) but misses the clock-pin slew at
  TT on four flops of the core's reset synchronizer, u_rst_core.rst[5],
  [6], [13] and [14]: 62.1 ps against 60 ps. The tree builder put them on
  a leaf whose buffer stands 64 um away; the tree stage's split at 60 ps
  at SS read them at 53.6 ps on its estimate, against 67.0 ps at SS on the
  routed extraction. Threshold swaps reach 60.4 ps at best, and the one
  try at a split on the routed layout (R10b, R10c) ended with DRT-1231
  and 1.4 million violations in detailed route, so it is out of the flow
  again (run record 20). Trial T1 splits at 50 ps at the tree stage instead of 60:
  the four flops then read 14.8 ps on the tree's estimate, and global
  route ended with setup -6.4 ps and hold -4.5 ps at FF (R9: -16.0 and
  -7.0 ps), no overflow. That change is in the flow now, judged at
  global route only: T1's detailed route had not ended when this was
  written, and no layout of the flow as it stands exists.
- Run time: R9 took longer than five hours (its flow alone 5 h 12 min to
  the final stage): global route 80 min, of which 20 min was the hold
  repair of 381 endpoints at FF, and detailed route 156 min, whose
  second iteration went only from 5,092 to 3,740 violations (R8: 4,249
  to 153). Synthesis to the tree also ran 20 to 80% slower than R8's,
  with short runs of the benches and the mutant group beside them.
  A run from an empty folder of the flow as it stands has not been made;
  at R9's pace it would not fit in one session, so R10 and T1 reused R9's
  stages by content key. R10's ECO took about 27 minutes (the clock step's five
  trials included) and the command's run 40 minutes (2,384 s by its own
  count).
- Mutants: 23 of 30 caught, three short of the bar, after the clock
  change added survivors 6 and 16 in the gate enables. The command's
  proof replaced none, under its 20 s CPU limit at any patience; retried
  unchanged in R7, R7b, R7d and R8. Held as a fault of the command, with
  `make mutant-traces` standing in: no output changes in any cycle of the
  ten runs for any of the seven survivors. That is simulation, not a
  proof; 22 never fires in those runs and 29 only inside reset, and why 6
  and 16 cannot be seen is not worked out.
- Hold margin: R10 meets hold by 1.37 ps at FF in the command and misses
  it by 0.8 ps at FF on the flow's own final extraction, whose port
  budgets take the clock's mean arrival 7.5 ps earlier than the command
  does (run record 20). Its worst paths are scan links straight from one
  flop's QN to the next flop's SI and the port path from scan_in[6], which
  the ECO mends only through clock cells at other thresholds: five in
  R10. Why R9's placement put that port's first flop behind a 26 ps wire
  buffer with so little delay left was not looked into. A trial that
  repairs once more after the padding at global route (R7, run record
  17) and X1 (below) are not in the flow.
- The slew misses on net15910 (63 loads on a BUFx10 at SLVT, 322.3 ps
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
