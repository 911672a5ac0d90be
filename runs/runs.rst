Runs
====

Every run is at the specification's clock (8.333 ns) with scan flops, clock
gates, 5% derates and 0.25 ns of setup uncertainty. Timing is the functional
mode at the slow corner, read after detailed placement with placement
parasitics and ideal clocks, so the hold figure is that of ideal clocks too.
Overflow is the global placer's share of overflowed routing tiles. That holds
for runs 1 to 4; from run 5 on, the stage column says where each row's
figures were read, overflow is the global router's overflowed tiles, and the
DRC column gives router markers and sign-off's DRC.

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 8 8 8 8 6 12 8 10

   * - Run
     - RTL and flow
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Runtime
   * - 1
     - RTL of 015ba27 with the first ring and BIST; stock placement repair
     - detailed placement
     - -3.847
     - -253.9
     - -0.677
     - 2.15%
     - n/a
     - 2,431,684
     - 44,068
     - 10 min 14 s
   * - 2
     - as run 1, with setup repair at placement
     - detailed placement
     - -1.232
     - -6.76
     - -0.677
     - 2.15%
     - n/a
     - 2,433,192
     - 44,092
     - 10 min 26 s
   * - 3
     - RTL of db08ddb (BIST read capture); as run 2
     - detailed placement
     - +0.022
     - 0.00
     - -0.667
     - 2.32%
     - n/a
     - 2,479,776
     - 45,538
     - 12 min 10 s
   * - 4
     - as run 3, with the SRAM read registers moved to their pins
     - detailed placement
     - +0.093
     - 0.00
     - -0.660
     - 2.32%
     - n/a
     - 2,476,656
     - 45,323
     - 9 min 21 s
   * - CI
     - RTL of db08ddb; ``make ci-flow`` from a clean build
     - global placement
     - n/a
     - n/a
     - n/a
     - 2.32%
     - n/a
     - 2,438,532
     - 41,074
     - 8 min 2 s

Area is the flow's design area (cells and macros). Cells count every
standard cell, with about 11,200 tie cells, one for the reset pin of each flop
that has no reset, and about 4,900 buffers. Runtimes run on 8 threads from synthesis
(45 s) to the end of the stage, except run 4, which restarted at global
placement. The CI run's time includes its constraint and floorplan checks, and
its cells are counted before placement repair.

