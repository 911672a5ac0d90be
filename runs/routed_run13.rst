Routed run 13
=============

Run 13 is the first run of the whole flow in one ``make signoff`` from a
clean clone, with ``build/`` a link to an empty folder under ``/var/cache``
and no manual step between its stages. Run 12 had reached SIGNOFF PASS on a
database built stage by stage: its ECO stages were started by hand, and the
clean rebuild of it was stopped in the first ECO round. At about 6.5 hours
of build and 35 minutes of sign-off it could not run in one go within the
five hours that a run may take, so the flow was changed first.

Flow changes
------------

The ECO rounds of run 12 mended the same classes of miss each time, and each
one was moved to its cause in the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss in run 12
     - Where it was mended
     - Where it is mended now
   * - 16 SRAM input gates over the antenna ratio behind their pins
     - antenna stage after the third ECO round
     - ``flow/scripts/route_global.tcl``, a diode on each net of
       ``flow/antenna_sram_pins.txt`` before the first global route
   * - SRAM clock pins at 0.497 ns of slew at typical
     - first ECO round (11 buffers to ``sg13g2_buf_8``)
     - ``route_global.tcl``, before the first global route
   * - hold at the SRAM data inputs (-0.212 ns at slow) and pins over the
       slew and capacitance limits after routing
     - first and second ECO rounds (2,707 and 208 nets rerouted)
     - ``route_global.tcl``, a second repair pass on fresh global routes, with
       a hold margin of 0.1 ns (was 0.05)
   * - long nets with few loads over their limits, which ``repair_design``
       judges on wire load models on a routed database
     - electrical stage, without a hold check of the near loads, then a
       third ECO round for the hold miss that the splits made
     - ``flow/scripts/eco.tcl``, the same split judged on sign-off's
       extraction, ahead of the round's own hold repair
   * - final report and GDS after every stage
     - six times
     - once, after the last ECO round

The electrical and antenna stages are gone, and ``make eco`` is two rounds of
``eco.tcl``. A round with no hold or setup miss and no net within 10% of a
limit writes its database unchanged. Every stage runs at 12 threads
(``NUM_CORES`` and ``BACKEND_THREADS``), where run 12 ran at 8.
``make signoff`` runs the strict antenna probe beside sign-off, then the own
checks and the ``scan_en`` and SRAM clock reports.

Scan enable
-----------

Every sign-off mode held ``scan_en`` by case analysis, and the flow left it
out of setup repair on the global routes and in the ECO, so its fall before
the capture edge and its rise before the next shift edge, through a tree of
11,463 enables, were never timed. ``shift`` now leaves ``scan_en`` free with
``test_mode`` at 1, so its paths to the scan and clock-gate test enables are
timed against the 8 ns port budget at the 20 ns period, from ``clk_core`` and
from ``clk_ring`` (chain 15), together with the capture paths at that period.
The flow's constraints give it an input delay of -3.667 ns at the core
period, which leaves it the same 12 ns, and the repairs no longer leave it
out. On run 12's final database with sign-off's extraction the new
constraints already pass (``make scan-enable``)::

   Scan enable: worst setup slack 6.891 ns at u_mbist.gen_compare[10].a_capture[14]$_DFF_P_/SCE
   Scan enable: worst hold slack 1.026 ns at u_ring.u_status_ack_sync.data_out$_DFF_PN0_/SCE

Those figures are at slow. At fast they are 9.918 ns of setup and 0.380 ns
of hold slack.

SRAM power
----------

Sign-off's power check counts each SRAM access at the square of its rate.
The macros' Liberty charges an access under ``MEN`` and ``WEN`` (or ``REN``)
together, OpenSTA weights that by the product of the two pins' duties, and
the wrappers drive each pair from one signal. On run 12 the check gave 16.67
mW of macro power where the Liberty access energies at the measured rates
give 35.24 mW ("Peak-workload IR and current density"). The missing 18.55 mW
is now given to sign-off as ``power.macro_mw``, as the mean over each macro's
instances.

The run
-------

The first start of the run, at commit 0a3ff31, stopped in the global-route
stage after 48 minutes. Its second repair pass followed the antenna repair of
the first pass, whose jumpers ``repair_design`` could not read::

   [ERROR EST-0104] inconsistent parasitics state
   Error: route_global.tcl, 138 EST-0104

The antenna repair now runs once, after the second pass (3155503), and the
run was started again from an empty build folder at 22:31 with
``make signoff SIGNOFF_ARGS=--record``.

The clock tree came out as in run 12 (82 far sinks buffered, SRAM clock
leads of 0.22 to 0.33 ns). With ``scan_en`` on its shift budget the repair
after the tree started from -1.096 ns of setup slack at slow instead of
run 12's -2.621 ns, and ended at -0.006 ns with hold met (+0.059 ns slow,
+0.046 ns fast).

The two repair passes on the global routes ended as follows, against run
12's single pass::

   Global route: pass 1, slow setup WNS -0.088 ns, hold WNS -0.028 ns
   Global route: pass 1, fast setup WNS 2.231 ns, hold WNS -0.115 ns
   Global route: pass 2, slow setup WNS 0.027 ns, hold WNS 0.080 ns
   Global route: pass 2, fast setup WNS 2.164 ns, hold WNS -0.043 ns
   Global route: slow setup WNS 0.027 ns TNS 0.000 ns, hold WNS 0.068 ns
   Global route: fast setup WNS 2.241 ns TNS 0.000 ns, hold WNS -0.043 ns

