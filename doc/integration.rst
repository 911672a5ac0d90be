Lathe-RCU integration
=====================

Lathe-RCU (``lathe_rcu``) is a flat hard block in IHP SG13G2 that runs at
120 MHz. It holds 29,275 logic cells, 11,263 scan flops and 11 two-port
SRAMs. You place it as one macro from its views and connect its signal pins
on the south edge and its ten supply taps on the north edge. The ports,
frame formats and ring registers are given in "Lathe-RCU interface", and the
budgets behind the constraints in "Lathe-RCU specification".

The figures below come from the final database of run 19, written by its
antenna round, with sign-off's extraction of that database, and from the
views that ``make views`` wrote from it. Run 19 is the block's sign-off run.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Area
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 2,830.56, 1,769.04
     - 2,830.56 x 1,769.04 (5.007 mm2)
   * - Core
     - 15.36, 15.12
     - 2,815.20, 1,753.92
     - 2,799.84 x 1,738.80 (4.868 mm2)

The outline is fixed at RTL freeze and is the same in every later run. The
views are drawn for placement in R0. The pin order and the tap positions both
assume it, and a mirrored block would put the VDD taps where the chip expects
VSS.

The abstract LEF obstructs Metal1 to TopMetal1 from x = 0.82 um to
2,815.20 um over the full height. The strips from 0 to 0.82 um and from
2,815.20 um to the east edge hold no shape in any layer of the database, and
the LEF leaves them open. Nothing is obstructed on TopMetal2.

Signal pins
-----------

All 529 signal pins lie on the south edge in the order of "Lathe-RCU
interface", section "Ports", from west to east, and every bus runs from bit 0
in the west. Each pin is a Metal2 rectangle 0.2 um wide and 1.0 um deep at
the die edge (y = 0 to 1 um), on the Metal2 track grid. Neighbouring pins of
a group are 4.80 um or 5.28 um apart, and groups are about 25 um apart. The
table gives the pin centres from the abstract LEF of run 19, which match its
database.

.. list-table:: Signal pins of run 19
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Centre x (um), bit 0 to the highest bit
   * - ``clk_ring``
     - in
     - 1
     - 17.76
   * - ``rst_ring_n``
     - in
     - 1
     - 23.04
   * - ``ring_in``
     - in
     - 1
     - 27.84
   * - ``ring_shift``
     - in
     - 1
     - 33.12
   * - ``ring_capture``
     - in
     - 1
     - 37.92
   * - ``ring_update``
     - in
     - 1
     - 43.20
   * - ``ring_out``
     - out
     - 1
     - 48.00
   * - ``ing_valid``
     - in
     - 1
     - 72.96
   * - ``ing_ready``
     - out
     - 1
     - 78.24
   * - ``ing_data``
     - in
     - 128
     - 83.04 to 721.44
   * - ``clk_core``
     - in
     - 1
     - 746.88
   * - ``rst_core_n``
     - in
     - 1
     - 751.68
   * - ``stim_valid``
     - out
     - 1
     - 777.12
   * - ``stim_data``
     - out
     - 16
     - 781.92 to 857.28
   * - ``resp_data``
     - in
     - 256
     - 882.24 to 2,164.32
   * - ``flag_valid``
     - out
     - 1
     - 2,189.28
   * - ``flag_fail``
     - out
     - 16
     - 2,194.56 to 2,269.92
   * - ``egr_valid``
     - out
     - 1
     - 2,294.88
   * - ``egr_ready``
     - in
     - 1
     - 2,300.16
   * - ``egr_data``
     - out
     - 64
     - 2,304.96 to 2,621.76
   * - ``test_mode``
     - in
     - 1
     - 2,646.72
   * - ``scan_en``
     - in
     - 1
     - 2,652.00
   * - ``scan_in``
     - in
     - 16
     - 2,656.80 to 2,732.16
   * - ``scan_out``
     - out
     - 16
     - 2,737.44 to 2,812.80