Back-end runs 5 to 7 start from the placed database of run 3 and run 8 from
that of run 4 (both RTL of db08ddb), in folders of their own.
Timing there uses propagated clocks and placement or global-route
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 8 8 8 10 12

   * - Run
     - Flow
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - 5
     - 16 scan chains stitched; clock tree with the SRAM clock pins 0.3 ns
       early; repair after the tree
     - clock tree
     - -0.004
     - -0.016
     - +0.054 slow, +0.045 fast
     - n/a
     - n/a
   * - 6
     - clock nets' spacing rule removed; own global-route script with
       ``-allow_congestion``, repair and antenna repair
     - global route
     - +0.003
     - n/a
     - +0.018
     - 4
     - n/a
   * - 7
     - stock detailed routing, 8 threads
     - detailed route, unfinished
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,091 after the initial iteration
   * - 8
     - as runs 5 to 7, from placement run 4
     - detailed route, stopped in the sixth iteration
     - -0.041
     - -0.096
     - -0.033 slow, -0.188 fast
     - 17
     - 3,849 after the fifth iteration
   * - 9
     - as run 8, detailed routing capped at 8 iterations and without antenna
       repair after it; finish, GDS and a whole sign-off run
     - GDS, sign-off
     - -2.561
     - -75.84
     - -0.258 slow, -0.095 fast
     - 17
     - 3,358 router markers, 48 antenna nets

   * - 10
     - RTL of db08ddb rebuilt from synthesis with the grid's via stacks
       narrowed to four cut columns; clock tree, global route with repair
     - global route
     - -0.093
     - -0.093
     - -0.355 slow, -0.419 fast
     - 0
     - n/a
   * - 10
     - as above; detailed routing to convergence with antenna repair, fill,
       GDS
     - detailed route
     - -1.777
     - -20.33
     - -0.464 slow, -0.120 fast
     - 0
     - 0 router markers, 0 antenna nets

   * - 10
     - as above; ECO on sign-off's parasitics (strap cuts, SRAM clock
       buffers, repair), streamed again
     - ECO, sign-off
     - -0.882
     - -1.157
     - met
     - 0
     - 0 router markers, 0 antenna nets

   * - 11
     - as run 10, with each trunk split into two 20 um stripes, the Metal5
       straps at 30.24 um, repairs on 1.2 times the wire capacitance with
       margins, buffers at far clock sinks, and ``scan_en`` out of setup
       repair on the global routes
     - global route
     - -0.093
     - -5.573
     - -0.602 slow, -0.563 fast
     - 1
     - n/a
   * - 11
     - as above; detailed routing, stopped in the antenna repair after 64
       iterations
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 1
     - 36 router markers (shorts to the supplies at the SRAM pin edges)

   * - 12
     - as run 11, with the Metal5 straps at 13.23 um, clear of every SRAM pin
       edge; rebuilt from synthesis on a new machine after the first build
       was lost in its ECO, with the same figures at every stage compared
     - global route
     - -0.074
     - -0.088
     - -0.131 slow, -0.244 fast
     - 0
     - n/a
   * - 12
     - as above; detailed routing converged in 12 iterations with antenna
       repair, fill, GDS
     - detailed route
     - -0.050
     - -0.091
     - -0.212 slow, -0.072 fast
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC clean
   * - 12
     - as above; first ECO round on sign-off's parasitics, with repair
       margins of 20% under Liberty's slew and capacitance limits
     - ECO round 1, sign-off
     - +0.275
     - 0.00
     - -0.035 slow, -0.042 fast
     - 0
     - 0 router markers; DRC and LVS clean
   * - 12
     - as above; second ECO round on sign-off's parasitics of the first
     - ECO round 2, sign-off
     - +0.275
     - 0.00
     - met (+0.039 worst)
     - 0
     - 0 router markers; DRC and LVS clean
   * - 12
     - as above; electrical stage, 18 long nets split on sign-off's
       parasitics
     - electrical stage, sign-off
     - +0.280
     - 0.00
     - -0.012 fast, one endpoint; met at slow
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF OPEN (hold pending)
   * - 12
     - as above; third ECO round on sign-off's parasitics of the electrical
       stage
     - ECO round 3, sign-off
     - +0.280
     - 0.00
     - met (+0.035 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS
   * - 12
     - as above; antenna stage, 44 diodes at the SRAM pins nearest the gates
       that the strict antenna deck marks
     - antenna stage, first list, sign-off
     - +0.280
     - 0.00
     - met (+0.029 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS; 3 of 16 gates
       still over the ratio in the strict deck
   * - 12
     - antenna stage again from the third round, 16 diodes at the pins that
       the marked gates' wires were traced to
     - antenna stage, sign-off
     - +0.280
     - 0.00
     - met (+0.035 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS; no gate over
       the ratio in the strict deck
   * - 13
     - one ``make signoff`` from a clean clone at 3155503: SRAM diodes and
       clock buffers before global routing, two repair passes on the global
       routes, the electrical split inside the ECO rounds, 12 threads
     - global route
     - +0.027
     - 0.00
     - +0.068 slow, -0.043 fast
     - 0
     - n/a
   * - 13
     - as above
     - ECO round 2, before (sign-off's parasitics)
     - +0.221
     - 0.00
     - -0.134 slow, -0.082 fast
     - 0
     - stopped with its machine in the second round; build lost
   * - 14
     - one ``make signoff`` from a clean clone at 8506381: delay cells after
       each repair pass on the global routes, a third ECO round, antenna
       repair carried across rounds
     - global route
     - +0.041
     - 0.00
     - -0.196 slow, -0.169 fast
     - 0
     - n/a
   * - 14
     - as above; detailed routing converged in 8 iterations
     - detailed route, sign-off's parasitics
     - -0.010
     - -0.010
     - -0.015 slow, -0.014 fast
     - 0
     - 0 router markers, 0 antenna nets
   * - 14
     - as above; three ECO rounds (the third with nothing to mend), 143
       minutes in all
     - ECO round 3, sign-off
     - +0.054
     - 0.00
     - met (+0.050 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS; strict antenna
       probe failed (20 gates at 200.2 to 219.0)
   * - 14
     - as above, with the antenna round of 6747336 added on run 14's build:
       19 diodes at the pins that the strict probe's markers lead to
     - antenna round, sign-off
     - +0.054
     - 0.00
     - met (+0.050 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS; no gate over the
       ratio in the strict deck; every own check passed
   * - 15
     - one ``make signoff`` from a clean clone at c54dd6d, the flow of run 14
       with the antenna round; every stage to the third ECO round as in run 14
     - global route
     - +0.041
     - 0.00
     - -0.196 slow, -0.169 fast
     - 0
     - n/a
   * - 15
     - as above; 19 diodes in the antenna round, 150 minutes in all
     - antenna round, sign-off
     - +0.054
     - 0.00
     - met (+0.050 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS; no gate over the
       ratio in the strict deck; every own check passed
   * - 16
     - one ``make signoff`` from a clean clone at 69f893d, the RTL with the
       arbiter request and handshake mended, the flow of run 15
     - global route
     - -0.541
     - -4.701
     - +0.102 slow, -0.168 fast
     - 0
     - n/a
   * - 16
     - as above; three ECO rounds, 9 diodes in the antenna round
     - antenna round, sign-off
     - -0.095
     - -0.156
     - met (+0.048 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF FAIL (setup at an
       ``egr_ready`` path, slew at ``u_log1l``'s clock pins); no gate over
       the ratio in the strict deck
   * - 17
     - one ``make signoff`` from a clean clone at 3eb63b8, moved to 8729903
       (SRAM clock nets in the ECO rounds' electrical screen) during global
       routing
     - ECO round 3, after (flow's extraction)
     - +0.039
     - 0.00
     - +0.165 slow, +0.042 fast
     - 0
     - stopped after its third round, where run 16 had gone on to miss
       setup
   * - 18
     - ``make signoff`` at 2848465 (weak double-drive cells buffered in the
       ECO rounds) on run 17's build up to the routed database
     - ECO round 2, before (sign-off's parasitics)
     - +0.342
     - 0.00
     - +0.223 slow, +0.046 fast
     - 0
     - n/a
   * - 18
     - as above; three ECO rounds and the antenna round (9 diodes)
     - antenna round, sign-off
     - +0.297
     - 0.00
     - met (+0.045 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS; no gate over the
       ratio in the strict deck
   * - 19
     - ``make signoff`` in a fresh clone at c99d4f3 (flow of run 18), empty
       build folder
     - ECO round 2, before (sign-off's parasitics)
     - +0.342
     - 0.00
     - +0.223 slow, +0.046 fast
     - 0
     - n/a
   * - 19
     - as above; three ECO rounds and the antenna round (9 diodes)
     - antenna round, sign-off
     - +0.297
     - 0.00
     - met (+0.045 worst, at fast)
     - 0
     - 0 router markers; DRC and LVS clean; SIGNOFF PASS; no gate over the
       ratio in the strict deck

Runs 13 and 14 are one ``make signoff`` each from a clean clone, with no
manual step. Run 13 was stopped with its machine in its second ECO round,
and its build was lost with the machine (``routed_run13.rst``). Run 14 took
143 minutes to SIGNOFF PASS and its own checks, of which the strict antenna
probe failed. The antenna round that followed was run on its build, not from
a clean clone, and passed every check (``routed_run14.rst``).
Run 15, the first whole run with the antenna round, took 150 minutes to
SIGNOFF PASS with every own check passing, the strict probe included, and
signed off release 1.0 (``routed_run15.rst``). Runs 16 to 18 lay out the RTL
of 69f893d (``routed_run18.rst``). Run 16 is one ``make signoff`` from a
clean clone and ended in SIGNOFF FAIL on a setup path and on the slew of one
SRAM's clock pins. Run 17, from a clean clone with the SRAM clock fix, was
stopped after its third ECO round, and run 18 took its build up to the routed
database and ran the ECO rounds and everything after them with the weak-driver
fix, to SIGNOFF PASS. Run 19 is the sign-off run of that RTL: one
``make signoff`` from a fresh clone with an empty build folder, 138 minutes
to SIGNOFF PASS with every own check passing, and every figure equal to run
18's (``routed_run19.rst``).

Run 12's figures from the detailed route on are sign-off's, on its own
extraction, and its ECO figures are those of the whole ``signoff run`` on
each stage's database. Its first build was lost with its machine during the
first ECO round; the rebuild matched it at every stage compared, and a later
build from a clean checkout matched it byte for byte up to the routed
database (``routed_run12.rst``). Its route step took 72 minutes, the ECO
rounds 75 and 41, the electrical stage 40, the third round 37 and the antenna
stage 32 and 14 in its two runs, each with 7 or 8 more for the final report
and GDS. ``lathe_rcu_congestion_run12.png`` is its global-route congestion.
Its layout and IR pictures were replaced by later ones:
``lathe_rcu_routed.png`` is run 19's final layout, after its antenna round
(``make routed-picture`` wrote the same bytes on run 18's database),
and ``lathe_rcu_ir_vdd.png`` and ``lathe_rcu_ir_vss.png`` are run 15's static
drop on Metal1, which the record "Peak-workload IR and current density"
(``peak_power_ir.rst``) describes. ``signoff.csv`` is generated: ``signoff run --record`` (``make signoff
SIGNOFF_ARGS=--record``) wrote it from run 19's whole run on its final
database (the same figures as run 18's), and sign-off's record check holds
later runs to it.

Run 10's detailed-route figures are sign-off's, on its own extraction of the
routed database before the ECO (``routed_run10.rst``). Its global route took
17 minutes and its detailed route 56, with 53,266 routed nets and 2,712,323
um2 of design area, and 2,718,127 um2 after the ECO. Its layout and IR
pictures were replaced by those of run 12.

Run 8's figures are those of its global-route database after antenna repair,
which run 9 routed. Run 9's timing is sign-off's, on extracted parasitics in
``func`` (``detailed_route.rst``), and its area is 2,711,303 um2 with 53,938
cells and 502,731 fill cells. Its detailed routing took 66 minutes, and
finishing and streaming 6 minutes. Its layout and IR pictures were replaced by
those of run 10.

``lathe_rcu_congestion_run8.png`` is the global-route congestion map of run
8. The dark columns are the ten TopMetal1 trunks and the straps between them,
under which the grid's via stacks leave no vertical Metal2 or Metal4 track
(``grid_via_stacks.rst``); the densest logic is the lane band under the
response pins.

Clock latency after run 5 is 2.39 to 3.05 ns at the slow corner (mean 2.711
ns, spread 0.657 ns) for the 10,815 ``clk_core`` registers.

Records
-------

- ``synthesis.rst``: the queue depth against the cell count, the cost of one
  entry, and the clock gates and lane copies in the netlist.
- ``floorplan_grid.rst``: the grid, supply pin and clock-gate failures while
  the floorplan was brought up.
- ``grid_via_stacks.rst``: the grid's via stacks against the vertical routing
  tracks, measured by global routing of two placed databases.
- ``arbiter_egress_trial.rst``: two RTL changes for the tightest placed paths,
  tried and not taken.
- ``scan_clock_tree.rst`` and ``global_route.rst``: runs 5 and 6, the chains,
  the tree and the global-route failures.
- ``detailed_route.rst``: runs 8 and 9, the router's markers under the trunks
  and the first whole sign-off run.
- ``routed_run10.rst``: run 10, the narrowed via stacks, the converged
  route, sign-off's extraction against the flow's and the ECO round.
- ``routed_run11.rst``: run 11, the split trunks, the repairs on sign-off-like
  wires, and the Metal5 straps that closed the SRAM pin access.
- ``routed_run12.rst``: run 12, the straps clear of the SRAM pin edges, the
  converged route, the ECO rounds, the electrical stage, the antenna stage
  and the rebuild from a clean checkout.
- ``routed_run13.rst``: run 13, the flow changes for one run from a clean
  clone, and the run to its second ECO round.
- ``routed_run14.rst``: run 14, the one-go run to SIGNOFF PASS, the strict
  antenna probe's miss and the antenna round that followed.
- ``routed_run15.rst``: run 15, the sign-off run, with the antenna round in
  the flow.
- ``release_1_0.rst``: release 1.0, the release run on run 15's build and
  the scan and memory BIST results of the released netlist.
- ``routed_run18.rst``: runs 16 to 18, the mended RTL, the SRAM clock slew
  and the ``egr_ready`` path that run 16 missed, and the two ECO changes.
- ``routed_run19.rst``: run 19, the sign-off run of the mended RTL from a
  fresh clone, with the views and the clock insertion of its database.
- ``release_1_1.rst``: release 1.1, the release run on run 19's build and
  the scan and memory BIST results of the released netlist.
- ``placement_timing.rst``: runs 1 to 4, with the floorplan figures, the worst
  paths and the SRAM read paths.
