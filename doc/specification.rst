Meadowfoam-WCG specification
============================

Meadowfoam-WCG turns a pilot-geometry descriptor into one-dimensional Wiener
interpolation filters for the channel estimator. For each request it
evaluates the pilot-to-pilot correlation matrix R, with the loading term on
its diagonal, and the pilot-to-data matrix P from sampled model functions.
It factors R = L L^H by Cholesky and solves L L^H w = p for every output
position by a forward and a back substitution. The taps w leave two per
beat. The block is hardened as one flat ASAP7 macro, level and top module
``wcg``, at 983.04 MHz.

The ports, registers and ordering rules are in the interface description
(Meadowfoam-WCG interface). This page covers the arithmetic, the units and
their boundaries, the memories, clocking and resets, power, the budgets and
the floorplan.

Data flow
---------

A descriptor enters the two-entry queue at the west edge, where its fields
are checked. When CTRL.enable is set and a buffer set is free, the
correlation evaluator takes it, reads the table memory (tmem) and writes R
into a factor memory (fmem) and P into a matrix memory (pmem). There are two
sets, fmem0 with pmem0 and fmem1 with pmem1, used alternately. The solver
then factors R in place in the fmem and solves in place in the pmem, where
the taps overwrite P. The drain reads the taps back and forms beats.

Request n+1 is evaluated into the free set while request n is solved, and
the set of request n-1 drains before request n+1 is written into it. The
solver is the bottleneck, so evaluation (904 entries) and draining (384
beats) of the neighbouring requests hide behind it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - wcg_req_queue
     - Two-entry descriptor queue, range checks
   * - wcg_corr_eval
     - Table reads, interpolation, conjugation, loading, R and P writes with the pmem packing register
   * - wcg_mem_ports
     - Set states, memory port multiplexers, read registers next to each macro
   * - wcg_solver_ctrl
     - Cholesky and substitution schedule, factor stream, recurrence check
   * - wcg_lane (x LANES)
     - Complex MAC, real scaler, operand isolation, 16 x 128-bit solution store
   * - wcg_rsqrt
     - Reciprocal square root of each pivot
   * - wcg_drain
     - Tap words to beats with ID and last
   * - wcg_apb
     - APB3 bridge on pclk, toggle handshake, registers and table access on clk
   * - wrappers
     - wcg_sram_* for the macros, wcg_clock_gate, wcg_sync, wcg_reset_sync

LANES is 3. The parameter accepts 2 to 4.

Arithmetic
----------

This section is binding. The model in model/ implements it and the RTL must
match it bit for bit.

Formats
~~~~~~~

A complex number is a pair of 16-bit two's complement parts, real part in
the low half of its 32-bit word. Matrix entries, table entries, the
loading and the forward solution y are Q1.15, taps are Q3.13, accumulators
are 40-bit two's complement, and 1/l_jj is unsigned Q8.24.

``rnd(x, k)`` shifts a signed integer right by k bits and rounds to
nearest, ties away from zero::

    rnd(x, k) = (x + 2^(k-1)) >> k          for x >= 0
    rnd(x, k) = -((-x + 2^(k-1)) >> k)      for x < 0

``sat(x, b)`` clamps x to the b-bit two's complement range. Every narrowing
is ``sat(rnd(x, k), b)``, applied to real and imaginary parts alike.
``conj`` negates the imaginary part with saturation, so -(-32768) gives
32767.

Correlation evaluation
~~~~~~~~~~~~~~~~~~~~~~

For a lag x (a signed integer difference of positions) the profile's table
region (base B, length E) is read at the argument ``a = |x| * spread``, an
unsigned Q.12 number of table entries. With ``n = a >> 12`` and
``f = a mod 4096``::

    r(x) = T[B + E - 1]                                     if n >= E - 1
    r(x) = sat(rnd(T[B+n] * 4096 + f * D[B+n], 12), 16)     otherwise

