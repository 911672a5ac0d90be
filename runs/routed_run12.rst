Routed run 12
=============

Run 12 is run 11 with the Metal5 straps shifted by two rows (offset 13.23
um), which ``flow/scripts/pdn.tcl`` now chooses as the row shift farthest
from every SRAM pin edge (``routed_run11.rst``)::

   Grid: Metal5 straps at offset 13.23 um, 4.67 um from the nearest of 11 SRAM pin edges

Everything else is as in run 11: the split trunks, the repairs on 1.2 times
the wire capacitance with margins, the buffers at far clock sinks, and
``scan_en`` out of the setup repair on the global routes and in the ECO. The
run started again from the floorplan in a build of its own.

Clock tree and global route
---------------------------

The straps moved, so the routability-driven placement differs a little from
run 11's. After the tree 82 clock sinks over 300 um from their driver got a
buffer (64 in run 11). The repair after the tree still ran with ``scan_en``
in its setup repair, as in run 11::

   Clock tree before repair: slow setup WNS -2.621 ns TNS -1035.133 ns, hold WNS -0.741 ns
   Clock tree after repair: slow setup WNS -0.478 ns TNS -166.366 ns, hold WNS 0.053 ns

The global route repaired 140 slew and 93 capacitance misses with 199
buffers, and the setup repair ended at +0.052 ns. On the second global
routes, with no overflow::

   Total          2845945        617295           21.69%             0 /  0 /  0
   Global route: slow setup WNS -0.074 ns TNS -0.088 ns, hold WNS -0.131 ns
   Global route: fast setup WNS 2.332 ns TNS 0.000 ns, hold WNS -0.244 ns

Detailed routing
----------------

With the straps clear of the SRAM pin edges the router converged in 12
iterations, against 27 in run 10 and none in run 11::

   15614 1997 1481 151 111 63 52 42 42 1 1 0

Antenna repair after routing found 46 nets, then 6, then 2, and the last
check found none. The route step took 71 minutes. A second start of the same
step was made by mistake three minutes in and stopped within seconds. It
truncated the step's log and took its temporary log, so the flow stopped
after writing ``5_2_route.odb``, and fill and the stage's last steps were
run by hand (``make backend-do-5_3_fillcell backend-do-5_route
backend-do-5_route.sdc``). The routed database itself is the first start's.

The flow's own final report, on its nominal extraction, read a worst setup
slack of +0.12 ns with no negative slack (run 10: -1.06 ns).

Sign-off of the routed database
-------------------------------

