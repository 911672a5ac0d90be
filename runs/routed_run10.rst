Routed run 10
=============

Run 10 rebuilt the block from synthesis with the grid's via stacks narrowed
to four cut columns (``grid_via_stacks.rst``), and took it through the whole
back end without a break: scan stitching, the clock tree, global and detailed
routing with antenna repair, finishing, the GDS and the ECO round. The RTL and
the netlist are those of runs 4 and 9 (the frozen RTL), so the outline and
placement inputs are unchanged.

Grid and routing
----------------

With stacks as wide as their trunk, every rail under a trunk carried a
40 um pad on Metal2 to Metal5, and the router of run 9 stopped with 3,215
Metal3 shorts to the supplies under the trunks (``detailed_route.rst``). With
four columns the pads shrink to a few microns, and the router's shape count
on the cut layers falls by an order of magnitude::

   run 9:  [INFO DRT-0033] Via1 shape region query size = 219157.
   run 10: [INFO DRT-0033] Via1 shape region query size = 16356.

Pin access took 5 minutes in place of 20, and the global route closed with no
overflow at all::

   Metal2          332016        129677           39.06%             0 /  0 /  0
   Metal3          549781        212980           38.74%             0 /  0 /  0
   Total          2833269        614385           21.68%             0 /  0 /  0

The detailed router then converged in 27 iterations (22 minutes)::

   15670 2256 1505 281 201 143 106 68 8 7 6 5 5 1 ... 1 0

Antenna repair after routing found 48 nets, then 4, then none. The whole
route step took 56 minutes with the two repair rounds, and ended with no
marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (wide stacks)
     - Run 10 (four columns)
   * - global-route overflow
     - 17
     - 0
   * - global-route step (pin access, route, repair, antennas)
     - 67 min
     - 17 min
   * - markers after the first detailed iteration
     - 31,527
     - 15,670
   * - markers at the end
     - 3,358 (capped at 8 iterations)
     - 0 (27 iterations)
   * - antenna nets after routing
     - 48 (no repair)
     - 0
   * - route wire length
     - n/a
     - 4,458,228 um

``lathe_rcu_congestion_run10.png`` is the global-route congestion map. The
dark columns of run 8's map under the trunks are gone. The busiest areas are
the channel above the lane band, where the SRAM pins of strips 1 and 2 meet
the logic, and the middle of the lane band.

Sign-off before the ECO
-----------------------

A sign-off run on the routed database, before the ECO, passed structure,
crossings, equiv, placement, antenna, grid, parasitics, corners, gatesim,
macros and rtl. It failed on timing, on the electrical limits and on one
short::

   fail setup/func/slow_1p08V_125C: -1.777 ns (at least 0), u_arbiter.grant[7]$_DFF_PN0_/Q
        to u_arbiter.log_write_data[63]$_DFF_P_/D; 58 of 24183 endpoints miss, by 20.27 ns in all
   fail hold/func/slow_1p08V_125C: -0.46361 ns (at least 0), u_arbiter.log_write_data[2]$_DFF_P_/Q
        to u_log1l.u_macro/A_DIN[2]; 16 of 23804 endpoints miss, by 2.728 ns in all
   fail slew/func/slow_1p08V_125C: 107 pins over; worst lane[13].u_lane/fail_vector[4]$_DFF_P_/D 4.146 ns
   fail slew/func/typ_1p20V_25C: 4 pins over; worst u_log1h.u_macro/B_CLK 0.4973 ns (at most 0.476)
   fail shorts: 1 shorts: VDD to VSS on Metal5 at 228.880 499.195 um

The flow's final report had read -1.06 ns of setup on the same path. Sign-off
extracts with the kit's nominal rules and takes 1.12 times their
capacitance at the slow corner, and the flow's ECO had extracted nominal
wires, so the ECO had to read sign-off's own parasitics
(``signoff run --only parasitics`` on the routed database) to repair the
right figures. With them the ECO's starting point equals sign-off's to the
picosecond (-1.777 ns setup, -0.464 ns hold).

The worst setup path is the arbiter's entry multiplexer. Three single-drive
gates each drive a long wire, and a hold buffer sits in front of the
register::

   1.95    8.09 ^ _11845_/Y (sg13g2_a221oi_1)
   1.54    9.64 v _11858_/Y (sg13g2_nand4_1)
   1.23   10.87 v hold16957/X (sg13g2_dlygate4sd3_1)

The short lies where a VSS stack from a Metal1 rail meets a VSS TopMetal1
strap under a VDD Metal5 strap. That strap overlaps the rail by 0.06 um, and
the stack's TopVia1 pad (0.62 um tall) reaches into it. A scan of the
database found 640 supply vias whose pads reach up to 0.13 um into the other
supply's Metal5 strap in the same way. pdngen builds the Metal5 straps in a
grid of their own and does not see the rails' stacks there. Sign-off counts
the VDD-to-VSS pair once, at its first place.
