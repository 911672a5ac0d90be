Routed run 19
=============

Run 19 is the sign-off run of the RTL of commit 69f893d. It is one
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit c99d4f3,
with ``build/`` created empty inside the clone, no file copied in and no
file re-dated. The back end ran at 12 threads. The flow is that of run 18
(commit 2848465); the commits after it change only ``README.md``, ``doc/``
and ``runs/``.

Stages
------

.. list-table:: Stage end times of run 19 (started 09:25:57)
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - Ended
     - Minutes from the start
   * - Synthesis, floorplan, placement
     - 09:30:11
     - 4
   * - Scan stitch, clock tree
     - 09:38:02
     - 12
   * - Global route
     - 09:57:43
     - 32
   * - Detailed route
     - 10:17:35
     - 52
   * - ECO round 1 (after sign-off's extraction of the routed database)
     - 10:37:54
     - 72
   * - ECO round 2
     - 10:49:43
     - 84
   * - ECO round 3
     - 11:01:30
     - 96
   * - Strict antenna probe of the third round's GDS
     - 11:18:04
     - 112
   * - Antenna round and final GDS
     - 11:24:57
     - 119
   * - Sign-off, strict probe of the final GDS, own checks and reports
     - 11:43:57
     - 138

The stages up to the routed database gave the same figures as runs 16 and
17::

   Floorplan: cells 956084 um2 (11263 flops as scan flops), macros 1478431 um2
   Clock tree after repair: slow setup WNS -0.220 ns TNS -0.615 ns, hold WNS 0.059 ns
   Global route: slow setup WNS -0.541 ns TNS -4.701 ns, hold WNS 0.102 ns
   Global route: fast setup WNS 1.874 ns TNS 0.000 ns, hold WNS -0.168 ns

The detailed router ended with 0 markers. The ECO rounds gave every line
that run 18 gave::

   ECO before: slow setup WNS -0.073 ns TNS -0.146 ns, hold WNS 0.187 ns
   ECO before: fast setup WNS 2.419 ns TNS 0.000 ns, hold WNS -0.015 ns
   ECO electrical: 73 nets split
   ECO: 15 long nets behind single- and double-drive cells buffered and 12 sg13g2_buf_1 and buf_2 upsized, to sg13g2_buf_4
   ECO after: slow setup WNS 0.428 ns TNS 0.000 ns, hold WNS 0.152 ns
   ECO before: slow setup WNS 0.342 ns TNS 0.000 ns, hold WNS 0.223 ns
   ECO before: fast setup WNS 2.505 ns TNS 0.000 ns, hold WNS 0.046 ns
   ECO after: slow setup WNS 0.414 ns TNS 0.000 ns, hold WNS 0.163 ns
   ECO before: slow setup WNS 0.327 ns TNS 0.000 ns, hold WNS 0.225 ns
   ECO before: fast setup WNS 2.500 ns TNS 0.000 ns, hold WNS 0.045 ns
   ECO after: slow setup WNS 0.418 ns TNS 0.000 ns, hold WNS 0.151 ns
   Antenna pins: 18 gate markers lead to 9 pins
   Antenna round: 9 diodes, rerouting 13 nets

Each "before" line is on sign-off's extraction of the database ahead of the
round, and each "after" line on the flow's own extraction of the round's
result.

Sign-off
--------

::

   PASS  electrical   28 of 28 items passed, 169 s
   PASS  slack        60 of 60 items passed, 172 s
   PASS  clocks       24 of 24 items passed, 361 s
   PASS  ir           2 of 2 items passed, 362 s
   PASS  lvs          12 of 12 items passed, 725 s
   PASS  drc          3 of 3 items passed, 767 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lathe_rcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   antenna probe: 0 gate markers over the cumulative metal ratio without a diode

Sign-off's lock check was not applicable in run 19: it compares the locked
limits only where a copy of the lock stands beside the checkout, and the
clone had none, so it compared nothing. That is not a pass of the check.
The release run on run 19's build had a copy of the lock beside the clone,
and its lock check passed (``release_1_1.rst``).

``runs/signoff.csv``, which ``--record`` wrote, is identical to run 18's, and
``make routed-picture`` on run 19's final database wrote a
``lathe_rcu_routed.png`` identical byte for byte to run 18's.

.. list-table:: Sign-off figures of run 19
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 19
   * - Worst setup slack, ``func`` and ``bist`` at slow
     - +0.297 ns (``egr_ready`` to ``u_egress.read_pointer[9]``)
   * - Worst setup slack, ``shift`` at slow
     - +5.469 ns
   * - Worst hold slack at fast, typical and slow
     - +0.045 ns, +0.138 ns, +0.223 ns
   * - Port register skew from the mean, ``func`` at slow
     - ``clk_core`` 0.389 ns (503 registers), ``clk_ring`` 0.137 ns (37)
   * - Clock-pin slew at typical
     - at most 143.2 ps
   * - Worst fanout
     - 4 (limit 8)
   * - Static drop, VDD and VSS
     - 1.25% (15.0 mV) and 1.12% (13.4 mV) at 90.82 mW
   * - Logic cells counted by sign-off, placed cells
     - 29,275, 55,322
   * - Clock-gate enables (200 gates)
     - setup +0.646 ns at slow, hold +0.174 ns at fast

Own checks
----------

::

   FOUR-STATE PASS
   QUEUE DEPTH PASS
   SCAN PASS
   BIST PASS
   CURRENT DENSITY PASS
   own faults: 5 caught, 0 missed
   OWN FAULTS PASS
   Scan enable: worst setup slack 5.498 ns at u_mbist.gen_group[2].b_one$_DFF_PN0_/SCE
   Scan enable: worst hold slack 1.082 ns at lane[13].u_lane/slot[2].entry[55]$_DFF_P_/SCE
   SRAM clock: 11 SRAMs, lead 0.127 to 0.620 ns on their own registers

The scan shift found 16 chains, 15 of 721 flops and one of 448. The memory
BIST passed on all 11 macros, with ``ing_ready`` low for 10,278 cycles and
``BIST_DONE`` read 10,601 cycles after the start. The worst current density
is 58.6% of the limit on a Metal1 VDD rail (Metal5 42.0%, TopMetal1 15.8%,
vias at most 16.4%). At fast, ``scan_en`` has 9.356 ns of setup and 0.463 ns
of hold slack, and the SRAM clock lead is -0.002 to 0.320 ns.

Views and clock insertion
-------------------------

On run 19's build, after ``make signoff``, ``make views`` wrote the views
of the final database, one corner a session (15 minutes with the checks
below, at 2 threads). Make rebuilt no stage.

::

   Views check: func passed
   Views check: shift passed
   Views check: bist passed
   Views faults: all 5 caught
   LEF check: 529 signal pins, 529 port bits in the guide, west clk_ring, east scan_out[15]
   LEF check: passed
   Largest difference between the model and the block as modelled, over every pin: 0.006 ns
   Clock insertion: clk_core 10815 registers  min 2.192  mean 2.433  max 2.927 ns, spread 0.735 ns
   Clock insertion: clk_ring   448 registers  min 1.331  mean 1.469  max 1.606 ns, spread 0.276 ns

``make views-arcs`` found a value for every arc at every corner. The pin
centres of the integration notes' pin table and the ten tap positions match
the abstract LEF of run 19 (24 of 24 rows and 10 of 10 taps compared). The
tables of "Lathe-RCU integration" come from these runs.