The block was timed with an ``sg13g2_buf_4`` driving every input and 20 fF on
every output. A weaker driver or a heavier load eats into the port budgets
below, which your timing with the Liberty views will show.

Supply taps
-----------

The supply nets are ``VDD`` and ``VSS``, and the SRAMs' array and periphery
supplies are both on ``VDD`` inside the block. Supply enters only at ten
TopMetal1 pins on the north edge, five a rail, each 20 um wide and 5 um deep
(y = 1,764.04 um to 1,769.04 um). These are the block's only supply pins.

.. list-table:: Supply taps of run 19
   :header-rows: 1
   :widths: 12 22 33 33

   * - Rail
     - Share of the die width
     - Centre x (um)
     - Pin x from, to (um)
   * - ``VDD``
     - 5%
     - 141.53
     - 131.53, 151.53
   * - ``VSS``
     - 15%
     - 424.585
     - 414.585, 434.585
   * - ``VDD``
     - 25%
     - 707.64
     - 697.64, 717.64
   * - ``VSS``
     - 35%
     - 990.695
     - 980.695, 1,000.695
   * - ``VDD``
     - 45%
     - 1,273.75
     - 1,263.75, 1,283.75
   * - ``VSS``
     - 55%
     - 1,556.81
     - 1,546.81, 1,566.81
   * - ``VDD``
     - 65%
     - 1,839.865
     - 1,829.865, 1,849.865
   * - ``VSS``
     - 75%
     - 2,122.92
     - 2,112.92, 2,132.92
   * - ``VDD``
     - 85%
     - 2,405.975
     - 2,395.975, 2,415.975
   * - ``VSS``
     - 95%
     - 2,689.03
     - 2,679.03, 2,699.03

Below each tap a TopMetal1 trunk runs south across the whole core. It is
built as two 20 um stripes 3 um apart, the first centred on the tap, because
TopMetal1 wider than 30 um needs a slit (Slt.c.TM1). The block uses Metal1 to
TopMetal1 and leaves TopMetal2 to the chip, so you can run your straps and
signals on TopMetal2 anywhere over the block.

Your grid must meet every one of the ten taps. You can end a TopMetal1 strap
of your own on the north edge, 20 um wide and centred on the tap so that it
continues the block's first stripe, or you can drop a TopVia2 array from a
TopMetal2 strap onto the 20 um by 5 um pin. The LEF obstructs TopMetal1
everywhere else over the block, and the drop below was computed with the
block fed at these ten points and nowhere else. A strap of yours wider than
30 um on TopMetal1 needs the same slit as the block's trunks.

The current a rail follows from the power at the 1.2 V supply. The
specification's limits apply at 1.25 times the peak power.

.. list-table:: Supply current a rail
   :header-rows: 1
   :widths: 40 15 15 30

   * - Power at the peak workload
     - Peak (mA)
     - 1.25 times (mA)
     - Run
   * - 90.82 mW, sign-off's power with the SRAM access power added
     - 75.7
     - 94.6
     - run 19

Spread evenly over five taps, a rail's current is a fifth of these figures.
How it divides between the taps was not measured.

Static drop
-----------

The specification's limit is 2% of the supply a rail at 1.25 times the peak
power, which is 1.6% (19.2 mV) at peak power since static drop scales with
current. The limit holds for the whole path from the chip's supply to the
cells. The drops of the chip's grid and of the block's add, so the limit is
shared out between the two levels. The block's own drop was measured with
every tap held at the ideal supply, which leaves you the rest.

