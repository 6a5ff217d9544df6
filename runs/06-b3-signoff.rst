Run 06: the whole sign-off run on B3's final layout
==================================================

What ran
--------

``signoff run signoff/wcg.toml -D work=build/flow -j 6 --record`` on
B3's final layout (the routed database, its GDS and the synthesized
netlist of commit bc3e4da), every group, both modes, SS, TT and FF. It
took 60 minutes. The command's whole output is in
excerpts/signoff-b3.txt beside this record; the verdict line:

::

    SIGNOFF FAIL wcg (not signed off): 17 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, slack, clocks, electrical; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own clock check (scripts/check_clock.tcl) ran on the same
layout with the flow's extracted SPEF, func mode:

::

    func SS clk: 14024 registers, latency 718.4 to 832.3 ps (mean 775.0), skew 113.9 ps
    func TT clk: 14024 registers, latency 530.2 to 620.5 ps (mean 567.1), skew 90.4 ps
    func FF clk: 14024 registers, latency 422.6 to 500.2 ps (mean 450.5), skew 77.6 ps
    func TT: clock pin slew at most 110.1 ps, 12 of 14410 pins above 60 ps

The tree of B3 was balanced to 58.2 ps at SS with clock wires estimated
on M5; the extracted layout spreads the registers over 113.9 ps.

In shift mode the same check counts only 161 registers of clk (skew 50.4
ps at SS, 43.1 ps at TT, 38.7 ps at FF), because OpenSTA passes no edge
through a clock gate whose test enable is held at 1, so every register
behind a gate drops out. Its shift figure therefore says nothing about
the core skew, and the check passes there for that reason; the tree is
the same in both modes, and the func figures stand for it. This is a
weakness of the project's check.

What passed
-----------

lock, size, placement, design, grid, coverage, bench, lvs, parasitics,
corners, macros, routing, drc, constrained, exceptions, sdc and goals.
drc ran the deck on 101 of the die's 504 windows and found no judged
marker: the grid with M7 straps and direct layer-pair connections
(commit 8fa07b8) clears the M6 width and V7 enclosure markers that R1
showed on the old via stacks, in the windows drawn.

What failed, and why
--------------------

One cause lies under structure, equiv, rtl, gatesim, power and ir.
flow/port_buffers.tcl buffers an output scan port by moving the port onto
the buffer's new net and leaving the old net its name. scan_out[0]'s old
net was named ``scan_out[0]``, so the written netlist joins it to the port:

::

    BUFx4_ASAP7_75t_L port_buffer_2 (.A(scan_out[0]),
    ...
        .Y(scan_out[0]));              // wire17309, the chain's last driver
    assign scan_out[0] = port_buffer_2_net;

The port then has two drivers and a loop through port_buffer_2, and the
chain's last flop, which also feeds lane 2's complex multiplier, is read
through that fight:

- structure: the loop through port_buffer_2 and two drivers on scan_out[0]
- equiv: 9 of 14,114 registers differ from the synthesized netlist, all
  ``u_solver.g_lane[2].u_lane.u_cmac.k1_high[16..24]``
- gatesim: all ten bench runs fail on the final netlist (the synthesized
  netlist passes all ten)
- rtl: the random runs diverge once the wrong values spread
- power and ir: the workload run fails on the final netlist, so there is
  no activity to judge

The database itself is right: the port and its buffer are connected as
intended, and lvs traced the layout. The ECO stage (run 07) renames any
net that bears a port's name without carrying the port.
flow/port_buffers.tcl itself still names nets this way; it is an input of
the route stage and is left as it is until the next run from the tree.

The project's scan shift simulation (tests/scan/run.sh) passed all eight
chains on this netlist: in a flush both drivers of scan_out[0] carry the
same value. It therefore cannot find such a fault, and is listed as a
weakness in the verification notes.

crossings: the synchronizer entry named the core reset's register
``u_rst_core.g_copy[0]*``, the RTL's generate path, but the netlist calls
it ``u_rst_core.rst[0]``, so the crossing into ``u_apb.u_core_reset_sync``
was unlisted and the pattern matched nothing. signoff/wcg.toml now names
``u_rst_core.rst[0]``.

slack (func and shift, extracted):

::

    setup/func/SS: -0.12357 ns, 1943 of 29226 endpoints miss, by 47.98 ns in all
    hold/func/SS:  -0.092523 ns, 2309 of 29223 endpoints miss
    hold/func/FF:  -0.079504 ns, 3766 of 29223 endpoints miss
    (shift: the same hold figures; shift setup passes)

The worst setup path launches from a register clocked 147 ps after the
one it captures at, and crosses a 25-load net: the step from its driver
through the wire to the next gate's output takes 203 ps at SS. Most hold misses are scan inputs between flops on clock
branches far apart.

clocks: port skew 56.6 ps against 50.9 ps at SS (89 of 311 port
registers), clock-pin slew up to 91.0 ps against 60 ps at TT (11 pins).

electrical: 18 pins over the 320 ps slew limit at SS (worst 367 ps), 5 at
TT and FF, where the worst are inputs of gates that setup repair cloned.

mutants stays open at 25 of 30 (signoff/pending).

Next
----

The ECO stage on the routed database (run 07) takes the extracted
parasitics, pads the clock tree on the extracted arrivals, repairs
slew, setup and hold, and renames the port net.
