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

ECO round
---------

The ECO (``flow/scripts/eco.tcl``) read sign-off's parasitics of the routed
database and made these edits before routing the touched nets again:

- It cut the 44 supply straps that the other supply's via pads reach into,
  640 cuts, each under a TopMetal1 line of the other supply, where the strap
  has no via of its own. A first attempt took the 640 vias out instead, which
  left whole VDD rails unconnected (``PSM-0069`` in the final report), since a
  Metal5 strap runs along its rail across the whole core. With the cuts, both
  supplies check connected.
- It gave the 11 SRAMs' last clock buffers the drive of ``sg13g2_buf_8``.
- ``repair_design`` added 49 buffers for slew, capacitance and fanout, which
  were then upsized to ``sg13g2_buf_4``. A first ECO had left them at
  ``sg13g2_buf_1``, and two of them lost 1.2 and 1.5 ns each once routed.
- Hold repair added 273 buffers (margin 0.05 ns), and setup repair resized
  49 cells.

The router needed three antenna rounds (26, then 2, then 0 nets) and ended
with no marker. The whole ECO took 68 minutes on 8 threads.

.. list-table:: Sign-off, slow corner, ``func``
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO
   * - setup WNS
     - -1.777 ns (58 endpoints)
     - -0.882 ns (8 endpoints)
   * - setup TNS
     - -20.27 ns
     - -1.157 ns
   * - hold WNS, slow / fast
     - -0.464 / -0.120 ns
     - met in every mode and corner
   * - pins over the slew limit
     - 107
     - 16
   * - pins over the capacitance limit
     - 64
     - 35
   * - supply short on Metal5
     - 1 pair (VDD to VSS)
     - see below

The last setup misses run through the arbiter's entry multiplexer. A
single-drive gate still drives a routed wire of 154 fF, which also gives the
worst slew::

   1  154.0161    3.0114    1.9603    8.1289 ^ _08842_/Y (sg13g2_a221oi_1)
   1   65.2271    1.4799    2.0707   10.1996 v _08848_/Y (sg13g2_nand4_1)

After global routing the same path had missed by only 0.093 ns. The loss
comes from the routed wire behind gates that have no stronger variant in the
kit, so the fix is a buffer at such outputs in the next ECO round, not a change
of the logic.

Whole sign-off run after the ECO
--------------------------------

``make signoff`` ran the whole ``signoff run`` on the ECO'd database and GDS.
Passed: lock, design, size, structure, bench, coverage, mutants, equiv,
crossings, gatesim, antenna, placement, parasitics, power, corners, grid,
constrained, exceptions, sdc, macros, ir, rtl and lvs. Each of these also printed a
failing item for its stale pending row, which this version removes. Hold is
met in every mode and corner, and setup in ``shift``. The misses are in
``signoff/pending``: setup at slow in ``func`` and ``bist`` (-0.882 ns), the
electrical limits, 20 clock pins over 150 ps at typical, the router's
minimum-area markers that the ECO brought (below), and the DRC rules that the
grid breaks.

The static drop is 11.4 mV (0.95%) on VDD and 10.4 mV (0.86%) on VSS at the
peak workload's 72.7 mW, against run 9's 0.55%. The narrower stacks and the
strap cuts put more current through each remaining via. The project's
current-density check on the IR run's currents, at 1.25 times, finds at most
57.7% of the technology LEF's limit (a Metal1 rail beside a stack) and 15.5%
on the vias::

  Metal1       57.7%  VSS      0.203 mA  1732.25 75.60 to 1732.51 75.60, 0.44 um wide
  Via1         15.5%  VDD      0.199 mA  1644.16 71.82, 4 cuts
  TopMetal1     3.4%  VDD     16.200 mA  1253.75 1764.04 to 1258.79 1730.12, 40 um wide

On sign-off's final netlist the project's own scripts passed: the scan shift
through all 16 chains (11,263 of 11,263 flops), the memory BIST with all 11
macros passing (``STATUS`` after 10,601 cycles), the four-state simulation,
and each of the four checks failing on its bad input.

DRC and LVS
-----------

The run before the ECO gave the first DRC figures of the routed block. The
kit's deck found 1,129 markers, all in the grid::

   TV1.a  376   TopVia1 width: cuts of a rail's stack and of a Metal5 strap's via merge
   TV1.b  681   TopVia1 space: the same cuts 0.26 um apart
   M5.b    62   Metal5 space: a stack's Metal5 pad within 0.21 um of the other supply's strap
   Slt.c.TM1 10 TopMetal1 wider than 30 um without a slit: the ten 40 um trunks

The Metal5 straps stand at a 30 um pitch, which drifts against the 3.78 um
rows, so that along some rows a strap lies over a rail. Where such a rail's
stack meets a TopMetal1 line of its own supply, the stack and the strap's via
put two TopVia1 arrays on top of each other. ``flow/scripts/pdn.tcl`` now
places the straps at a pitch of eight rows (30.24 um), midway between two
rails. On the floorplan of the frozen netlist that leaves no via pad of one
supply in a strap of the other (640 with the 30 um pitch) and no two TopVia1
cuts of different vias under 0.42 um apart (2,532 pairs), measured by a scan of
the grid's shapes. That grid has not been routed yet. The trunks still need a
slit. A trial at the floorplan that built each trunk from two 19 um stripes
with a 2 um gap left the ten north supply pins unconnected::

   [WARNING PSM-0038] Unconnected shape on net VDD at (131.530um, 1764.040um) - (151.530um, 1769.040um), layer: TopMetal1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The cause has not been found yet, so that change is not in the flow and
Slt.c.TM1 stays open.

The LVS before the ECO failed only on the supply short::

   fail shorts: 1 shorts: VDD [_07302_/VDD (969.36, 765.45)] with VSS [_07302_/VSS (969.36, 765.45)]

The LVS after the ECO passed all its items (opens, shorts, ports and
devices). DRC of this block takes over two hours here, so neither run had
finished its DRC when this record was written.

Routing check after the ECO
---------------------------

The routing check of the run after the ECO found what the run before it had
not::

   fail rules/Min_Area/Metal2: 8005 ... rules/Min_Area/Metal3: 1347 ... rules/Min_Area/Metal4: 488
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO measured its result on a fresh extraction before it wrote the
database, and the extraction dropped the router's minimum-area patches.
``flow/scripts/eco.tcl`` now writes the database first. The mended ECO has not
been run, so the ECO'd database of run 10 keeps these 9,840 markers, and the
kit's deck will count them too.
