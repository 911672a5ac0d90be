Routed runs 16 to 18
====================

Runs 16 to 18 lay out the RTL of commit 69f893d, which mends two defects
of release 1.0 against "Lathe-RCU interface": a lone failing site lost every
third fail-log entry at a queue depth of 2 while the log was empty, and a
``BIST_START`` whose update edge came just after ``rst_core_n`` fell never ran.
The RTL change and the bench runs that fail on release 1.0 are described in
the README (RTL freeze and Verification). The outline and the constraints are
those of run 15. Runs 16 and 17 are one ``make signoff`` each from a clean
clone, with ``build/`` a link to an empty folder under ``/var/cache``, and run
18 is one ``make signoff`` on a copy of run 17's build up to the routed
database. The back end ran at 12 threads in all three.

Run 16
------

Run 16 started at 69f893d with the flow of run 15. Run 17 matched it up to
the routed database, whose file is byte for byte the same in both runs, as
are the stitched netlist and the clock-tree database::

   Floorplan: cells 956084 um2 (11263 flops as scan flops), macros 1478431 um2
   Clock tree after repair: slow setup WNS -0.220 ns TNS -0.615 ns, hold WNS 0.059 ns
   Global route: slow setup WNS -0.541 ns TNS -4.701 ns, hold WNS 0.102 ns
   Global route: fast setup WNS 1.874 ns TNS 0.000 ns, hold WNS -0.168 ns
   ECO before: slow setup WNS -0.073 ns TNS -0.146 ns, hold WNS 0.187 ns
   ECO before: fast setup WNS 2.419 ns TNS 0.000 ns, hold WNS -0.015 ns

The three ECO rounds and the antenna round (9 diodes for 18 gate markers of
the strict probe) ended with no router marker, and the strict probe of the
final GDS found no gate over the ratio. Sign-off failed on two checks::

   FAIL  electrical   19 of 28 items passed, 243 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_log1l.u_macro/B_CLK 0.6432 ns (at most 0.5952)
   FAIL  slack        58 of 60 items passed, 251 s
           fail setup/func/slow_1p08V_125C: -0.095171 ns (at least 0), egr_ready to u_egress.read_pointer[9]$_DFFE_PN0P_/D; 2 of 24183 endpoints miss, by 0.1561 ns in all
   SIGNOFF FAIL lathe_rcu (not signed off): 27 passed; failed: slack, electrical, record

The record check failed only because the new netlist has 28,644 excepted
endpoints against run 15's 28,670. Every own check passed.

The slew miss is at the four clock pins of ``u_log1l``, at every corner and
in every mode. ``cts_post.tcl`` hangs each SRAM on a buffer of its own and
puts that buffer a quarter of the way from the tap to the pins. The tap that
matched ``u_log1l``'s target lead lay in the logic band, so its buffer stood
at (1954.6, 892.1) um, 640 um south of the macro's pin edge, and drove
0.295 pF through about 1.3 kohm of wire (``u_log1h``'s net, the next longest,
has 0.258 pF). The ECO rounds' electrical screen read only signal nets, so
none of them saw this clock net. The first change below lets the rounds split
it.

The setup miss is a port path from ``egr_ready`` (4.2 ns budget) through the
egress read pointer's increment, 18 gates deep, with an ``sg13g2_nand2_2``
driving 238 fF at 0.76 ns of slew. The third round had left it with positive
slack on the flow's extraction (``ECO after: slow setup WNS 0.073 ns``), and
sign-off's extraction of the antenna round's database read 0.17 ns less. Run 17 went ahead
without a change for it, since its rounds start from a different first
round.

Run 17
------

Run 17 started at 3eb63b8 (the bench and interface commits after 69f893d).
While it was in global routing, before any stage that reads the changed file,
its checkout was moved to 8729903, whose only change is
``flow/scripts/eco.tcl``: the electrical screen also reads the clock nets
that drive an SRAM pin, and splits such a net with an ``sg13g2_buf_8`` at the
macro. Every stage of run 17 up to the first ECO round therefore ran the same
files as a clean clone at 8729903 would. A trial of the changed first round
on run 16's routed database flagged and split exactly that net::

   ECO electrical: sram_clock_u_log1l_u_macro slow slew 0.6519 against 0.5952
   ECO electrical: sram_clock_u_log1l_u_macro, 4 far loads behind eco_split_68, 0 near loads left

Run 17's own first round did the same, with the same figures as the trial::

   ECO: rerouting 1406 nets
   ECO after: slow setup WNS 0.040 ns TNS 0.000 ns, hold WNS 0.156 ns
   ECO before: slow setup WNS -0.099 ns TNS -0.199 ns, hold WNS 0.200 ns
   ECO after: slow setup WNS 0.085 ns TNS 0.000 ns, hold WNS 0.165 ns
   ECO before: slow setup WNS -0.053 ns TNS -0.092 ns, hold WNS 0.226 ns
   ECO after: slow setup WNS 0.039 ns TNS 0.000 ns, hold WNS 0.165 ns