A whole ``signoff run`` on the routed database before the ECO (a copy of
``signoff/lathe_rcu.toml`` pointed at the back end's results) took 31
minutes. DRC, with the kit's main decks, and LVS passed, as did grid, ir,
routing, clocks, antenna and every source check. It failed on slack and the
electrical limits, and on the record check, which has no row for that copy's
name::

   fail setup/func/slow_1p08V_125C: -0.04975 ns (at least 0), u_arbiter.grant[4]$_DFF_PN0_/Q
        to u_arbiter.log_write_data[44]$_DFF_P_/D; 4 of 24183 endpoints miss, by 0.09067 ns in all
   fail hold/func/slow_1p08V_125C: -0.21195 ns (at least 0), u_ingress.expected_write_data[7]$_DFF_P_/Q
        to u_exp0.u_macro/A_DIN[7]; 8 of 23804 endpoints miss, by 0.6183 ns in all
   fail slew/func/slow_1p08V_125C: 44 pins over; worst lane[15].u_lane/fail_vector[2]$_DFF_P_/D 3.224 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_mbist.fail[10]$_DFFE_PN0P_/Q 435.8 fF (at most 300)
   PASS  lvs          12 of 12 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 1846 s

.. list-table:: Sign-off of the routed database, before the ECO
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - setup WNS at slow, ``func``
     - -1.777 ns (58 endpoints)
     - -0.050 ns (4 endpoints)
   * - setup TNS
     - -20.33 ns
     - -0.091 ns
   * - hold WNS, slow / fast
     - -0.464 / -0.120 ns
     - -0.212 / -0.072 ns
   * - pins over the slew / capacitance limit at slow
     - 107 / 64
     - 44 / 24
   * - clock pins over 150 ps at typical
     - no verdict before the ECO (the check stopped); 20 after it
     - 0
   * - DRC markers (main decks)
     - 1,119 (TopVia1, Metal5 spacing)
     - 0
   * - LVS
     - one VDD-to-VSS short
     - passed

The first build of run 12 was lost with its machine while its ECO was
routing. The run was repeated from synthesis on a new machine, at the same
commit of the flow and eight threads, and every figure compared on the way
matched the first build: the 82 sink buffers and the repair figures after the
tree, the global-route figures above, the twelve router iterations with the
same marker counts, antenna repair from 46 nets to none, and the flow's final
report. The second build's route step took 72 minutes and ran once; its
figures and the sign-off figures above stand for both builds.

First ECO round
---------------

``flow/scripts/eco.tcl`` now repairs slew and capacitance with 20% margins
under Liberty's limits (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``), since the
nets it touches are routed again and came back longer than their estimate in
run 10. On sign-off's parasitics of the routed database::

   ECO before: slow setup WNS -0.050 ns TNS -0.091 ns, hold WNS -0.212 ns
   ECO before: fast setup WNS 2.510 ns TNS 0.000 ns, hold WNS -0.072 ns
   ECO: 0 supply straps cut at 0 via pads of the other supply
   ECO: 11 SRAM clock buffers swapped to sg13g2_buf_8
   [INFO RSZ-0034] Found 60 slew violations.
   [INFO RSZ-0036] Found 86 capacitance violations.
   [INFO RSZ-0038] Inserted 75 buffers in 130 nets.
   ECO: 26 long nets behind single-drive cells buffered and 14 sg13g2_buf_1 upsized, to sg13g2_buf_4
   [INFO RSZ-0032] Inserted 201 hold buffers.
   ECO: rerouting 2707 nets

The router cleared its markers in seven iterations (7,047 to none), and
antenna repair went from 39 nets to 3 and 1 in its three rounds. The round
took 75 minutes, and its final report and GDS another 8. On the round's own
nominal extraction the slow corner read +0.349 ns of setup slack and -0.092
ns of hold slack.

A whole ``signoff run`` on the first round's database (a copy of the
configuration pointed at it) met setup in every mode and corner, and failed
on hold at three SRAM data inputs and on seven pins over the electrical
limits, all at the slow corner but the hold misses::

   fail hold/func/slow_1p08V_125C: -0.034927 ns (at least 0), u_ingress.inject_write_data[11]$_DFF_P_/Q
        to u_inj0.u_macro/A_DIN[11]; 1 of 23804 endpoints miss, by 0.03493 ns in all
   fail hold/func/fast_1p32V_m40C: -0.042026 ns (at least 0), u_ingress.inject_write_data[11]$_DFF_P_/Q
        to u_inj0.u_macro/A_DIN[11]; 3 of 23804 endpoints miss, by 0.06436 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_exp0.u_macro/A_ADDR[4] 0.6816 ns (at most 0.5952),
        u_exp0.u_macro/A_ADDR[3] 0.6269 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_arbiter.write_pointer[10]$_DFFE_PN0P_/Q
        330 fF (at most 300), u_ingress.stim_write_data[17]$_DFF_P_/Q 312.3 fF (at most 300)

The repair had judged these nets on estimates of the wires it was about to
route again, and the reroute of 2,707 nets moved them past the limits by
small amounts. The make target ``eco`` therefore runs a second round on
sign-off's extraction of the first round's database, with the same script
and settings; the nets that round touches are few.

Second ECO round
----------------

::

   ECO before: slow setup WNS 0.218 ns TNS 0.000 ns, hold WNS -0.035 ns
   ECO before: fast setup WNS 2.524 ns TNS 0.000 ns, hold WNS -0.042 ns
   [INFO RSZ-0038] Inserted 16 buffers in 58 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO: rerouting 208 nets

The router cleared its markers in six iterations (864 to none), and one
antenna round mended 7 nets. The round took 41 minutes and its final report
and GDS 8. The whole ``signoff run`` on the second round's database met
setup and hold in every mode and at every corner, and passed every check but
``electrical``, which found two SRAM address inputs over their slew limit
and four outputs over 300 fF, all at the slow corner::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_exp0.u_macro/A_ADDR[4] 0.6816 ns (at most 0.5952),
        u_exp0.u_macro/A_ADDR[3] 0.6244 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_ingress.stim_write_data[17]$_DFF_P_/Q
        312.3 fF (at most 300), hold17040/X 311.8 fF (at most 300)