per part. For x < 0 the result is conj(r(|x|)). With pilot positions
p_i and output positions q_k::

    R[i][j] = r(p_i - p_j)                         for i > j
    R[j][j] = sat(Re T[B] + loading, 16) + 0j
    P[i][k] = r(p_i - q_k)

Only the lower triangle of R is formed.

Cholesky
~~~~~~~~

For j = 0 to N-1 and i = j to N-1, in 40-bit arithmetic::

    acc[i][j] = R[i][j] * 2^15 - sum over k < j of L[i][k] * conj(L[j][k])

The products are exact (Q2.30) and the sum cannot overflow 40 bits, so the
order of accumulation does not matter. A conjugate inside a product only
changes the signs of the partial products, so it is exact too and never
saturates. The pivot is d_j = Re acc[j][j]. If
d_j <= 2^16 (2^-14 in Q.30) it is replaced by 2^16, and the request's
pivot flag is set. Then::

    inv_j   = rsqrt(d_j)                     (Q8.24)
    L[i][j] = scale(acc[i][j], inv_j)        for i > j

The diagonal word of the factor memory holds inv_j.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The pivot satisfies 2^16 <= d < 2^30. The unit picks the even shift 2e,
e from 0 to 6, that puts ``m = d << 2e`` in [2^28, 2^30), and keeps
``m16 = m >> 14``, in [2^14, 2^16). The seed table has 192 entries indexed
by ``s = (m16 >> 8) - 64``. With the segment's midpoint
``mid_s = ((s + 64) * 256 + 128) / 2^16``, entry s holds::

    y0[s] = floor(2^16 / sqrt(mid_s) + 1/2)     (Q2.16)
    c[s]  = rnd(y0[s]^3, 33)                    (y0^3/2 in Q3.16)

One Newton step and the shift back give::

    y1  = 3 * y0[s] * 2^7 - rnd(m16 * c[s], 8)     (Q2.24)
    inv = y1 << e                                  (Q8.24, below 2^31)

Substitutions
~~~~~~~~~~~~~

For each output column k, with p = P[.][k], the forward pass runs i = 0 to
N-1::

    acc  = p_i * 2^15 - sum over m < i of L[i][m] * y_m
    y_i  = scale(acc, inv_i)                 (Q1.15)

and the back pass runs i = N-1 down to 0::

    acc  = y_i * 2^13 - sum over m > i of conj(L[m][i]) * w_m
    w_i  = scale(acc, inv_i)                 (Q3.13)

Again the products are exact, so the order of the sums is free.

Scaler
~~~~~~

The scaler has one form for L, y and w, applied to each part of the
accumulator. It narrows the accumulator to 24 bits and the reciprocal to
a 17-bit mantissa, so each part takes one 24 x 17 product::

    a     = sat(rnd(acc, 8), 24)
    s     = max(bitlength(inv) - 16, 0)
    mant  = rnd(inv, s)                      (2^15 to 2^16)
    scale = sat(rnd(a * mant, 31 - s), 16)

This equals ``sat(rnd(acc * inv, 39), 16)`` to within one least
significant bit. We chose it over the full 40 x 32 product because that
scaler was as large as the rest of a lane in the trial synthesis.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Instance
     - Macro
     - Size (um)
     - Holds
   * - u_fmem0, u_fmem1
     - fakeram7_256x32
     - 8.36 x 42
     - R, then L in place, ping-pong
   * - u_pmem0, u_pmem1
     - fakeram_256x128
     - 16.72 x 84
     - P, then the taps in place, ping-pong
   * - u_tmem
     - fakeram_256x64
     - 16.72 x 42
     - Correlation functions and their differences

Every macro is single port, reads in one cycle, and has no write mask.

Factor memory. Entry (i, j) of the lower triangle, i >= j, is at address
i(i+1)/2 + j, 136 words at 16 pilots. Off-diagonal words hold R and then
L. A diagonal word holds R[j][j] and then inv_j.

