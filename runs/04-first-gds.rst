Run 04: the first GDS and the layout checks (R1)
================================================

Run R1 took the global route of B1 (run 03, placement P2 on the RTL of
2db0f65's parent) on through detailed route, filler, the final report and
GDS with the flow's own stages, six threads. Its timing was known to be
poor. We ran it to learn the back end's run time and what the layout checks
say before the tree was mended. The sign-off command ran on it with the
layout, deck and timing groups only, from a copy of the configuration that
points at this run's files:

::

    signoff run <copy of signoff/wcg.toml> --only placement,macros,grid,routing,antenna,drc,lvs,ir,power,
        structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

The function groups were not run, because the netlist is older than the
RTL.

Back end
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Run time
     - Result
   * - Detailed route
     - 76 min
     - 0 violations after 15 iterations, no antenna violation
   * - Filler, final report
     - 9 min
     - SS setup -345.4 ps, SS hold -156.7 ps, FF hold -133.9 ps
   * - GDS
     - 1 min
     - written

Sign-off groups
---------------

Passed: placement, macros, grid, routing, lvs, ir, power, corners,
parasitics, constrained, exceptions, sdc. The antenna check is not
applicable on this kit. The failures and what follows from them:

::

    FAIL  drc   rule/M6.W.2: 95 of 'Max. vertical width of M6 : 640nm' at (120.18, 26.08) ...
                rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  electrical  slew/func/SS: 123 pins over; worst _170255_/A 0.4245 ns (at most 0.32)
                port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  clocks  port_skew/func/SS/clk: 0.10552 ns (at most 0.050863) ...
                slew/func/TT: 168.98 ps (at most 60), u_mem_ports.u_tmem.read_q$_DFF_P_/CLK
    FAIL  structure  unread_input: paddr[0], paddr[1]
    FAIL  crossings  unlisted/func: u_rst_core.rst (clk) to u_apb.u_core_reset_sync.stage0 (pclk)

The DRC markers sit where the M5 straps meet the M8 mesh. The grid
reached M8 from M5 through stacked vias, and pdngen drew the M6 and M7
landing pads as tall as the 1.6 um M8 strap, wider than M6 allows and
without V7's enclosure on M7. The grid now has M7 straps (0.544 um, 20 um
pitch) and joins each pair of layers directly. The deck ran on 107 of
the die's 532 windows, so the counts are a sample.

The slew misses are the clock gates' test-enable nets and other long
nets, which the repair after the tree sized against placement estimates
with no margin. Design repair now keeps a 20% margin on slew and
capacitance. The scan ports were connected by the chain stitching after
the flow had buffered its ports, so they now get a buffer each before
global route. paddr[1:0] are not decoded, because every register and
table entry is a word, and are listed as unread inputs with that reason.
The crossing named u_rst_core.rst exists only in this older netlist. The
clock misses are the tree's, as in run 03.

Figures from this run: wire length 674,160 um, power 45.5 mW on the
workload (macros by their stated power), cell area 15,156 um2.