The round's log shows why its ``repair_design`` left them::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

On a routed database ``repair_design`` reads no wire parasitics, and sign-off
SPEF read into the timer does not change that: it judges nets on wire load
models, by their fanout. These nets have two to five loads but 0.27 to 0.31
pF of wire. ``A_ADDR[4]`` of ``u_exp0`` is driven by an ``sg13g2_buf_4``
47 um away that also drives a buffer 574 um away, and
``stim_write_data[17]`` drives a scan input 3 um away and a buffer 994 um
away. Telling the resizer that the parasitics come from detailed routing
(``est::set_parasitics_src detailed_routing``) made ``repair_design`` crash
in the global router's pin lookup (signal 11 in
``grt::GlobalRouter::getPinGridPositions``) on this database, in a session
of its own.

Electrical stage
----------------

``flow/scripts/eco_electrical.tcl`` reads sign-off's parasitics of the second
round's database and judges each net of over 0.15 pF from the timer's own
check report, at slow and fast. Where a driver's load or a load's slew comes
within 10% of its limit, the loads over 100 um from the driver move behind a
new ``sg13g2_buf_4``: at the driver, among the far loads where one is an SRAM
pin, or half way where no load is near::

   ECO electrical: net13258 slow slew 0.6816 against 0.5952
   ECO electrical: net17039 slow capacitance 0.3118 against 0.3
   ECO electrical: 965 nets over 0.15 pF read, 18 within 10.0% of a limit
   ECO electrical: net13258, 1 far loads behind eco_split_10, 1 near loads left
   ECO electrical: 18 nets split
   ECO electrical: rerouting 153 nets

The router cleared its markers in four iterations (1,128 to none) and one
antenna round mended 6 nets. The stage took 40 minutes and its final report
and GDS 8. Sign-off's parasitics, electrical and slack checks on its database
(``--only parasitics,electrical,slack``) found every pin within Liberty's
limits in every mode and corner, setup met everywhere, and one hold miss at
the fast corner::

   fail hold/func/fast_1p32V_m40C: -0.011575 ns (at least 0), u_ingress.inject_write_data[10]$_DFF_P_/Q
        to u_sequencer.stage_select[0]$_DFF_PN0_/SCD; 1 of 23804 endpoints miss, by 0.01158 ns in all

``inject_write_data[10]`` was one of the 18 split nets: its two far loads went
behind the new buffer, and its scan neighbour's input, the near load, was
left on a short net of its own that no longer carries the long wire's
delay. The stage splits without a hold check of the near loads, and this is
its known weakness.

Sign-off of the electrical stage's database
-------------------------------------------