Run 12 had ended its global routes at -0.074 ns of setup and -0.131 ns of
hold at slow and -0.244 ns of hold at fast. No global route overflowed. The
first pass's hold repair took 1,554 s of the stage's 41 minutes and ended
its table at about the 1,810th iteration. The table's last column kept
naming one register
(``u_mbist.gen_compare[10].byte_error[1]$_DFF_PN0_/D``, -0.175 ns against the
0.1 ns margin), which was read then as the repairer working on that one
endpoint. Run 14 showed that the column names the worst endpoint, while the
iterations walk through all the endpoints inside the margin (1,804 of them).
That register is clocked from the main tree 0.23 ns after the gated BIST
capture clock that launches into it at fast, and its path has 2.5 ns of setup
slack at slow, so a delay cell would mend it. The second pass took 73 s.

Detailed routing at 12 threads converged in 15 iterations in 51 minutes,
against 12 iterations in 71 minutes at 8 threads in run 12::

   15806 2098 1336 161 110 86 84 84 15 15 13 12 12 1 0

Antenna repair after routing found 39 nets, then 5, and the last check found
none.

First ECO round
---------------

Sign-off's extraction of the routed database read hold met at both corners,
but 0.47 ns of setup miss at slow and 56 nets within 10% of their slew or
capacitance limit, of which 31 were over it::

   ECO before: slow setup WNS -0.470 ns TNS -0.769 ns, hold WNS 0.097 ns
   ECO before: fast setup WNS 2.532 ns TNS 0.000 ns, hold WNS 0.025 ns
   ECO electrical: 982 nets over 0.15 pF read, 56 within 10.0% of a limit
   ECO electrical: lane\[11\].u_lane/fail_bits\[7\] slow slew 3.489 against 2.507
   ECO electrical: 56 nets split
   [INFO RSZ-0038] Inserted 58 buffers in 120 nets.
   ECO: 21 long nets behind single-drive cells buffered and 11 sg13g2_buf_1 upsized, to sg13g2_buf_4
   ECO: rerouting 1681 nets

Run 12's routed database had read -0.050 ns of setup and -0.212 ns of hold
at slow, so the second repair pass moved the misses from hold to the
electrical limits and setup on long nets. The global routes had estimated
+0.027 ns of setup at slow.

The round's router cleared its markers in seven iterations (6,012 to none),
and its antenna repair went from 32 nets to 4 and 1 in its three rounds. The
round took 48 minutes. On its own nominal extraction it read::

   ECO after: slow setup WNS 0.256 ns TNS 0.000 ns, hold WNS -0.181 ns
   ECO after: fast setup WNS 2.495 ns TNS 0.000 ns, hold WNS -0.064 ns

Second ECO round
----------------

Sign-off's extraction of the first round's database (3.7 minutes at 12
threads) read setup met and hold short at both corners::

   ECO before: slow setup WNS 0.221 ns TNS 0.000 ns, hold WNS -0.134 ns
   ECO before: fast setup WNS 2.519 ns TNS 0.000 ns, hold WNS -0.082 ns
   ECO electrical: 934 nets over 0.15 pF read, 6 within 10.0% of a limit
   ECO electrical: 6 nets split
   [INFO RSZ-0038] Inserted 10 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 72 hold buffers.
   ECO: rerouting 696 nets

The first round's reroute of 1,681 nets had left 76 endpoints short of hold
or within the round's 0.05 ns hold margin, where run 12's first round had left
three below hold. Its hold repair and delay cells
were judged on placement estimates of the nets it had just changed, which
the routed wires then missed.

The second round was still routing when the machine was stopped, at about
3 hours 20 minutes into the run, which ended the run. Its build
folder was lost with the machine, so the second round's result, sign-off and
the own checks of this run were never read.

Stage times
-----------

Wall time of each stage in minutes, from the results' time stamps, against
run 12's stages, which were started one by one at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Run 12
     - Run 13
   * - synthesis
     - 0.8
     - 0.8
   * - floorplan
     - 1.1
     - 1.6
   * - placement
     - 7
     - 10.2
   * - scan stitching
     - 0.5
     - 0.6
   * - clock tree and its repair
     - 15
     - 13.3
   * - global route and its repairs
     - 17
     - 41.0
   * - detailed route and fill
     - 72
     - 51.5
   * - final report and GDS of the routed stage
     - 7
     - none
   * - sign-off's extraction of the routed database
     - 6
     - 3.8
   * - first ECO round
     - 83
     - 48.1
   * - sign-off's extraction
     - 8
     - 3.7
   * - second ECO round
     - 48
     - not finished
   * - electrical stage, its extraction and the third round
     - 101
     - none
   * - antenna stage
     - 21
     - none
   * - sign-off
     - 32
     - not reached

Run 13's placement ran beside other work, which slowed it. Its routed
database was reached at 119 minutes, where run 12's took 113 minutes of
stage time and more between its manual starts.

What follows
------------

Run 14 puts a delay cell at each pin that still misses hold after each repair
pass on the global routes (where its path has over 1 ns of setup slack), lets
an ECO round repair the antenna misses that the round before it left, and
adds a third ECO round for what the second round's reroute moves. A round
with nothing to mend writes its database unchanged, so the third costs one
extraction and a load when the second ends clean.