Matrix memory. Output column k lies in group g = k / 4, slot c = k mod 4.
Before the solve, address 16g + i holds P[i][4g+c] in bits 32c+31:32c,
with zero in the slots beyond M. The evaluator produces P by group, then
row, then slot, and a packing register writes each word once. After the
solve, the taps of one output sit transposed: address 16g + 4c + q holds
w_(4q+m) of output 4g+c in bits 32m+31:32m, with zero for pilots at or
beyond N. The drain reads one word for two beats.

Table memory. Entry n at address n, T[n] in bits 31:0 and D[n] in bits
63:32.

Unit boundaries
---------------

Every unit boundary below is registered on the driving side unless it says
otherwise. ``rst`` is the core's synchronous reset, active high, and
``prst`` the bridge's. Both come from the reset chains described under
Resets. ``clk_engine`` is clk behind the root clock gate.

Queue to evaluator (wcg_req_queue, always clocked):

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Signal
     - Width
     - Meaning
   * - head_valid
     - 1
     - Queue holds a checked descriptor and CTRL.enable is 1
   * - head_ready
     - 1
     - Evaluator takes the head this cycle
   * - head
     - 82
     - Descriptor bits 81:0
   * - queued
     - 1
     - Queue is not empty (registered)
   * - error_set, error_id
     - 1, 8
     - Pulse and ID of a rejected descriptor

Set sequencing (wcg_mem_ports). Each set moves FREE, EVAL, SOLVE_WAIT,
SOLVE, DRAIN_WAIT, DRAIN and back to FREE, and keeps the request's ID,
pilot count and output count. An evaluation, a solve and a drain use one
set each, and sets are taken in turn.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Width
     - Meaning
   * - eval_free
     - 1
     - The next evaluation set is FREE
   * - eval_start, eval_done
     - 1, 1
     - Evaluator pulses, with eval_id, eval_pilots, eval_outputs at start
   * - solve_start
     - 1
     - Pulse to the solver, with solve_id (8), solve_pilots (5), solve_outputs (6)
   * - solve_done, pivot_set
     - 1, 1
     - Solver pulses. pivot_set marks the solve's request as having hit the pivot floor
   * - drain_start
     - 1
     - Pulse to the drain, with drain_id, drain_pilots, drain_outputs
   * - drain_done
     - 1
     - Drain pulse after the last beat has been taken
   * - engine_idle
     - 1
     - Every set FREE and the evaluator idle

Memory ports. Each client drives ce, we, addr and wdata from flops, and
wcg_mem_ports routes them to the set that the client owns. Read data is
registered next to the macro and reaches the client two cycles after the
cycle in which ce was high with we low.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Client
     - Ports
     - Access
   * - evaluator
     - fmem, pmem
     - Writes only
   * - evaluator
     - tmem
     - Reads only
   * - solver
     - fmem, pmem
     - Reads and writes, at most one access per memory per cycle
   * - drain
     - pmem
     - Reads only
   * - registers
     - tmem
     - tbl_req (level, held until tbl_ack), tbl_we, tbl_addr (8), tbl_wdata (64), answered by a tbl_ack pulse with tbl_rdata (64)

Root clock gate (wcg_idle_detect, always clocked). Its enable is a flop
set by ``(queued and CTRL.enable) or not engine_idle or tbl_req``, so the
engine's tree starts one cycle after a descriptor is queued or a table
access is asked for.

Registers (wcg_apb_regs, always clocked) take error_set, pivot_set,
engine_idle and the table port, and give CTRL.enable.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - Functional period
     - Shift period
   * - clk
     - clk
     - 1.01725 ns
     - 10 ns
   * - pclk
     - pclk
     - 10 ns
     - 10 ns

The two modes are ``func`` and ``shift``, each with its own SDC. In shift
the case analysis holds scan_en at 1. The clocks share nothing but the APB
bridge, whose crossings are the toggle pair, the held address, data and
response words qualified by the toggles, and the core's reset state.