The whole ``signoff run`` on the electrical stage's database (``make signoff
SIGNOFF_ARGS=--record``, with the configuration then pointed at it) took 39
minutes, DRC 2,323 s and LVS 2,155 s of it,
and ended::

   PASS  electrical   28 of 28 items passed, 463 s
   PASS  clocks       24 of 24 items passed, 777 s
   PASS  routing      6 of 6 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  lvs          12 of 12 items passed, 2155 s
   PASS  drc          3 of 3 items passed, 2323 s
   SIGNOFF OPEN lathe_rcu (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The open item is the hold miss above (-0.011575 ns at fast in each mode, one
endpoint), which ``signoff/pending`` lists. Setup slack at slow is +0.280 ns
in ``func`` and ``bist``, hold at slow +0.036 ns and at typical +0.018 ns.
Static IR drop is 1.03% on VDD (12.3 mV) and 1.09% on VSS (13.1 mV) at 73.3
mW, clock-pin slew at typical at most 104.2 ps, and the design has 55,257
placed cells of 1,256,456 um2 and 4,493,459 um of signal wire. The record
check had nothing to judge, since ``--record`` wrote the run's figures to
``runs/signoff.csv``. The project's own checks on the final netlist and the
IR run passed: the four-state simulation, the scan shift through all 16
chains (11,263 of 11,263 flops), the memory BIST of the final netlist (all 11
macros), the current density (worst 53.8% of the limit, on a Metal1 rail),
and the own-fault run, which caught all 4 of its faults.

That database had its hand-off views and layout picture made too; both were
made again from the third round's database below.

Third ECO round
---------------

A third round of ``flow/scripts/eco.tcl``, with the same settings, on
sign-off's extraction of the electrical stage's database::

   ECO before: slow setup WNS 0.222 ns TNS 0.000 ns, hold WNS 0.036 ns
   ECO before: fast setup WNS 2.525 ns TNS 0.000 ns, hold WNS -0.012 ns
   [INFO RSZ-0038] Inserted 3 buffers in 36 nets.
   ECO: 2 long nets behind single-drive cells buffered and 0 sg13g2_buf_1 upsized, to sg13g2_buf_4
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: rerouting 72 nets
   ECO after: slow setup WNS 0.348 ns TNS 0.000 ns, hold WNS 0.079 ns
   ECO after: fast setup WNS 2.507 ns TNS 0.000 ns, hold WNS 0.048 ns

The router cleared its markers in four iterations (447 to none) and one
antenna round mended 3 nets. The round took 37 minutes and its final report
and GDS 8. The figures after it are the round's own nominal extraction; the
sign-off figures follow.

Sign-off of the third round's database
--------------------------------------

A run of sign-off's parasitics, electrical and slack checks on the third
round's database found every pin within its limits and setup and hold met in
every mode and corner (hold +0.035 ns at fast, +0.081 ns at typical and
+0.085 ns at slow). The whole ``signoff run`` on it (``make signoff
SIGNOFF_ARGS=--record``, with ``signoff/pending`` empty) took 36 minutes, DRC
2,148 s and LVS 1,977 s of it, and ended::

   PASS  electrical   28 of 28 items passed, 488 s
   PASS  slack        60 of 60 items passed, 504 s
   PASS  clocks       24 of 24 items passed, 789 s
   PASS  routing      6 of 6 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1110 s
   PASS  lvs          12 of 12 items passed, 1977 s
   PASS  drc          3 of 3 items passed, 2148 s
   SIGNOFF PASS lathe_rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack at slow is +0.280 ns in ``func`` and ``bist``. Static IR drop is
1.03% on VDD (12.3 mV) and 1.09% on VSS (13.1 mV) at 73.3 mW, clock-pin slew
at typical at most 104.2 ps, and the design has 55,274 placed cells of
1,256,626 um2 and 4,494,991 um of signal wire. DRC ran the kit's main decks
only (``extra_rules = false``, with its reason in ``signoff/lathe_rcu.toml``).
The record check had nothing to judge, since ``--record`` wrote the run's
figures to ``runs/signoff.csv``. The project's own checks on the final netlist and the
IR run then passed: the four-state simulation, the scan shift through all 16
chains (11,263 of 11,263 flops), the memory BIST of the final netlist (all 11
macros), the current density (worst 53.8% of the limit, on a Metal1 rail;
vias at most 15.1%), and the own-fault run, which caught all 4 of its
faults.

OpenSTA's own fanout report in sign-off's timing folder lists two pins over
the kit's limit of 8, ``clkbuf_4_3__f_u_arbiter.data_clk/X`` at 23 and
``fanout19741/X`` at 12. Of their loads 18 and 6 are ``sg13g2_antennanp``
diodes from antenna repair, which sign-off's electrical check leaves aside,
so the two cells drive 5 and 6 gates.

The hand-off views, ``lathe_rcu_routed.png`` and the IR pictures were first
made from this database and this run, and were made again from the antenna
stage's below.

Antenna stage
-------------

Sign-off's antenna check and the kit's ``antenna.drc`` pass the third round's
GDS, but sign-off's notes warn that the kit's deck counts a driver that joins
a net only through a higher metal, and give a stricter form of the deck that
does not. ``scripts/antenna_probe.sh`` derives that form in the build folder
and runs it on the whole block (31 minutes, one thread). On the third round's
GDS it failed::

   antenna probe: 32 gate markers over the cumulative metal ratio without a diode
   antenna probe: gate at 2017.495 1584.73 241.2
   antenna probe: gate at 2044.525 1358.452 233.1
   antenna probe: gate at 1631.585 970.862 226.2

The 32 markers are the two halves of 16 gates, every one inside an SRAM, 14 um
to 54 um behind its input pin, at ratios of 203.7 to 241.2 against the limit
of 200, and up to Metal3 no diffusion of over 0.16 um2 is joined to them. The
macro's LEF gives the metal inside each pin (16.1 um2 of Metal2 on a gate of
0.20 um2 at ``B_BIST_ADDR[7]`` of ``u_log1l``, a ratio of 81), but OpenROAD's
``check_antennas``, which sign-off's antenna check runs, leaves it out. On
that pin's net it reads a cumulative ratio of 1.41 at Metal2 and 159.75 at
Metal3, and with the pin's 81 added that is the deck's 241.2.

