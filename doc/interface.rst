Meadowfoam-WCG interface
========================

Meadowfoam-WCG takes a pilot-geometry descriptor on a 128-bit valid/ready
port and returns one-dimensional Wiener interpolation filters on a 64-bit
valid/ready tap stream. Software loads the correlation tables and the
control register over a 32-bit APB3 port on its own clock. This page gives
everything that is seen at the ports and registers, and is the reference
for the testbench and the model. The arithmetic that the taps must match
bit for bit is defined in the specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - Core clock, 983.04 MHz (1017.25 ps)
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - req_valid
     - in
     - 1
     - clk
     - Descriptor valid
   * - req_ready
     - out
     - 1
     - clk
     - Descriptor ready, low while the core is in reset
   * - req_data
     - in
     - 128
     - clk
     - Descriptor, see below
   * - tap_valid
     - out
     - 1
     - clk
     - Tap beat valid, low while the core is in reset
   * - tap_ready
     - in
     - 1
     - clk
     - Tap beat ready
   * - tap_data
     - out
     - 64
     - clk
     - Two complex Q3.13 taps, lower pilot index in bits 31:0
   * - tap_id
     - out
     - 8
     - clk
     - Request ID of the beat
   * - tap_last
     - out
     - 1
     - clk
     - Last beat of a request
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - paddr
     - in
     - 12
     - pclk
     - Byte address, word aligned (bits 1:0 are ignored)
   * - pwdata
     - in
     - 32
     - pclk
     - Write data
   * - prdata
     - out
     - 32
     - pclk
     - Read data, valid with pready
   * - pready
     - out
     - 1
     - pclk
     - Transfer done
   * - pslverr
     - out
     - 1
     - pclk
     - Transfer failed, valid with pready
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs, chains 0 to 6 on clk, chain 7 on pclk
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL

Both handshakes follow the usual valid/ready rules. A transfer takes place
on a rising edge of clk where valid and ready are both high. Once
tap_valid is high, tap_data, tap_id and tap_last hold until the beat is
taken. req_ready may fall without a transfer. req_valid must not depend
on req_ready.

Descriptor
----------

Fields not listed are reserved and must be zero.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - id
     - Request ID, returned on tap_id
   * - 8
     - dimension
     - 0 frequency, 1 time
   * - 10:9
     - profile
     - 0 exponential delay, 1 uniform delay, 2 Jakes Doppler
   * - 15:11
     - pilots
     - Pilot count N, 1 to 16
   * - 23:16
     - spacing
     - Pilot spacing in subcarriers or symbols
   * - 31:24
     - offset
     - Position of pilot 0
   * - 37:32
     - outputs
     - Output count M, 1 to 48
   * - 45:38
     - first
     - Position of output 0
   * - 49:46
     - step
     - Output position step
   * - 65:50
     - spread
     - Table argument scale, unsigned Q4.12 table entries per unit of lag
   * - 81:66
     - loading
     - Diagonal loading, Q1.15 in the table's scale, below 0.5
   * - 127:82
     - reserved
     - Zero

Pilot i stands at ``offset + i * spacing`` and output k at
``first + k * step``. The delay profiles belong to the frequency dimension
and the Jakes profile to the time dimension.

A descriptor is rejected when the pilot count is 0 or above 16, the output
count is 0 or above 48, the profile is 3, the profile does not belong to
the dimension, the loading is 0x4000 or above, or a reserved bit is set. A
rejected descriptor is taken like any other, produces no taps, sets
STATUS.range_error and records its ID in STATUS.error_id. The check is made
when the descriptor is taken, so a rejected descriptor never holds a queue
entry.

Tap stream
----------

Each accepted request produces M x ceil(N/2) beats. Beats leave in request
order, and within a request ordered by output position and then by pilot.
A beat carries two complex taps, each Q3.13 with the real part in the low
half:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tap_data bits
     - Content
   * - 15:0
     - Real part of the tap of pilot 2b
   * - 31:16
     - Imaginary part of the tap of pilot 2b
   * - 47:32
     - Real part of the tap of pilot 2b+1, zero when 2b+1 = N
   * - 63:48
     - Imaginary part of the tap of pilot 2b+1, zero when 2b+1 = N

tap_id is the request's ID on every beat, and tap_last is high on the last
beat of the request only. The taps w of output k apply to the pilot
estimates h as the conjugate inner product, h_k = sum over i of conj(w_i) h_i.

The block holds two requests in its queue and two more in its buffer
sets, where one is solved while the other first drains the request
before it and then takes the next one's evaluation. A steady stream of
full-size requests therefore keeps the solver busy. A stalled tap consumer slows the block down and loses
nothing. Once a request's first beat is offered, tap_valid stays high
until its last beat is taken.

Throughput
----------

A sustained stream of full-size requests (16 pilots, 48 outputs)
completes one request every 7,200 cycles or fewer at two lanes, 5,120 at
three and 3,950 at four (about 13,000/LANES + 700), measured as the mean
spacing of tap_last beats at steady state with tap_ready held high. A full-size
request taken by an idle, enabled block offers its first beat at most
7,700 clk cycles after the edge that takes it at two lanes, 5,600 at
three and 4,600 at four.

