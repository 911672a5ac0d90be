Routed run 15
=============

Run 15 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at
commit c54dd6d, with ``build/`` a link to an empty folder under
``/var/cache`` and no manual step between its stages. It is the first run of
the whole flow with the antenna round (``flow/scripts/antenna_round.tcl``),
and it ended in SIGNOFF PASS with every own check passing, the strict
antenna probe included, after 150 minutes. It is the sign-off run of the
block.

Flow
----

The flow is that of run 14 with the antenna round of 6747336 after the third
ECO round: the strict probe runs on the third round's GDS, a diode goes on
the net of each pin that its markers lead to, and those nets are rerouted.
The final report, the GDS and sign-off read the antenna round's database
(``backend/antenna/results/6_final.odb`` and ``.gds``). The routing stages
ran at 12 threads, as in runs 13 and 14.

The run
-------

Every stage up to the third ECO round gave the same figures as run 14, line
for line in the log::

   Global route: slow setup WNS 0.041 ns TNS 0.000 ns, hold WNS -0.196 ns
   Global route: fast setup WNS 2.252 ns TNS 0.000 ns, hold WNS -0.169 ns
   ECO before: slow setup WNS -0.010 ns TNS -0.010 ns, hold WNS -0.015 ns
   ECO: rerouting 1566 nets
   ECO: rerouting 409 nets
   ECO before: slow setup WNS 0.092 ns TNS 0.000 ns, hold WNS 0.138 ns
   ECO before: fast setup WNS 2.548 ns TNS 0.000 ns, hold WNS 0.050 ns
   ECO electrical: 934 nets over 0.15 pF read, 0 within 10.0% of a limit

The strict probe of the third round's GDS found the same 40 markers as in
run 14, and the antenna round mended them::

   antenna probe: 40 gate markers over the cumulative metal ratio without a diode
   antenna probe: gate at 1399.175 1546.682 219.0
   Antenna pins: 40 gate markers lead to 19 pins
   Antenna round: 19 diodes, rerouting 23 nets
   Antenna round: 0 nets over the ratio in OpenROAD's check

The router cleared the round's markers in four iterations (146, 30, 21, 1, 0).
The 19 pins are 16 SRAM data and address inputs, the input of hold buffer
``hold19599`` and the clock and reset inputs of
``u_mbist.gen_compare[6].b_capture[7]``.

Sign-off
--------

The whole sign-off run on the antenna round's database passed::

   PASS  slack        60 of 60 items passed, 253 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  lvs          12 of 12 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1045 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lathe_rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The strict probe of the final GDS, beside sign-off, and the own checks on
sign-off's netlist passed::

   antenna probe: 0 gate markers over the cumulative metal ratio without a diode
   FOUR-STATE PASS
   SCAN PASS
   BIST PASS
   CURRENT DENSITY PASS
   own faults: 4 caught, 0 missed
   OWN FAULTS PASS
   Scan enable: worst setup slack 5.724 ns at u_mbist.gen_compare[2].b_capture[1]$_DFF_P_/SCE
   Scan enable: worst hold slack 1.210 ns at lane[5].u_lane/slot[4].entry[20]$_DFF_P_/SCE

.. list-table:: Sign-off figures against runs 12 and 14
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 12, antenna stage
     - Run 14, third ECO round
     - Run 15, antenna round
   * - Worst setup slack, ``func`` and ``bist`` at slow
     - +0.280 ns
     - +0.054 ns
     - +0.054 ns
   * - Worst setup slack, ``shift`` at slow
     - +8.059 ns (``scan_en`` held at 1)
     - +5.732 ns
     - +5.731 ns
   * - Worst hold slack at fast and at slow
     - +0.035 ns
     - +0.050 ns, +0.138 ns
     - +0.050 ns, +0.138 ns
   * - Static drop, VDD and VSS
     - 1.03% and 1.09% at 73.3 mW
     - 1.13% and 1.21% at 91.96 mW
     - 1.13% (13.6 mV) and 1.21% (14.5 mV) at 91.96 mW
   * - Worst current density at 1.25 times the IR current
     - 53.8% (Metal1)
     - 62.2% (Metal1 VSS)
     - 62.2% (Metal1 VSS), Metal5 42.7%, TopMetal1 16.1%, vias 17.6%
   * - Cell area
     - in ``routed_run12.rst``
     - 1,266,319 um2
     - 1,266,420 um2
   * - Gates over the kit's antenna ratio in the strict probe
     - not run in one go
     - 20 (200.2 to 219.0)
     - 0
   * - DRC, LVS, router markers
     - clean
     - clean
     - clean

The power split at the peak workload is that of run 14 to within 1 uW
(internal 57.95, switching 15.44, leakage 0.02, clock network 29.88,
sequential 21.62, combinational 5.24 and macros 35.22 mW, 91.96 mW in all),
with the same window activity. ``scan_en`` at fast kept 9.451 ns of setup
and 0.465 ns of hold slack, with an insertion delay of 0.686 to 1.616 ns
(1.399 to 4.022 ns at slow). The scan shift found 16 chains, 15 of 721
flops and one of 448 (11,263 flops), and the memory BIST passed on all 11
macros.

Stage times
-----------

.. list-table:: Wall time of each stage in minutes
   :header-rows: 1
   :widths: 46 18 18

   * - Stage
     - Run 14
     - Run 15
   * - Synthesis, floorplan, placement and scan stitching
     - 5.4
     - 5.1
   * - Clock tree and its repair
     - 7.9
     - 7.9
   * - Global route and its repairs
     - 28.3
     - 17.1
   * - Detailed route and fill
     - 22.1
     - 20.0
   * - Sign-off's extraction of the routed database
     - 2.3
     - 2.2
   * - First ECO round and its extraction
     - 31.8
     - 29.0
   * - Second ECO round and its extraction
     - 13.1
     - 12.4
   * - Third ECO round (nothing to mend), its report and GDS
     - 6.0
     - 4.8
   * - Strict probe of the third round's GDS
     - none
     - 15.1
   * - Antenna round
     - none
     - 5.4
   * - Final report and GDS
     - in the third round
     - 4.6
   * - Sign-off, with the strict probe beside it
     - 16.5 (probe after it)
     - 19.0
   * - Own checks and reports
     - 9.5
     - 7.5
   * - Whole run
     - 143
     - 150

The first hold repair on the global routes took 495 s, against 1,118 s in
run 14, with the same table and result. Both runs were pinned at 12 threads
on this machine; the cause of the difference was not looked into. The
antenna round added 25 minutes, most of it the strict probe.

Views
-----

``make views``, ``views-check``, ``views-check-fault``, ``views-arcs``,
``views-lef-check`` and ``clock-insertion`` ran on run 15's build and passed.
The three mode SDCs read back on the views alone with no message and no
unconstrained endpoint, the five damaged copies were each caught, the
abstract LEF is the same file as run 14's, and the models' port arcs and the
clock insertion moved by at most 1 ps from run 14's (``doc/integration.rst``
gives them). The release run on this build is in ``release_1_0.rst``.

What was not checked
--------------------

Sign-off's notes stand as in run 14: the kit's extra DRC rules and density
were not run, the SRAMs are black boxes in DRC and LVS, equivalence is
compared with ``scan_en`` at 0, and the activity for power comes from a run
without cell delays. The scan and BIST simulations use cell models without
delays (``runs/release_1_0.rst`` lists what they leave out).