``flow/scripts/eco_antenna.tcl`` puts one ``sg13g2_antennanp`` on the net of
each listed SRAM pin, in front of the pin and just beyond the macro's halo,
and routes what moved. It is the last stage of ``make eco``
(``backend/eco_antenna``).

The first list took every input pin within 0.05 um of the distance of the
nearest one to each gate: 57 pins on 44 nets. The stage added 44 diodes and
rerouted 52 nets (271 markers to none in four iterations, one antenna repair,
68 to none in four more; 32 minutes and 7 for the final report and GDS), and
the whole ``signoff run`` on it passed (hold +0.029 ns, setup +0.280 ns). The
probe on it still failed, on three gates of unchanged ratio::

   antenna probe: 6 gate markers over the cumulative metal ratio without a diode
   antenna probe: gate at 2017.495 1584.73 241.2
   antenna probe: gate at 1631.585 970.862 226.2
   antenna probe: gate at 2057.275 1371.3 219.6

Tracing those gates' wires from poly to Metal3 in KLayout showed that they
leave their macros 2.5 um to 6.5 um to the side of the gate, at pins that the
first list did not hold (``B_BIST_ADDR[7]`` of ``u_log1l``, ``A_ADDR[1]`` of
``u_inj1`` and ``A_BIST_ADDR[1]`` of ``u_log1h``). The probe now traces every
marked gate that way (``scripts/antenna_gate_pins.py``) and lists the pin
where its wires leave the macro (``flow/antenna_sram_pins.txt``): 16 gates
lead to 16 pins, one each. The stage was then run again from the third
round's database with that list.

The second run added 16 diodes, moved cells by at most 19.7 um and rerouted
18 nets. The router cleared its markers in four iterations (129 to none) and
no antenna repair was needed. The stage took 14 minutes and its final report
and GDS 7. The probe on its GDS passed::

   antenna probe: 0 gate markers over the cumulative metal ratio without a diode

Sign-off of the final database
------------------------------

The whole ``signoff run`` on the antenna stage's database (``make signoff
SIGNOFF_ARGS=--record``) took 32 minutes and ended::

   PASS  electrical   28 of 28 items passed, 407 s
   PASS  slack        60 of 60 items passed, 446 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  lvs          12 of 12 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 1912 s
   SIGNOFF PASS lathe_rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the third round's run to within a picosecond or a
few hundred um, since only 18 nets moved:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third round
     - Antenna stage
   * - Setup, slow, ``func`` and ``bist`` (ns)
     - +0.280
     - +0.280
   * - Hold, worst over modes and corners (ns)
     - +0.035 (fast)
     - +0.035 (fast)
   * - Static IR drop, VDD and VSS
     - 1.03%, 1.09%
     - 1.03%, 1.09%
   * - Power at the peak workload (mW)
     - 73.32
     - 73.32
   * - Placed cells
     - 55,274
     - 55,290
   * - Cell area (um2)
     - 1,256,626
     - 1,256,713
   * - Signal wire (um)
     - 4,494,991
     - 4,495,078

Clock-pin slew at typical is at most 104.2 ps and DRC ran the kit's main decks
only, as before. The project's own checks on its final netlist and IR run
passed: the four-state simulation, the scan shift through all 16 chains
(11,263 of 11,263 flops), the memory BIST of the final netlist (all 11
macros), the current density (worst 53.8% of the limit on a Metal1 rail, vias
at most 15.1%) and the own-fault run (4 of 4 faults caught). The hand-off
views (``make views``), ``lathe_rcu_routed.png`` (``make routed-picture``)
and the IR pictures (``make ir-pictures``) were made from this database and
run.

Timing views after sign-off
---------------------------