APB registers
-------------

All registers live in the clk domain. Every access crosses to clk by a
toggle handshake, so pready rises some pclk cycles after the access phase
begins: at the rated clocks at most 8. An access to an address that is not listed ends with pslverr, has
no effect, and reads zero.

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - INFO
     - RO
     - 7:0 lanes, 15:8 maximum pilots (16), 23:16 maximum outputs (48), 31:24 version (1). Writes are ignored and end without pslverr.
   * - 0x004
     - CTRL
     - RW
     - 0 enable
   * - 0x008
     - STATUS
     - RO, W1C
     - 0 idle (RO), 1 range_error (W1C), 2 pivot_floor (W1C), 15:8 error_id (RO), 23:16 pivot_id (RO)
   * - 0x800 to 0xFFF
     - TABLE
     - RW
     - Correlation table, entry n at 0x800 + 8n: value T[n] at +0, difference D[n] at +4

Bits that are not listed read zero and ignore writes. Every register
resets with rst_n, to zero except INFO and STATUS.idle, so STATUS reads
0x1. STATUS.idle is high
when no request is in evaluation, solving or draining, whatever the queue
holds. error_id and pivot_id hold the ID of the last request that set the
flag, and clearing a flag leaves them.

CTRL.enable gates the start of requests. While it is 0, descriptors are
taken into the queue until it is full and then held there, and requests
already past the queue run to their last beat. Setting it to 1 starts the
queue's head.

Correlation table
-----------------

The table holds 256 entries of 64 bits. Each half is one complex Q1.15
number, real part in bits 15:0 and imaginary part in bits 31:16. The low
half of entry n is the sampled function T[n] and the high half its first
difference D[n] = T[n+1] - T[n]. The functions are held at half scale, so
T[0] is real and at most 0.5.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Profile
     - First entry
     - Entries
     - Dimension
   * - 0 exponential delay
     - 0
     - 96
     - frequency
   * - 1 uniform delay
     - 96
     - 96
     - frequency
   * - 2 Jakes Doppler
     - 192
     - 64
     - time

The table is accessed only while CTRL.enable is 0 and STATUS.idle is 1.
Otherwise the access ends with pslverr and no effect, and reads zero. A
write of a low half goes to a staging register, and a write of a high half
writes the whole entry at its own address, with the staged low half. A
read returns the addressed half of the entry as stored.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Back-to-back requests
     - Taps leave in request order. Requests overlap inside the block but never on the tap stream.
   * - Requests while CTRL.enable is 0
     - Held in the queue, up to two, then req_ready falls.
   * - CTRL.enable cleared under traffic
     - Requests past the queue finish, queued ones wait.
   * - TABLE access while enabled or not idle
     - pslverr, no effect, reads zero. Requests are never delayed by it.
   * - TABLE access while idle and disabled
     - Takes effect. The engine cannot start a request at the same time, because enable is 0.
   * - CTRL write while busy
     - Takes effect at once. Clearing enable stops only new starts.
   * - STATUS flag set and W1C in the same cycle
     - The flag stays set, so no event is lost.
   * - APB access while the core is in reset
     - pslverr, no effect, reads zero. An access that is already waiting when rst_n falls may take effect, and may still end with pslverr.
   * - Range error and pivot floor on one request
     - Cannot happen, a rejected request is never solved.

Resets
------

rst_n resets the core domain and presetn the APB bridge. Each can be
asserted alone, at any time, and each is released on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - rst_n
     - 64 clk periods, and at least 4 pclk periods
     - req_ready and tap_valid fall on the second rising clk edge after rst_n falls. Queue, evaluation, solver, drain and registers are cleared, and a request in flight is lost, so a tap stream can end without tap_last. The table memory keeps its contents, the rest of the memories are dropped. APB accesses end with pslverr while the reset lasts and for up to 2 pclk periods and 6 clk periods after it, until the bridge sees the core out of reset, except one already waiting when rst_n falls (see Ordering and shared resources). An access that ends after it is answered normally, even if it began during the reset. req_ready rises on the fifth or sixth clk edge after rst_n rises, as the synchronizer resolves.
   * - presetn
     - 4 pclk periods
     - The bridge returns to idle with pready low. An access that presetn cuts off may or may not take effect, and never takes effect twice. The core and the tap stream carry on. An access that begins in the first pclk cycle after presetn rises is answered.
   * - both
     - the longer of the two
     - As both of the above. The first APB access that begins 8 clk and 4 pclk periods after both have ended is answered normally.

From the second pclk edge after presetn falls until presetn rises, pready
and pslverr are low. pclk may stop between APB accesses. rst_n must stay
low for its minimum length with pclk running. The table keeps its
contents through either reset, but the low-half staging register is
cleared by rst_n.

Scan
----

In shift mode (scan_en = 1) both clocks run at 100 MHz and every flop
except the reset synchronizers shifts along one of eight chains. Chains 0
to 6 are clocked by clk and chain 7 by pclk. scan_en must be 0 in
functional mode. Chains are stitched in the layout, so the RTL drives
scan_out low.