Each "before" line is on sign-off's extraction of the previous round and
each "after" line on the flow's own extraction of the round's result. The
"before" of each round read 0.14 ns worse than the "after" of the round
ahead of it, and in run 16 the final database read 0.17 ns worse than the
third round's "after". In every round the worst endpoint was the same
``egr_ready`` path, and repair_timing reached only +0.136 ns on it with pin
swaps while its buffering failed (RSZ-0075 on ``_07296_``, ``_13964_`` and
11 more drivers of the path). With +0.039 ns after the third round, run 17
would have ended with a setup miss of the same kind as run 16's, so it was
stopped there to give its cores to run 18.

Run 18
------

Commit 2848465 changes ``flow/scripts/eco.tcl`` once more: the rounds' own
buffering of weak drivers, which had taken only single-drive cells from
0.06 pF, now also takes double-drive cells from 0.12 pF on paths within
0.5 ns of the setup limit, and upsizes ``sg13g2_buf_2`` as it did
``sg13g2_buf_1``. The kit has no stronger nand2 than ``sg13g2_nand2_2``, so a
buffer is the remaining fix for that driver.

Run 18 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at
2848465, with its ``build/`` seeded by a copy of run 17's build up to the
routed database and sign-off's extraction of it (``signoff_routed``). No
input of those stages differs in content between 8729903 and 2848465, so the
copied files were dated after the checkout's, in the order of the stages,
and make started at the first ECO round. Every stage from there on ran in
run 18.

The three rounds ran on sign-off's extraction of each database before them::

   ECO: 15 long nets behind single- and double-drive cells buffered and 12 sg13g2_buf_1 and buf_2 upsized, to sg13g2_buf_4
   ECO after: slow setup WNS 0.428 ns TNS 0.000 ns, hold WNS 0.152 ns
   ECO before: slow setup WNS 0.342 ns TNS 0.000 ns, hold WNS 0.223 ns
   ECO before: fast setup WNS 2.505 ns TNS 0.000 ns, hold WNS 0.046 ns
   ECO before: slow setup WNS 0.327 ns TNS 0.000 ns, hold WNS 0.225 ns
   ECO before: fast setup WNS 2.500 ns TNS 0.000 ns, hold WNS 0.045 ns
   ECO after: slow setup WNS 0.418 ns TNS 0.000 ns, hold WNS 0.151 ns

The worst setup slack went from -0.073 ns before the first round to
+0.342 ns before the second, on sign-off's extraction. The strict probe of
the third round's GDS found 18 gate markers, which led to 9 pins. The antenna
round put 9 diodes and rerouted 13 nets. Sign-off of the final database then
passed, and the strict probe of the final GDS beside it found no marker::

   PASS  electrical   28 of 28 items passed, 222 s
   PASS  slack        60 of 60 items passed, 226 s
   PASS  ir           2 of 2 items passed, 505 s
   PASS  lvs          12 of 12 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1035 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lathe_rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna probe: 0 gate markers over the cumulative metal ratio without a diode

.. list-table:: Sign-off figures of runs 15, 16 and 18
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 15
     - Run 16
     - Run 18
   * - Worst setup slack, ``func`` and ``bist`` at slow
     - +0.054 ns
     - -0.095 ns
     - +0.297 ns
   * - Worst setup slack, ``shift`` at slow
     - +5.731 ns
     - +5.494 ns
     - +5.469 ns
   * - Worst hold slack at fast and at slow
     - +0.050 ns, +0.138 ns
     - +0.048 ns, +0.215 ns
     - +0.045 ns, +0.223 ns
   * - Static drop, VDD and VSS
     - 13.6 and 14.5 mV at 91.96 mW
     - 15.0 mV worst at 90.84 mW
     - 15.0 and 13.4 mV at 90.82 mW
   * - Logic cells counted by sign-off, placed cells
     - 29,398, not recorded
     - 29,275, 55,331
     - 29,275, 55,322
   * - Slew at the SRAM clock pins
     - within the limit
     - 0.643 ns against 0.595 ns
     - within the limit

The own checks on sign-off's netlist and outputs passed, the depth-2 check
and its damaged input among them::

   FOUR-STATE PASS
   QUEUE DEPTH PASS
   SCAN PASS
   BIST PASS
   CURRENT DENSITY PASS
   own faults: 5 caught, 0 missed
   Scan enable: worst setup slack 5.498 ns at u_mbist.gen_group[2].b_one$_DFF_PN0_/SCE
   Scan enable: worst hold slack 1.082 ns at lane[13].u_lane/slot[2].entry[55]$_DFF_P_/SCE
   SRAM clock: 11 SRAMs, lead 0.127 to 0.620 ns on their own registers

The scan shift found 16 chains, 15 of 721 flops and one of 448, and the
memory BIST passed on all 11 macros in 10,278 cycles. The worst current
density is 58.6% of the limit on a Metal1 VDD rail (Metal5 42.0%, TopMetal1
15.8%, vias at most 16.4%). The SRAM clock lead at fast is -0.002 to
0.320 ns. Run 18 took 120 minutes from its first ECO round to the end of the
own checks, while run 17 shared the machine for its first 16 minutes.

Not run on run 18's database: ``make views`` and its checks,
``make clock-insertion``, ``make ir-pictures`` and a release run. Run 18 is
not a one-go run from a clean clone, since its stages up to the routed
database are run 17's.