.. list-table:: Static drop budget
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - ``VDD``
     - ``VSS``
     - Run
   * - Drop inside the block at the peak workload (90.82 mW), taps ideal
     - 1.25% (15.0 mV)
     - 1.12% (13.4 mV)
     - run 19
   * - Limit at peak power
     - 1.6% (19.2 mV)
     - 1.6% (19.2 mV)
     - specification
   * - Left for the chip's grid up to the taps, at peak power
     - 0.35% (4.2 mV)
     - 0.48% (5.8 mV)
     - run 19
   * - Left for the chip's grid up to the taps, at 1.25 times peak power
     - 0.44% (5.3 mV)
     - 0.60% (7.3 mV)
     - run 19

Your share is the drop to the worst tap of each rail, counted with the
block's current and with whatever else your grid carries through the same
straps. The block's figure assumes that all five taps of a rail sit at one
voltage. Taps that differ shift current between the trunks, so keep the taps
of a rail close to each other as well as within the share.

The power is sign-off's for the peak workload of the testbench, at the typical
corner. Sign-off's power counts an SRAM access under the Liberty condition of
the port's enables as if those pins switched independently, while the SRAM
wrappers tie them together. Its own count therefore holds about half the SRAM
access power (16.67 of 35.24 mW in run 15), as the record "Peak-workload IR
and current density" shows. The sign-off configuration adds the missing
18.55 mW to the SRAMs through the ``power.macro_mw`` setting, and the drop was
computed at the sum, 90.82 mW in run 19. The SRAM share rests on the typical Liberty alone and is an
estimate. Note also that the drop inside the SRAMs is not part of the block's
figure, because the SRAMs enter the grid analysis as their abstracts.

Clocks
------