The first views of the final database were written from the functional SDC,
whose ``set_driving_cell`` puts an ``sg13g2_buf_4`` ahead of ``clk_core`` too.
``write_timing_model`` counts that driver's delay into every arc of the model,
so each clock-to-output time came out later by the driver's delay, which at
the top would hide hold misses at the block's outputs. ``make views`` now
writes the models from a copy of the SDC without ``set_driving_cell``
(``lathe_rcu_model.sdc`` in the views folder), each corner still in an
OpenROAD run of its own. The hand-off SDC keeps the driving cell. Clock to
output at the smallest load in the table (1 fF), rising, on the third round's
database (the antenna stage's views give the same to 0.1 ps):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Output
     - Slow, before and after (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``egr_valid``
     - 3.338, 3.004
     - 2.159, 1.972
     - 1.493, 1.388
   * - ``flag_valid``
     - 3.568, 3.209
     - 2.288, 2.089
     - 1.570, 1.465
   * - ``stim_data[0]``
     - 3.533, 3.174
     - 2.252, 2.053
     - 1.549, 1.443

SRAM clock lead on the final database
-------------------------------------

``make sram-clock`` (``flow/scripts/report_sram_clock.tcl``) reads the final
database with sign-off's extraction, one corner a run, and gives the arrival
at each SRAM's clock pins against the mean arrival of the registers that
launch into its inputs and of those that capture its outputs. The tree was
built with leads of 0.20 ns to 0.34 ns on the registers' mean, on placement
parasitics. On the final database, the antenna stage's, they have spread
(the third round's database gave the same to a picosecond)::

   SRAM clock: clk_core registers at 2.714 ns mean
   SRAM clock: u_exp1.u_macro   clock 2.718 ns, lead -0.069 ns on its launch registers, -0.193 ns on its capture registers, -0.004 ns on the mean
   SRAM clock: u_log0h.u_macro  clock 2.207 ns, lead 0.604 ns on its launch registers, 0.281 ns on its capture registers, 0.508 ns on the mean
   SRAM clock: u_stim0.u_macro  clock 2.058 ns, lead 0.563 ns on its launch registers, 0.440 ns on its capture registers, 0.656 ns on the mean
   SRAM clock: 11 SRAMs, lead -0.193 to 0.604 ns on their own registers

At the fast corner the leads are -0.073 ns to 0.277 ns. Two causes move
them. The first ECO round swaps each SRAM's last clock buffer to
``sg13g2_buf_8`` for the clock-pin slew at typical, which makes those clocks
earlier, most where the tap had two or three buffers in series (``u_stim0``,
``u_stim1``, ``u_log1l``). The extraction also moves the registers' mean
from 3.034 ns (placement parasitics at the tree) to 2.714 ns. The plan's lead
of about 0.3 ns therefore holds for some SRAMs only. Sign-off's hold and
setup checks pass at every corner with these leads, as above, so the repair's
hold buffers carry the rest of the SRAM input hold. A tree that
keeps the lead through the ECO would tap the SRAM clocks after the buffer
swap. That was not run.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit 8320f1d, built by ``make eco`` into an empty build
folder on 8 threads, gave the same results as run 12 at every stage it
reached. The synthesized netlist differs only in the source paths of its
attributes. The placed, scan and clock-tree databases are equal byte for
byte. The global-route database holds the same cells at the same places with
the same number of guides, though its file differs. The router's marker counts
matched iteration by iteration, and the routed database, the final DEF and
the final netlist are equal byte for byte. The clone was stopped in its first
ECO round, to give the cores to the antenna stage, so the ECO stages were not
rebuilt.

How the stages were run
-----------------------

The second round, the electrical stage and the third round were added to
``flow/backend_targets.mk`` while the run went on, each after the sign-off
figures of the stage before it. The first round and the stages before it ran
from ``make gds`` and ``make eco``; the second round and the electrical stage
from ``make eco``; the third round and its parasitics run were started by
hand, with the command lines of the make rules committed with it. Each time
the sign-off configuration was pointed at the next stage, the stamps of the
finished stages were touched in order, since the configuration's copies that
those stages read are the same after the change. The whole sign-off runs on
the first two rounds and the electrical stage each ran while the next stage was
being built.

The antenna stage ran from ``make eco`` both times, after the sign-off
configuration had been pointed at it and the stamps of the finished stages had
been touched in order as before. After its second run a comment in
``flow/scripts/eco_antenna.tcl`` was corrected, and the stage's GDS was
touched, since no command changed. The second run's sign-off and the strict
antenna probe ran side by side.
