Routed run 14
=============

Run 14 is the second run of the whole flow in one ``make signoff`` from a
clean clone, with ``build/`` a link to an empty folder under ``/var/cache``
and no manual step between its stages. Run 13 was ended by a stop of its
machine in the second ECO round, and its build was lost with the machine.

Flow changes
------------

Against run 13 the flow changed in three places.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Where
     - Change
   * - ``flow/scripts/route_global.tcl``
     - After each repair pass on the global routes, a delay cell
       (``sg13g2_dlygate4sd1_1``) at each pin that still misses hold, where
       its path has over 1 ns of setup slack
   * - ``flow/scripts/eco.tcl``
     - A round also repairs and reroutes when it starts on nets over the
       antenna ratio, which the three antenna repairs of the round before
       left (run 13's second round went from 9 nets to 1)
   * - ``flow/backend_targets.mk``
     - A third ECO round (``eco_3``) on sign-off's extraction of the second
       round's database. Run 13's second round started from 0.134 ns of hold
       miss at slow, left by the first round's reroute of 1,681 nets, so the
       second round's own reroute of 696 nets can leave a smaller one. A
       round with nothing to mend writes its database unchanged.

First start
-----------

The first start, at commit 803d1cf, also bounded the hold repair on the
global routes with ``repair_timing -max_iterations 800``. The bound had no
effect on the hold repair, which walked through all 1,804 endpoints inside
its 0.1 ns margin in 1,050 s, as in run 13::

   [INFO RSZ-0046] Found 1804 endpoints with hold violations.
       final |       0 |      34 |            0 |    +1.1% |  -0.175 |  -1.684 | u_mbist.gen_compare[10].byte_error[1]$_DFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   Took 1050 seconds: repair_timing ... -hold -max_iterations 800 -verbose

Its worst slack and total negative slack did not move in those 1,050 s. The
buffer column rose to over 600 and fell back several times, so most of the
buffers it tried were taken out again. The delay-cell step then read a
timing path's endpoint after the first insertion had freed that path, and
OpenROAD stopped on signal 11 in ``sta::Properties::getProperty``, 36 minutes
into the run. The step now reads all the endpoint names before it inserts
(8506381), and the bound is gone. On the first start's clock-tree database
with placement estimates, the corrected step put 10 delay cells and left
hold met at both corners. The run was started again from an empty build
folder at 02:56.

The run
-------

Synthesis, floorplan, placement and scan stitching took 5.4 minutes on an
idle machine (10.2 minutes of placement alone in run 13, beside other work),
and the clock tree and its repair 7.9 minutes, with the same figures as run
13 (-1.096 ns of setup at slow before the repair, -0.006 ns after it, hold
+0.059 ns at slow and +0.046 ns at fast).

The first repair pass on the global routes again spent most of the stage in
its hold repair (1,118 s). Its table shows that it does mend the block, but
only near its end, where the worst hold slack went from -0.175 ns to -0.041
ns over the last 40 of 1,840 iterations. The delay-cell step then found 2
pins short of hold, and none after the second pass, whose hold repair met
its 0.1 ns margin on its own estimates. The global routes of each pass were
new, and on them hold was short again::

   Global route: pass 1, 2 delay cells at pins that the hold repair left
   Global route: pass 1, slow setup WNS 0.053 ns, hold WNS -0.079 ns
   Global route: pass 1, fast setup WNS 2.249 ns, hold WNS -0.257 ns
   Global route: pass 2, 0 delay cells at pins that the hold repair left
   Global route: pass 2, slow setup WNS 0.016 ns, hold WNS -0.196 ns
   Global route: pass 2, fast setup WNS 2.296 ns, hold WNS -0.152 ns
   Global route: slow setup WNS 0.041 ns TNS 0.000 ns, hold WNS -0.196 ns
   Global route: fast setup WNS 2.252 ns TNS 0.000 ns, hold WNS -0.169 ns

The hold margin of 0.1 ns held on the estimates before each new route, so a
fresh global route moved the worst hold slack by up to 0.3 ns, more than the
margin allows for. Run 13 had ended this stage at +0.068 ns at slow and
-0.043 ns at fast from the same placement and tree, with the same scripts but
for the two delay cells. No global route overflowed (21.8% of the resources
used, Metal2 39.6%, Metal3 38.8%), and the antenna repair took 305 nets to
none in three iterations (364 jumpers and 91 diodes).

Detailed routing converged in 21.9 minutes, against 51.5 in run 13, with
953 markers after the first iteration and none after the eighth, and no
antenna violation. The routed database was reached 64 minutes into the run,
against 119 in run 13.

ECO rounds
----------

Sign-off's extraction of the routed database read setup and hold within
15 ps of met, where run 13 had read 0.470 ns of setup miss at slow::

   ECO before: slow setup WNS -0.010 ns TNS -0.010 ns, hold WNS -0.015 ns
   ECO before: fast setup WNS 2.557 ns TNS 0.000 ns, hold WNS -0.014 ns
   ECO: 0 router markers in 5_route_drc.rpt
   ECO: 0 nets over the antenna ratio
   ECO electrical: 963 nets over 0.15 pF read, 54 within 10.0% of a limit
   ECO electrical: 54 nets split
   [INFO RSZ-0038] Inserted 51 buffers in 117 nets.
   ECO: 11 long nets behind single-drive cells buffered and 10 sg13g2_buf_1 upsized, to sg13g2_buf_4
   [INFO RSZ-0032] Inserted 48 hold buffers.
   ECO: rerouting 1566 nets

The first round took 28.5 minutes. Its antenna repairs went from 30 nets to
1 and none. On the flow's own extraction it ended at::

   ECO after: slow setup WNS 0.392 ns TNS 0.000 ns, hold WNS -0.117 ns
   ECO after: fast setup WNS 2.494 ns TNS 0.000 ns, hold WNS -0.044 ns

Sign-off's extraction of that database read less hold miss than the flow's,
and the second round had less to do than run 13's::

   ECO before: slow setup WNS 0.162 ns TNS 0.000 ns, hold WNS -0.060 ns
   ECO before: fast setup WNS 2.555 ns TNS 0.000 ns, hold WNS -0.064 ns
   ECO electrical: 926 nets over 0.15 pF read, 3 within 10.0% of a limit
   ECO electrical: 3 nets split
   [INFO RSZ-0038] Inserted 17 buffers in 40 nets.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   ECO: rerouting 409 nets

The second round took 10.1 minutes, and its antenna repair took 5 nets to
none. On the flow's own extraction it ended with setup and hold met::

   ECO after: slow setup WNS 0.337 ns TNS 0.000 ns, hold WNS 0.116 ns
   ECO after: fast setup WNS 2.470 ns TNS 0.000 ns, hold WNS 0.047 ns

Sign-off's extraction of the second round's database agreed, and the third
round found nothing to mend, so it wrote the database unchanged::

   ECO before: slow setup WNS 0.092 ns TNS 0.000 ns, hold WNS 0.138 ns
   ECO before: fast setup WNS 2.548 ns TNS 0.000 ns, hold WNS 0.050 ns
   ECO: 0 router markers in 6_0_eco_drc.rpt
   ECO: 0 nets over the antenna ratio
   ECO electrical: 934 nets over 0.15 pF read, 0 within 10.0% of a limit

Sign-off
--------

The whole sign-off run on the third round's database passed every check::

   PASS  slack        60 of 60 items passed, 222 s
   PASS  electrical   28 of 28 items passed, 217 s
   PASS  ir           2 of 2 items passed, 509 s
   PASS  lvs          12 of 12 items passed, 941 s
   PASS  drc          3 of 3 items passed, 987 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lathe_rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against run 12
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12, antenna stage
     - Run 14
   * - Worst setup slack, ``func`` and ``bist`` at slow
     - +0.280 ns
     - +0.054 ns
   * - Worst setup slack, ``shift`` at slow
     - +8.059 ns (``scan_en`` held at 1)
     - +5.732 ns (``scan_en`` timed)
   * - Worst hold slack, all modes and corners
     - +0.035 ns
     - +0.050 ns (fast), +0.138 ns at slow
   * - Static drop, VDD and VSS
     - 1.03% and 1.09% at 73.3 mW
     - 1.13% and 1.21% (14.5 mV) at 91.96 mW
   * - Worst current density at 1.25 times the IR current
     - 53.8% (Metal1)
     - 62.2% (Metal1 VSS), Metal5 42.7%, TopMetal1 16.1%, vias 17.6%
   * - Cells placed, cell area
     - in ``routed_run12.rst``
     - 56,140, 1,266,319 um2 (56.4% of the core with the macros)
   * - DRC, LVS, router markers
     - clean
     - clean

The power rose with ``power.macro_mw`` (18.55 mW of SRAM access energy that
sign-off's own count leaves out, ``runs/peak_power_ir.rst``). Sign-off's
split at the peak workload, typical corner, over the bench's 42.93 us
window:

.. list-table:: Power at the peak workload, run 14
   :header-rows: 1
   :widths: 50 25

   * - Group
     - mW
   * - Internal
     - 57.95
   * - Switching
     - 15.44
   * - Leakage
     - 0.02
   * - Clock network
     - 29.88
   * - Sequential
     - 21.62
   * - Combinational
     - 5.24
   * - Macros (with ``power.macro_mw``)
     - 35.22
   * - Total
     - 91.96

The window's activity, from the bench: 0.3951 ingress beats, 0.9938
stimulus words, 1 fail-log write and 1 egress beat a cycle over 5,151
cycles, with every compared bit failing.

``scan_en`` is timed in ``shift`` and met (``make scan-enable`` on sign-off's
extraction)::

   Scan enable: worst setup slack 5.725 ns at u_mbist.gen_compare[2].b_capture[1]$_DFF_P_/SCE
   Scan enable: worst hold slack 1.210 ns at lane[5].u_lane/slot[4].entry[20]$_DFF_P_/SCE
   Scan enable: max insertion delay to 11463 enables, 1.399 to 4.022 ns

Those figures are at slow. At fast the worst setup slack is 9.451 ns, hold
0.464 ns, and the insertion delay 0.686 to 1.616 ns.

The own checks on sign-off's netlist passed: the scan shift through all 16
chains (15 of 721 flops and one of 448, 11,263 flops), the memory BIST of
all 11 macros, the four-state simulation, the current density, and each
own check failing on its damaged input.

The strict antenna probe failed::

   antenna probe: 40 gate markers over the cumulative metal ratio without a diode
   antenna probe: gate at 1399.175 1546.682 219.0
   Antenna pins: 40 gate markers lead to 16 SRAM pins
   Error: antenna_pins.tcl, 61 Antenna pins: 8 gate markers lead to no SRAM pin

Sixteen SRAM inputs were over the kit's ratio of 200 (200.7 to 219.0), none
of them one of the 16 pins that got a diode before global routing, and four
cell inputs (two gates in ``u_mbist.gen_compare[6].b_capture[7]``, at 202.5,
and the input of hold buffer ``hold19599``, at 200.2). OpenROAD's
``check_antennas`` read the sixteen SRAM nets at 128.8 to 198.3, since it
leaves out the metal inside the SRAM pins. Sign-off's notes allow ratios up
to 220 in this deck; the project's probe holds the kit's 200. The one-go run
therefore gave SIGNOFF PASS with one own check failing, and ``make signoff``
ended in an error after 143 minutes.

Stage times
-----------

.. list-table:: Wall time of each stage in minutes
   :header-rows: 1
   :widths: 40 15 15 15

   * - Stage
     - Run 12
     - Run 13
     - Run 14
   * - Synthesis
     - 0.8
     - 0.8
     - 0.5
   * - Floorplan
     - 1.1
     - 1.6
     - 0.8
   * - Placement
     - 7
     - 10.2
     - 3.8
   * - Scan stitching
     - 0.5
     - 0.6
     - 0.3
   * - Clock tree and its repair
     - 15
     - 13.3
     - 7.9
   * - Global route and its repairs
     - 17
     - 41.0
     - 28.3
   * - Detailed route and fill
     - 72
     - 51.5
     - 22.1
   * - Final report and GDS of the routed stage
     - 7
     - none
     - none
   * - Sign-off's extraction of the routed database
     - 6
     - 3.8
     - 2.3
   * - First ECO round
     - 83
     - 48.1
     - 28.5
   * - Sign-off's extraction
     - 8
     - 3.7
     - 3.3
   * - Second ECO round
     - 48
     - not finished
     - 10.1
   * - Sign-off's extraction
     - none
     - none
     - 3.0
   * - Third ECO round (nothing to mend)
     - none
     - none
     - 0.8
   * - Electrical stage, its extraction and a third round
     - 101
     - none
     - none
   * - Antenna stage
     - 21
     - none
     - none
   * - Final report and GDS
     - in the stages above
     - not reached
     - 5.2
   * - Sign-off
     - 32
     - not reached
     - 16.5
   * - Strict antenna probe (beside sign-off), own checks and reports
     - by hand
     - not reached
     - 9.5
   * - Whole run
     - about 426 of stage time
     - stopped at about 200
     - 143

Run 12's stages ran at 8 threads, started by hand. Runs 13 and 14 ran at 12
threads. The global-route stage is the slowest per result: its first hold
repair took 1,118 s of its 28 minutes.

Antenna round
-------------

Which SRAM inputs go over the ratio moves from run to run with the routes,
so a fixed list of pins cannot hold them. The flow now runs the strict probe
on the third ECO round's GDS and puts a diode on the net of each pin that the
probe's gate markers lead to, cell inputs included, then reroutes those nets
(``flow/scripts/antenna_round.tcl``, commit 6747336). The round was run on
run 14's build in a clone at that commit, with the build copied and the
sources dated before it, so that only the new stages ran: the probe of the
third round's GDS, the antenna round, the final report and GDS, sign-off, the
probe of the final GDS and the own checks, 55 minutes in all::

   Antenna pins: 40 gate markers lead to 19 pins
   Antenna round: 19 diodes, rerouting 23 nets
   Antenna round: 0 nets over the ratio in OpenROAD's check
   SIGNOFF PASS lathe_rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna probe: 0 gate markers over the cumulative metal ratio without a diode

Two of the 19 pins are the clock and reset inputs of
``u_mbist.gen_compare[6].b_capture[7]``, to which the probe's six markers in
that flop were matched as the nearest input pins. The router cleared its
markers in four iterations (146, 30, 21, 1, 0). Sign-off's figures moved by
less than 1 ps of setup slack (+0.054 ns), hold stayed at +0.050 ns, and the
IR drop, power and electrical figures were unchanged. The own checks all
passed on the new netlist: the scan shift (11,263 of 11,263 flops), the
memory BIST of all 11 macros, the four-state simulation, the current density
and the four damaged inputs, and ``scan_en`` kept 5.724 ns of setup slack at
slow.

This database passes sign-off and every own check, but it was not built by
one run: run 14 built the stages up to the third ECO round from a clean
clone, and the antenna round was added after it. A run of the whole flow,
antenna round included, from a clean clone is the next step. With the probe
of the third round's GDS (18 minutes), the round (7 minutes) and one more
final report and GDS (5 minutes), it should take about three hours.

A trial of the release bars, ``signoff run --release`` into a folder of its
own, on the same build and that clone's record of its sign-off run, passed::

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS lathe_rcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

It is not a release: the build is not that of one run from a clean clone,
and the clone's ``runs/signoff.csv`` was not committed.

The views were written from both databases (``make views``) and checked the
same way on each: the three mode SDCs read back on the views alone with no
message and no unconstrained endpoint (``views-check``), the five damaged
copies were each caught (``views-check-fault``), the port arcs of the models
were compared with the block's own timing (``views-arcs``), and the abstract
showed the ten TopMetal1 taps, the 529 signal pins in the interface's order
and nothing on TopMetal2 (``views-lef-check``). The integration notes give
the figures of the third round's database.