No ASAP7 scan flop has an asynchronous reset, so every flop outside the
reset synchronizers uses a synchronous reset or none. Each reset input
enters a wcg_reset_sync of three flops that assert asynchronously and
release on the clock (DFFASRHQNx1, outside the scan chains). Its output
then passes two ordinary flops, and the second one gives ``rst`` (or
``prst``). On clk the second flop is copied for each unit and lane. Copy 0
qualifies req_ready and tap_valid at the ports and resets the request queue,
the root gate's enable flop and the registers, and the others drive the
synchronous resets of their units. A separate set of copies, one for each
unit and lane and one for the root gate, forms with scan_en the test enable
of every clock gate, so every gated flop is clocked through its reset. No
copy that drives a test enable also drives a port or a synchronous reset,
so each can be placed beside its gates. Because the asynchronous edge stops
at the ordinary flops, the ports and the clock gates change only on their
clock.

The APB bridge uses a toggle handshake. presetn resets neither its
request toggle nor the address, data and write holding registers. While
the bridge sees the core in reset (rst brought into pclk by a wcg_sync) it
clears the request toggle and ends every access with pslverr, including
one already waiting. While rst is
high the core's acknowledge toggle follows the synchronized request
continuously, so a toggle sent during the reset is dropped and the pair is
equal when the reset ends. The response flag and word change only on the
clk edge that flips the acknowledge, and the reset marks as refused only
an access that it drops, on that edge. An answer already given therefore
reaches the bridge unchanged, and an access that was waiting when rst_n
fell may take effect and still end with pslverr, if the bridge sees the
core in reset before the acknowledge. After presetn releases, the bridge starts no
access until the synchronized acknowledge equals its request, so an access
cut off by presetn takes effect at most once. An access is started from
psel, so one that begins in the first pclk cycle after presetn is
answered.

Power and test
--------------

Clock gates sit at stage and lane granularity and at each 32-bit slot of
the solution stores, with enables registered a cycle ahead and the test
enable on scan_en or rst. A root gate stops the whole engine's tree when
no request is queued with CTRL.enable set, none is in flight and no table
access is pending. In idle only the request queue, the reset chains, the
bridge, the registers and the root gate's own enable flop are clocked.
Every multiplier takes its operands from registers that load only for a
valid operation, so an unused product does not toggle.

A register sees at most two clock gates in series, the root gate and its
own leaf gate. Every leaf gate takes ``clk_engine`` (or clk in the always
clocked group) directly. A lane's stage gates take the lane's enable ANDed
with their own, and the solver's stage gates and the rsqrt's take
``engaged`` in the same way, so the lane gate and the solver's engine gate
clock only the flops that have no stage gate. The gate's latch holds its
enable from the low phase before the edge, so the AND of the current
enables gives exactly the edges that the two gates in series gave. For
example, the multiplier's operand register in lane 1 is clocked when lane 1
is enabled and an operation is issued to it.

LVT is the base flavour and SLVT is allowed on at most 32% of the cells.
Power is measured at TT, 0.7 V, 25 C, standard cells only, with the
activity of the testbench's workload, idle and partial-load runs.

