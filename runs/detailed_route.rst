Detailed routing
================

Run 8 took the global routes of placement run 4 into the stock detailed
router on 8 threads. The markers fell slowly after the second iteration::

   [INFO DRT-0199]   Number of violations = 31527.
   [INFO DRT-0199]   Number of violations = 9964.
   [INFO DRT-0199]   Number of violations = 9688.
   [INFO DRT-0199]   Number of violations = 5137.
   [INFO DRT-0199]   Number of violations = 4239.
   [INFO DRT-0199]   Number of violations = 3849.

The report after the fifth iteration held 3,849 markers, 3,658 of them shorts
to ``VDD`` or ``VSS``, and 3,496 of those on Metal3::

   violation type: Short
        srcs: net:lane\[14\].u_lane/slot\[0\].entry\[54\] net:VSS
        bbox = (2107.5800, 582.0200) - (2107.7800, 582.2200) on Layer Metal3

By x position they gather in 20 um bins at 960, 1,240, 1,520, 1,800, 2,100
and 400 um, that is under the TopMetal1 trunks and straps of the lane band.
There each rail of the trunk's net carries a via stack as wide as the trunk,
with a pad on Metal2, Metal3 and Metal4, so a cell under a trunk can leave
its row only sideways on Metal3 between two pads, and the router runs out of
those tracks (``grid_via_stacks.rst`` and ``global_route.rst``). Further
iterations cannot remove markers that come from the grid.

The run was stopped in its sixth iteration and restarted with
``DETAILED_ROUTE_END_ITERATION = 8`` and no antenna repair after detailed
routing, so that a routed database, its GDS and a whole sign-off run exist
before the grid changes. That database keeps the router's markers, which the
sign-off run counts under ``routing`` and ``drc``. The grid change
(``-max_columns 4`` on the Metal1 to TopMetal1 connection) comes with the next
placement, and the back end is then run again unchanged.

First sign-off run
------------------

Run 9 routed to the eighth iteration in 66 minutes and ended with 3,358
markers. Antenna repair after routing was left out to save a round of the
router, and 48 nets break the antenna rule. The run was finished and streamed
without the ECO round, and the whole sign-off run read that database.
``scripts/sim_scan.sh`` passed on sign-off's final netlist (16 chains, 11,263
of 11,263 flops).

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Result
     - Figure
   * - bench, coverage, mutants, gatesim, equiv
     - pass
     - equiv compared with ``scan_en`` = 0
   * - placement, macros, grid, power, corners, parasitics
     - pass
     - each fails only on its stale pending row
   * - ir, constrained, exceptions, rtl
     - pass
     - drop 6.59 mV (0.55%) on ``VDD`` and 6.55 mV on ``VSS`` at 72.4 mW,
       against 1.6%, fed at the ten taps
   * - clocks
     - fail
     - port registers within the skew bound; 10 clock pins over 150 ps of
       slew at typical, worst 413 ps at ``u_arbiter.log_write_data[58]``
   * - structure
     - fail
     - 44 unread ``ing_data`` bits, and the two ``[[allow]]`` entries for
       ``scan_out`` and ``scan_in`` that the stitched chains no longer match
   * - crossings
     - fail
     - ``u_ring.status_mirror[9]`` (``clk_ring``) to ``scan_out[15]``, which
       the SDC times against ``clk_core``
   * - routing
     - fail
     - the router's 3,358 markers again (3,215 Metal3 shorts to ``VDD`` or
       ``VSS``), and 2,760 shorts in the trace of the wires
   * - antenna
     - fail
     - 48 nets, worst ratio 357.58 against 200
   * - slack
     - fail
     - setup -2.561 ns at slow (160 endpoints, -75.84 ns), hold -0.258 ns
       at slow and -0.095 ns at fast (``u_exp0`` ``B_ADDR``)
   * - electrical
     - fail
     - 141 pins over the slew limit at slow (worst 5.07 ns), 78 over the
       capacitance limit (worst 615 fF)

The setup misses run through single gates that drive long routed wires,
which the global routes had not shown::

     1  249.1538    4.8172    3.1385    9.2033 ^ _09149_/Y (sg13g2_a221oi_1)
     1   52.1026    1.4825    2.3126   11.5159 v _09161_/Y (sg13g2_nand3_1)

The IR pictures of this run, made from sign-off's node voltages
(``flow/scripts/views_ir_picture.tcl``), showed the drop growing towards the
south edge, away from the taps, and worst under the lanes. They were replaced
by those of run 10 (``routed_run10.rst``), which show the same pattern.

The reset tree of the flow's placement repair carries the same slews
(``fanout14584/X``, ``sg13g2_buf_1``, 1.94 ns). These are the misses that the
ECO round (``flow/scripts/eco.tcl``: ``repair_design``, hold and setup repair
on extracted parasitics, a delay cell at each hold miss left, then detailed
routing of the touched nets) is for. It has not run yet on this database. The drc and lvs checks were still
running when this record was written.