``clk_core`` (120 MHz) and ``clk_ring`` (20 MHz, asynchronous to
``clk_core``) each have a tree of their own inside the block, from the pin to
every register. The port budgets of the specification count from the mean
clock arrival at the block's registers, and the constraints reference every
port delay to that mean. Only the skew of the port register from the mean is
charged to the port. At the slow corner the 503 ``clk_core`` registers on
port paths lie within 0.389 ns of the mean and the 37 ``clk_ring`` registers
within 0.137 ns (sign-off's clock check, run 19).

Your clock tree must therefore reach the block's clock pin ahead of your own
registers by the block's mean insertion delay, so that the block's registers
see the edge together with the registers that talk to them. Give your clock
tree tool the mean in the table as the insertion delay of the block's clock
pin. A difference between your registers' clock and the block's mean counts
against your side of the port budgets.

.. list-table:: Clock insertion delay from the pin, run 19
   :header-rows: 1
   :widths: 16 9 8 8 8 8 9 20 14

   * - Clock
     - Corner
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
     - Driver and pin wire (ns)
     - Pin load (pF)
   * - ``clk_core``
     - slow
     - 10,815
     - 2.192
     - 2.433
     - 2.927
     - 0.735
     - 0.253 to 0.310
     - 0.234
   * - ``clk_core``
     - typical
     - 10,815
     - 1.394
     - 1.550
     - 1.910
     - 0.516
     - 0.145 to 0.195
     - 0.215
   * - ``clk_core``
     - fast
     - 10,815
     - 0.945
     - 1.057
     - 1.328
     - 0.383
     - 0.083 to 0.129
     - 0.196
   * - ``clk_ring``
     - slow
     - 448
     - 1.331
     - 1.469
     - 1.606
     - 0.276
     - 0.106
     - 0.078
   * - ``clk_ring``
     - typical
     - 448
     - 0.870
     - 0.956
     - 1.010
     - 0.140
     - 0.065
     - 0.072
   * - ``clk_ring``
     - fast
     - 448
     - 0.599
     - 0.656
     - 0.689
     - 0.091
     - 0.042
     - 0.067
   * - SRAM clock pins on ``clk_core``
     - slow
     - 44
     - 1.905
     - 2.107
     - 2.286
     - 0.381
     -
     -
   * - SRAM clock pins on ``clk_core``
     - typical
     - 44
     - 1.231
     - 1.346
     - 1.441
     - 0.210
     -
     -
   * - SRAM clock pins on ``clk_core``
     - fast
     - 44
     - 0.821
     - 0.924
     - 1.012
     - 0.191
     -
     -

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Each figure is the arrival of the rising edge at a clock
pin, midway between the early and late arrivals of the 5% OCV derate, in the
functional constraints with sign-off's extraction of that corner. The sinks
of each clock are its registers, including the scan flops behind the clock
gates but not the gates themselves, and the mean over them is the one that
the port constraints use. The SRAM clock pins are listed apart. They take
``clk_core`` earlier than the registers, which serves the hold of the SRAM
inputs inside the block, and need nothing from you.

Every figure includes the first stage, from the ``sg13g2_buf_4`` that the
constraints put at the pin, through the pin's wire, to the first clock
buffers. The driver column gives that stage alone. With your own driver at
the pin, replace that delay by your driver's delay into the pin's load. The
``clk_core`` load is large because the pin's wire runs about 1.3 mm to the
farther of its two first buffers, so place your clock driver at the pin and
size it for that load.

``make clock-insertion`` measures the table on the final database, one corner
a session, after ``make signoff`` has written sign-off's extraction, and
leaves each register's arrival in a table beside its log.

The Liberty views carry the block's own insertion on the clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path`` and inside every arc, and
they leave out the input driver. Your timing with those views checks the
ports. The table above is for building your tree.

.. list-table:: Clock tree paths in the Liberty views of run 19
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Path
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - min, max
     - 1.560, 2.582
     - 1.052, 1.730
     - 0.727, 1.233
   * - ``clk_ring``
     - min, max
     - 1.169, 1.443
     - 0.779, 0.918
     - 0.550, 0.641

The figures are those of the rising edge (``cell_rise``). The falling edge
differs from them by at most 0.090 ns.

Resets and test mode
--------------------

Each clock domain has an active-low reset. A reset is asserted
asynchronously and released through two flops of its own clock, so you can
drive it from any source without synchronizing it. The effect of each reset
alone is given in "Lathe-RCU interface", section "Resets", and summed up
here.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``rst_core_n``
     - Clears all traffic, the fail log, every counter and BIST result, and
       invalidates every seed. The ring registers keep their values. Until the
       release has passed the synchronizer, ``ing_ready``, ``egr_valid``,
       ``stim_valid`` and ``flag_valid`` are low. After it the core fetches a
       fresh copy of the ring registers and runs as with ``RUN`` clear until
       it has the copy.
   * - ``rst_ring_n``
     - Returns the ring chain and registers to their reset values and sends
       them to the core, which then stops at the next pattern boundary because
       ``RUN`` is clear. The ring takes its first shift, capture or update at
       the third ``clk_ring`` edge after the release.
   * - ``test_mode``
     - Bypasses both reset synchronizers, so that the reset ports act on the
       flops directly. Tie it low in functional use. It is held constant in
       every mode of the constraints, so change it only while the clocks are
       stopped.

After power-up, assert both resets and release them in either order. Wait
for ``CONFIG_LOADED`` and ``IDLE`` in ``STATUS`` before you start traffic or
memory BIST.

Scan
----

Every flop is a scan flop, stitched after placement into 16 chains. A chain
holds flops of one clock domain only and never ends on the first stage of a
synchronizer. Each chain begins at a buffer at its ``scan_in`` pin and ends
at a buffer at its ``scan_out`` pin.

.. list-table:: Scan chains of run 19
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops in each
     - Pins
   * - 0 to 14
     - ``clk_core``
     - 721
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``clk_ring``
     - 448
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold all 11,263 flops, so a full load takes 721 shift cycles, or
14.4 us at the 20 ns shift period. The scan check shifted a pattern through
all 16 chains of the final netlist and read back every flop (run 19).

To shift, set ``test_mode`` and ``scan_en`` high, hold both resets high
(inactive, since in test mode they act on the flops directly) and run both
clocks at 20 ns (50 MHz). ``scan_en`` is also the test enable of every clock
gate, so every gated clock runs while it is high. The chains never cross
between the clocks, so the two clocks need no phase relation in shift.

``scan_en`` drives 11,463 pins (the scan enables of the flops and the test
enables of the 200 clock gates). The scan stitch builds a buffer tree for
each clock domain under its port buffer, four levels deep for ``clk_core``
and three for ``clk_ring``. The specification gives every port 8 ns of the
20 ns shift period, which leaves the tree 20 - 8 - 0.25 = 11.75 ns inside the
block. ``shift`` leaves ``scan_en`` free, so sign-off times its paths to
every enable against both clocks, together with the capture paths at 20 ns.
The figures in the table come from ``make scan-enable`` on the final database
with sign-off's extraction.

.. list-table:: ``scan_en`` timing in ``shift``, run 19
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - Worst setup slack
     - +5.498 ns
     - +9.356 ns
   * - Worst hold slack
     - +1.082 ns
     - +0.463 ns
   * - Insertion delay from the pin to the enables (earliest, latest)
     - 1.326 ns, 4.646 ns
     - 0.603 ns, 1.835 ns

Keep ``scan_en`` low and steady in functional use and during memory BIST.

Memory BIST
-----------

Memory BIST runs a March C- test of all 11 SRAMs through both ports of each,
started from the ring. You write ``CONTROL`` with ``BIST_START`` (bit 16)
set. Note that the write sets the whole register, so give ``RUN``,
``MASK_DISABLE`` and ``DELAY`` the values you want after the test (normally
``RUN`` clear). On the command ``ing_ready`` falls, and 32 ``clk_core``
cycles later the core tests whether it is idle. If it is not, the test is
refused with ``BIST_REFUSED`` set and traffic resumes untouched. Otherwise the
test runs with ``ing_ready``, ``egr_valid``, ``stim_valid`` and
``flag_valid`` low. You poll ``STATUS`` for ``BIST_DONE`` and then read
``BIST_PASS`` and ``BIST_FAIL``, which has one bit per SRAM. At its end the
test clears the core as a core reset does, keeping the results and the
configuration, so you must load the seeds again afterwards. The rules are
given in "Lathe-RCU interface", section "Memory BIST".

Each SRAM gets ten operations a word on port A and then ten on port B. The
three groups of SRAMs have a generator each and run at the same time, so the
longest group sets the run time.

.. list-table:: Memory BIST run time
   :header-rows: 1
   :widths: 34 16 22 28

   * - SRAMs
     - Words
     - ``clk_core`` cycles
     - Source
   * - ``u_stim0``, ``u_stim1``, ``u_exp0``, ``u_exp1``, ``u_inj0``,
       ``u_inj1``
     - 512
     - 10,240
     - RTL (20 x 512)
   * - ``u_seed``
     - 256
     - 5,120
     - RTL (20 x 256)
   * - ``u_log0l``, ``u_log0h``, ``u_log1l``, ``u_log1h``
     - 512
     - 10,240
     - RTL (20 x 512)
   * - Whole test, ``ing_ready`` low from the command to the end
     -
     - 10,278 (85.6 us)
     - netlist simulation, run 19
   * - ``BIST_DONE`` read on the ring after the start command
     -
     - 10,601
     - netlist simulation, run 19
   * - Specified bound
     -
     - 40,000
     - "Lathe-RCU interface"

The whole test is the 32 cycles of the idle test, the 10,240 cycles of the
longest group and 6 cycles to finish and clear. The later read of
``BIST_DONE`` adds the ring's handshake and the poll interval of the
simulation's ring master. All 11 SRAMs passed in that simulation.

Views and modes
---------------

``make views`` writes the hand-off views of the final database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``lathe_rcu.gds``
     - Layout, with the SRAM layouts merged in
   * - ``lathe_rcu.lef``
     - Abstract: size, pins, taps and the obstruction on Metal1 to TopMetal1
   * - ``lathe_rcu_slow.lib``, ``lathe_rcu_typ.lib``, ``lathe_rcu_fast.lib``
     - Timing models, one corner each, from the functional constraints without
       the input driver and with zero source latency, on sign-off's extraction
       of that corner
   * - ``lathe_rcu.v``
     - Netlist, with the antenna diodes that the SPEF names
   * - ``lathe_rcu_slow.spef``, ``lathe_rcu_typ.spef``, ``lathe_rcu_fast.spef``
     - Sign-off's extraction of the netlist, one corner each
   * - ``lathe_rcu_func.sdc``, ``lathe_rcu_shift.sdc``, ``lathe_rcu_bist.sdc``
     - Constraints, one for each mode, each standing alone

.. list-table:: Modes
   :header-rows: 1
   :widths: 22 24 10 10 34

   * - SDC
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Use and port budgets
   * - ``lathe_rcu_func.sdc``
     - ``clk_core`` 8.333 ns, ``clk_ring`` 50 ns
     - 0
     - 0
     - Pattern traffic. 3.3 ns for responses, stimulus, flags and test ports,
       4.2 ns for ingress and egress, 22 ns for the ring
   * - ``lathe_rcu_bist.sdc``
     - as in ``func``
     - 0
     - 0
     - Memory BIST, with the SRAMs' BIST enable left free. Budgets as in
       ``func``
   * - ``lathe_rcu_shift.sdc``
     - both 20 ns
     - 1
     - free
     - Scan shift and capture at 20 ns. 8 ns for every port, ``scan_en``
       against both clocks

Each SDC gives its port delays from the mean clock arrival of the block, as
described under Clocks, through ``-reference_pin`` on the register clock pin
nearest that mean, and propagates the clocks. It bounds the crossings between
the two clocks and the reset paths with maximum delays, each with its reason
as a comment. Each SDC was read back in a fresh OpenROAD session with the
views alone (``make views-check``): every command matched its objects and no
endpoint was left unconstrained (run 19). Use the SDC of a mode with the
netlist and SPEF to time the block alone, or to time across it flat.

The Liberty models are the functional view. They have no arcs for
``scan_en`` and ``test_mode``, which the functional constraints hold
constant, and only recovery arcs for the resets. Shift and memory BIST at the
chip level are therefore timed with the netlist, the SPEF and the SDC of the
mode. Time the models with propagated clocks, since with ideal clocks the
timer drops their clock-tree delay.

The models leave out the block's 5% on-chip variation and the slew that the
input driver puts on ``clk_core``, so they are optimistic against the block's
own timing. ``make views-arcs`` compares them with the block on sign-off's
extraction, at the worst pin of each port (run 19).

.. list-table:: Model against block, slow corner, run 19 (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Model
     - Block
     - Difference
   * - ``resp_data`` setup
     - -0.586
     - -0.496
     - -0.089
   * - ``resp_data`` hold
     - 1.489
     - 1.706
     - -0.217
   * - ``ing_data`` setup
     - -0.632
     - -0.491
     - -0.141
   * - ``egr_ready`` setup
     - 0.891
     - 1.113
     - -0.222
   * - ``ing_ready`` clock to output, max
     - 3.470
     - 3.767
     - -0.297
   * - ``ing_ready`` clock to output, min
     - 3.348
     - 3.292
     - +0.056
   * - ``flag_valid`` clock to output, max
     - 3.054
     - 3.329
     - -0.274
   * - ``flag_valid`` clock to output, min
     - 2.981
     - 2.941
     - +0.039
   * - ``egr_valid`` clock to output, max
     - 3.366
     - 3.574
     - -0.207
   * - ``egr_valid`` clock to output, min
     - 3.246
     - 3.119
     - +0.127
   * - ``stim_valid`` clock to output, max
     - 3.457
     - 3.752
     - -0.295
   * - ``ring_out`` clock to output, max
     - 2.456
     - 2.644
     - -0.188

The setup and hold figures leave out the constraints' clock uncertainty, and
each is the worst pin of its bus. On the buses the largest difference is
-0.089 ns for ``resp_data`` setup, -0.254 ns for ``resp_data`` hold and
-0.143 ns for ``ing_data`` setup. 44 ``ing_data`` pins have no setup path in
the block or in the model. At typical the differences are at most 0.162 ns
and at fast at most 0.104 ns. Each output has one clock-to-output arc in the
model, so its minimum is later than the block's earliest output by up to
0.127 ns at slow (``egr_valid``), which is optimistic for hold at your
registers. Derate the arcs by your own on-chip variation, or time the block
flat with the netlist and SPEF where the margin matters. Timed on the views'
own SPEF without the driving cell and the derates, the block and the model
agree within 0.006 ns at every pin.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 56 28 16

   * - Limit
     - Figure
     - Run
   * - The Liberty models leave out the block's 5% on-chip variation and the
       ``clk_core`` driver slew (see Views and modes).
     - up to 0.30 ns early on clock to output at slow
     - run 19
   * - The kit ships the SRAMs' fast model at -55 C only, so the fast corner
       pairs it with the standard cells at -40 C.
     -
     - all runs
   * - The SRAM clock pins do not lead their registers by the planned 0.3 ns,
       and hold buffers carry the rest of the SRAM input hold. Hold inside the
       block was signed off with 0.05 ns hold uncertainty and 5% OCV. If your
       clock needs a larger hold uncertainty, time the block flat with it.
     - Lead 0.127 to 0.620 ns at slow and -0.002 to 0.320 ns at fast.
       Worst hold +0.045 ns at fast.
     - run 19
   * - DRC at sign-off ran the kit's main decks only. The extra rules were not
       run on the final layout, because two of their decks had not finished
       after two hours on run 10. Your chip-level DRC with the extra rules is
       the first to cover them on this layout.
     - 0 markers with the main decks
     - run 19
   * - Sign-off's antenna check reads the SRAMs as their LEFs and leaves out
       the metal inside their pins. The project's own stricter probe of the
       kit's antenna deck, which is not a sign-off check, covers that gap.
       The flow runs it on the third ECO round's GDS and puts a diode on each
       net that it finds over the ratio (9 in run 19), then runs it again on
       the final GDS. The abstract LEF carries no antenna figures for its
       pins, so check the nets that you connect to the block on the merged
       GDS.
     - 0 gate markers in the probe of the final GDS against the kit's ratio
       of 200. 0 nets over the ratio in sign-off's check.
     - run 19
   * - The power and the static drop rest on the peak workload at the typical
       corner, with the SRAMs as abstracts in the grid. Sign-off's own count
       holds about half the SRAM access power, and the rest is added as an
       estimate from the typical Liberty, as described under Static drop. The
       clock-pin slew was judged at the typical corner only.
     - 90.82 mW, of which 18.55 mW is the added estimate. Clock-pin slew at
       most 143.2 ps.
     - run 19
   * - The scan check and the memory BIST check simulate the final netlist
       with the kit's behavioural SRAM model and cell models without delays.
       They prove the chains and the BIST connections, not timing. No ATPG was
       run, and the testbench does not exercise scan or ``test_mode``.
     - 11,263 of 11,263 flops shifted and 11 of 11 SRAMs passed. Fault
       coverage not measured.
     - run 19
   * - ``scan_en`` is timed at sign-off in ``shift`` only, with the capture
       paths at 20 ns.
     - setup +5.498 ns and hold +1.082 ns at slow, hold +0.463 ns at fast
     - run 19
   * - The share of the supply current at each tap was not measured.
     - not measured
     -
   * - The SDCs were read back at the slow corner only.
     -
     - run 19