Scan replaces every flop but the reset synchronizers' asynchronous flops
with SDFHx1 and stitches eight chains, seven on clk and one on pclk,
after global placement. The flops are taken one clock net at a time (a
clock gate's output, or the clock), nets in the order of their centres
along a snake of 10 um bands, flops within a net along the same snake,
so that consecutive flops share their branch of the tree. No chain mixes
clocks, so no lockup latch is needed. SDFHx1 has only
an inverted output, so a chain inverts the data at every stage.

Budgets
-------

Stage budget. Of the 1017.25 ps period, setup uncertainty takes 30 ps,
skew up to 80 ps, the SDFH clock-to-output about 85 ps and its setup
about 25 ps, and 5% OCV about 40 ps on the remaining path. That leaves
about 757 ps, and stages are assigned against 740 ps. A 16 x 16 multiply
takes two stages and the accumulate one. The fakeram's 218 ps
clock-to-output (240 ps with the 10% derate on its typical-only view) is
registered next to the macro before any logic.

Cycle budget. Measured in the solver's unit runs at three lanes for a
full-size request (16 pilots, 48 outputs):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Phase
     - Cycles
   * - Cholesky, blocked over three columns
     - 586
   * - Forward and back substitution, four rounds of three groups
     - 4,036
   * - Total from solve start to solve done
     - 4,622

Evaluation (904 entries) and draining (384 beats from 192 reads) of the
neighbouring requests overlap the solve, so the spacing of requests at
the tap port is the solve time plus the hand-over between sets. The
specification's limit is 5,120 cycles.

Column recurrence. From the last accumulation of d_j to the first
update that uses 1/l_jj the solver takes 16 cycles: the rsqrt, the
scaler, the forwarding into the lanes and the MAC pipeline. An assertion
in wcg_solver_ctrl fails above 18 cycles.

Floorplan
---------

The outline follows the synthesized area. flow/outline.tcl measures it
after synthesis and derives the box, so a change of the RTL's size moves
the outline with it until RTL freeze. For the current RTL (P5 in the run
records):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Synthesized standard cells
     - 12,565 um2
   * - Scan swap (SDFHx1 over DFFHQNx1)
     - 1,028 um2
   * - Allowance for the tree, hold buffers, repair (20%) and taps (0.4%)
     - 16,370 um2 at the final layout
   * - Macros (2 x 351, 2 x 1,404, 702)
     - 4,213 um2
   * - L needed at 52%
     - 39,584 um2
   * - Bounding box W x H
     - 270.864 x 179.820 um
   * - Notch (northeast, W/3 x H/2)
     - 90.288 x 89.910 um
   * - Core L (1.08 um margin)
     - 39,814 um2

The RTL is frozen at commit 4b3ffc7, with this outline. The synthesized
standard-cell area is 12,565 um2, and 13,762 um2 once placed with scan
flops (P6). The cells, taps and memories fill 45.5% of the L at placement
and 48.4% after the clock tree and hold repair and in B3's final layout,
and 51.5% in E1l's final layout after the ECO's 16,466 hold buffers
(scripts/check_layout.tcl; run records, ECO). Most of those buffers mend
scan links between separate branches of the tree, which the stitching by
clock net removes at the next run, so the allowance above is to be set
again from that run's final layout. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

With W = 1.5 H the notch takes a sixth of the box, so the L covers about
1.25 H^2. H is stepped in pairs of rows so that H/2 falls on a row edge,
and W is a multiple of 1.296 um so that 2W/3 lies on the site grid and the
M5 tracks. The plan's first estimate of 205 x 137 um assumed about 50,000
cells and no longer holds.

pmem0 (mirrored) and pmem1 stand upright against the top edge of the west
arm, their pins facing a shared channel where the memory multiplexers, the
read registers and the drain sit. fmem0 and fmem1 stand at the south edge
where the arms meet, pins facing west to the lanes. tmem sits in the east
arm with its pins facing west to the evaluator. Every fakeram pin is on
the macro's left edge on M4, so the orientation chooses which side the
pins face. Half-density blockages in front of the pin edges keep room for
the hold buffers during global placement.

Requests enter on the west edge. The tap pins sit on the notch's inner
vertical edge on M6, facing the consumer. APB, pclk and presetn are on
the south edge under the east arm, and rst_n and the scan ports on the
south edge under the west arm. The clk pin sits on the south edge within
2 um of the notch's west edge, between the two factor memories, where the
arms meet and the root clock gate stands, so that the tree's trunk runs
the same length into each arm. The notch holds no rows, cells, pins,
grid or wires, and every routing layer is blocked there.

The grid has the standard M1 and M2 rails, straps on M5, M6 and M7, and
an M8 and M9 mesh that carries the supply pins. Each pair of strap layers
is joined directly, with a wider cut pitch from V6 up: the first grid
landed the mesh on M5 through stacked vias, whose M6 and M7 pads broke
M6's maximum width and V7's enclosure (run records, first GDS). The
whole sign-off run on B3 found no judged DRC marker on the present grid
in the 101 windows that it drew. Signals route on M1 to M7.
