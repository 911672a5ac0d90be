Lathe-RCU specification
=======================

Lathe-RCU is the scan-response compare unit of the tester channel card. The
card tests 16 identical devices (sites) at once through their compressed-scan
channels. Each cycle the block sends one 16-channel stimulus word to the
formatter, takes back the 16 compactor outputs of each site, masks the unknown
bits, compares the rest with expected data, raises a fail flag for each site
and queues the failing cycles into a fail log that the host reads by DMA.

The block is one flat module, ``lathe_rcu``, in IHP SG13G2 at 120 MHz. It
contains about 32,000 standard cells and 11 two-port SRAMs. The ports, frame
formats, ring registers and the effect of each reset are specified in
"Lathe-RCU interface", which you should keep at hand while reading this guide.

Data flow
---------

Pattern buffer
~~~~~~~~~~~~~~

The pattern-memory controller writes patterns over the 128-bit ingress. A
pattern is a header beat followed by ceil(N / 2) data beats, where N is its
number of shifts (1 to 1,024). A data beat carries two shifts and writes one
word into each of three SRAM pairs in the same cycle. The pairs hold the
stimulus (16 bits a shift), the expected data (16 bits a shift) and the mask
injection bits (8 bits a shift).

Together the three pairs form the pattern buffer. It is a circular store of
1,024 words, or 2,048 shifts, and holds two patterns of 1,024 shifts or more
patterns of fewer shifts, each starting on a word boundary. Headers wait in a
queue of four entries in the sequencer. Ingress writes a word only after both
streams described below have read its previous contents, and holds
``ing_ready`` low until then.

Schedule and streams
~~~~~~~~~~~~~~~~~~~~

The sequencer schedules each shift once, as soon as its word has been
written, and plays the schedule as two streams. The stimulus stream reads one
shift a cycle and drives ``stim_data`` with ``stim_valid``. The compare stream
replays the same schedule D cycles later, where D is the compare delay (1 to
16, set through the ring). The expected data and the mask of a shift therefore
reach the lanes together with the response that the devices return for it.
The compare stream reads the expected data and the injection bits, steps the
mask generator and loads each lane's copy of the expected and mask words.

The schedule is made at least as many cycles ahead of ``stim_data`` as the
compare pipeline is deep. The compare reads are then issued in time even at
D = 1. If ingress falls behind, a shift is scheduled late. ``stim_valid`` is
then low for that cycle, and the compare stream leaves the same cycle empty.

Mask generator and seeds
~~~~~~~~~~~~~~~~~~~~~~~~

The mask generator mirrors the decompressor of the devices. It is a 64-stage
ring generator of a primitive degree-64 polynomial with eight injectors, one
every eight stages, followed by a 16-output phase shifter of 3-input XOR
gates, as described in "Test Compression Bandwidth Management in SoC Designs"
(thesis), Chapter 2, Section 2.2 "Test data compression". It gives one mask
bit for each compactor channel, shared by all sites. The transition and the
phase-shifter taps are given in "Lathe-RCU interface", section "Mask
generator".

The host loads seeds with seed frames into ``u_seed``, which holds 128 seeds
of 64 bits, each with a valid bit. A header names its seed by index. When the
header is accepted, the seed and its valid bit are copied into the header's
queue entry. A pattern uses the seed of the last complete seed frame ahead of
its header. Between patterns both streams pause for eight cycles, in which
the mask generator is loaded with the next pattern's seed. A pattern whose
seed was invalid is played with all bits masked.

Response path
~~~~~~~~~~~~~

The response path has four register stages, which make up the whole
fail-flag budget.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Stage
     - Placed
     - Holds
   * - R1
     - beside the response pins, in pin order
     - ``resp_data`` as received
   * - R2
     - in the lane
     - the 16 responses of the site, after the transposition
   * - R3
     - in the lane
     - 16 fail bits, masked and compared, and their OR
   * - R4
     - beside the flag pins
     - ``flag_fail`` and ``flag_valid``

The response bus is interleaved by site, while a lane needs the 16 channels
of its own site. Each lane gathers its responses from every 16th R1
flop across the response pins, and this transposition is given the whole cycle
from R1 to R2. The mask and expected words are already in the lane copies
when the response reaches R2, because the compare stream runs from the
schedule and not from the response.

Fail capture and egress
~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes a failing cycle (its fail vector, the shift index and the
pattern number) into its fail-capture queue of ``FAIL_QUEUE_DEPTH`` entries.
A full queue drops the new entry and advances the saturating drop counter of
the site. The fail-log arbiter takes at most one entry a cycle, by round robin
over the 16 queues, and writes it with the site number into the fail log. The
log is a FIFO of 1,024 entries of 64 bits in four SRAMs.

Egress reads the log in order and sends each entry to the host DMA. A
prefetch buffer covers the SRAM read latency, and egress can send one entry a
cycle while ``egr_ready`` is high. When the log is full the arbiter stops and
the queues fill, so entries are dropped and counted rather than lost silently.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``lathe_rcu``
     - Top level with the pin registers R1 and R4, and the clock and reset
       wrappers
   * - ``rcu_sequencer``
     - Header queue, shift schedule, stimulus and compare streams, buffer
       pointers, seed reload and run control. This is the one control-heavy
       unit.
   * - ``rcu_ingress``
     - Beat decoding, buffer and seed writes, seed valid bits and
       ``ing_ready``
   * - ``rcu_mask_gen``
     - Ring generator, injectors and phase shifter
   * - ``rcu_lane`` (16)
     - Expected and mask copies, compare, site enable, fail flag, fail-capture
       queue and drop counter
   * - ``rcu_fail_arbiter``
     - Round robin over the 16 queues and the fail-log write pointer
   * - ``rcu_egress``
     - Fail-log read pointer, prefetch buffer and the ``egr_*`` handshake
   * - ``rcu_mbist``
     - March test of all 11 macros through both BIST ports of each, with an
       address and data generator beside each group of macros
   * - ``rcu_ring``
     - Configuration register ring in the ``clk_ring`` domain, and the
       handshake that carries its registers and commands to the core and the
       status back
   * - Wrappers
     - ``rcu_sram_2p_512x32``, ``rcu_sram_2p_512x16``, ``rcu_sram_2p_256x32``,
       ``rcu_clock_gate``, ``rcu_sync`` and ``rcu_reset_sync``

The next state of the ring generator closes in one cycle and is not
pipelined. The phase shifter output is registered. A fan-out stage with one
buffer level then brings the mask and expected words to the 16 lane copies,
because each of the 32 source bits has 16 loads and the kit limits fanout
to 8. The lane copies must be kept as separate registers through synthesis.
Merged copies would bring back the fan-out of 16 mask bits to 256 compare
bits.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 18 20

   * - Instances
     - Macro
     - Words x bits
     - Size (um)
     - Contents
   * - ``u_stim0``, ``u_stim1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32
     - 685.49 x 219.77
     - Stimulus, buffer words 0 to 511 and 512 to 1,023
   * - ``u_exp0``, ``u_exp1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32
     - 685.49 x 219.77
     - Expected data, same words
   * - ``u_inj0``, ``u_inj1``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 512 x 16
     - 402.61 x 219.77
     - Injection bits, same words
   * - ``u_seed``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 x 32
     - 702.83 x 136.97
     - 128 seeds of two words
   * - ``u_log0l``, ``u_log0h``, ``u_log1l``, ``u_log1h``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32
     - 685.49 x 219.77
     - Fail log, entries 0 to 511 and 512 to 1,023, low and high halves

In functional mode port A writes and port B reads. The macros have no
conflict handling, and no word may be read in the cycle that writes it. The
buffer pointers keep reads behind writes and writes behind both streams, and
the log read pointer reaches only entries written in an earlier cycle.
``A_DLY`` and ``B_DLY`` are tied to 1. The BIST ports belong to
``rcu_mbist``.

Read and hold budgets
~~~~~~~~~~~~~~~~~~~~~

The SRAM figures below are read from the slow-corner Liberty model of the
512x32 macro at an assumed clock slew and output load. They are estimates
until the placed timing report replaces them.

.. list-table:: Read path at the slow corner
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - Clock period
     - 8.333
   * - Access time, 6.62 ns with the 5% derate
     - 6.95
   * - Setup of the capture register, at most
     - 0.45
   * - Setup uncertainty
     - 0.25
   * - Left for wire and clock skew (8.333 - 6.95 - 0.45 - 0.25)
     - 0.68

With about 0.7 ns left, each read port drives a register placed at the pin
edge of its macro, with no logic between them.

The input hold times of the macro at the slow corner are 0.85 ns (address) to
1.03 ns (data and mask). A register launches its data about 0.3 ns after its
clock edge. With the 0.05 ns hold uncertainty the inputs fall 0.60 ns to
0.78 ns short. The macro clock pins therefore take their clock about 0.3 ns
ahead of the registers that drive and capture them. The early clock serves
hold first, and the remaining 0.30 ns to 0.48 ns are closed with delay cells
at the pin edge, which the cell budget and the channel area allow for. The
read path gains the same 0.3 ns and then has about 1.0 ns for wire and skew.
The write side loses 0.3 ns of setup, out of a path that has most of the
period.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - Clock
     - Period in ``func`` and ``bist``
     - Period in ``shift``
     - Domain
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - 20 ns (50 MHz)
     - Everything but the ring
   * - ``clk_ring``
     - 50 ns (20 MHz), asynchronous to ``clk_core``
     - 20 ns (50 MHz)
     - Configuration ring

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% OCV derates. The clock uncertainty is 0.25 ns for setup
and 0.05 ns for hold in all modes.

Each domain has an active-low reset (``rst_core_n``, ``rst_ring_n``), asserted
asynchronously and released through ``rcu_reset_sync`` after two edges of its
own clock. With ``test_mode`` high the reset synchronizers are bypassed and
the tester controls reset directly. What a reset of one domain alone does is
given in "Lathe-RCU interface", section "Resets".

Ring registers reach the core, and status returns to the ring, through a
handshake. Each direction sends from a holding register without reset, which
changes only while no transfer is pending, and passes the request and
acknowledge through ``rcu_sync``. A reset on either side cannot tear a word
in transit, and the ring's reset values follow as a new transfer. The core
applies D only while the sequencer is idle, and latches the site enables and
mask settings at the start of each pattern in the compare stream, which is the
only stream that uses them. A write that lands between a pattern's stimulus
start and its compare start therefore applies to that pattern.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 18 12 12 46

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 8.333 ns and 50 ns
     - 0
     - 0
     - Pattern traffic
   * - ``shift``
     - both 20 ns
     - 1
     - timed
     - Scan shift through the 16 chains, and capture at the same period
   * - ``bist``
     - as in ``func``
     - 0
     - 0
     - Memory BIST started from the ring, with the BIST enable of the macros
       set

In ``shift`` the constraints leave ``scan_en`` free rather than holding it at
1. Its paths to every scan enable and clock-gate test enable are therefore
timed against its 8 ns port budget, from both clocks, together with the
capture paths at the 20 ns period. No separate capture mode is needed,
because with ``scan_en`` free the functional paths of a capture cycle at the
shift period are timed in the same mode. The
implementation flow, which times one set of constraints at the core period,
gives ``scan_en`` an input delay of 8.0 - 20.0 + 8.333 = -3.667 ns, so that
the repairs size its tree against the same required time.

In ``bist`` the core accepts the start command only when it is idle. The
rules for refusal, the run and the clear that ends it are given in "Lathe-RCU
interface", section "Memory BIST".

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan covers every flop in 16 chains, declared in the RTL as
``scan_in[15:0]`` and ``scan_out[15:0]`` and stitched by scan insertion. A
chain holds flops of one clock domain only and must not end on the first
stage of a synchronizer.

Each register bank with an enable is clocked through ``rcu_clock_gate``,
which instantiates ``sg13g2_slgcp_1`` with ``scan_en`` as its test enable.
Because the cell is on the flow platform's do-not-use list, the flow must keep
the instance as written and leave it unsized. The gating checks are timed.

Ports and budgets
-----------------

All ports lie on the south edge, in the order of "Lathe-RCU interface",
section "Ports", which follows the formatter and memory controller of the
previous card. Inputs are driven by ``sg13g2_buf_4`` and outputs see
20 fF.

The port budgets are the specification's. Each counts from the mean clock
arrival at the registers, and the insertion delay of the clock tree is not
charged to the port. Only the skew of the port register from the mean is.
The table gives what each budget leaves inside the block, before the setup or
clock-to-output time of the port register and the derate.

.. list-table::
   :header-rows: 1
   :widths: 32 16 14 14 24

   * - Interface
     - Modes
     - Budget (ns)
     - Period (ns)
     - Left inside (ns)
   * - Responses, stimulus, flags
     - ``func``, ``bist``
     - 3.3
     - 8.333
     - 8.333 - 3.3 - 0.25 = 4.78
   * - Ingress, egress
     - ``func``, ``bist``
     - 4.2
     - 8.333
     - 8.333 - 4.2 - 0.25 = 3.88
   * - Test ports
     - ``func``, ``bist``
     - 3.3
     - 8.333
     - 4.78
   * - Ring
     - ``func``, ``bist``
     - 22
     - 50
     - 50 - 22 - 0.25 = 27.75
   * - All ports
     - ``shift``
     - 8
     - 20
     - 20 - 8 - 0.25 = 11.75

The response and flag paths hold only a buffer and the R1 or R4 register, so
their 4.78 ns is spent almost entirely on wire. The 22 ns ring budget cannot be
met at the 20 ns shift period (20 - 22 - 0.25 is negative), which is why all
ports have 8 ns in ``shift``.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle with its long edge south. It is sized for
50% utilization at the start of placement, where utilization is the area of
the standard cells after scan insertion (before timing repair and the clock
tree) plus the macro area, over the core area. Until RTL freeze you compute
the outline from the area of each synthesis, and at RTL freeze it is fixed::

    A_core = (A_cells + A_macros) / 0.5
    W      = sqrt(1.6 * A_core)
    H      = A_core / W

The macro area is::

    8 x 685.49 x 219.77 = 1,205,201.10 um2    (512x32)
    2 x 402.61 x 219.77 =   176,963.20 um2    (512x16)
    1 x 702.83 x 136.97 =    96,266.63 um2    (256x32)
    A_macros            = 1,478,430.92 um2 = 1.478 mm2

With the planning estimate of 0.8 mm2 of cells, A_core = 2 x 2.278 =
4.557 mm2, which gives W = 2,700 um and H = 1,688 um.

Macro strips
~~~~~~~~~~~~

Each macro has all its signal pins on one long edge. The macros lie in
three strips across the north half of the core, listed below from west to
east. A halo of 20 um surrounds each macro, and neighbouring macros stand at
least 40 um apart. In strips 2 and 3 the gap east of the first macro is
widened to 60 um, and the two gaps are lined up into a corridor. A second
corridor of 60 um runs past the east end of strip 3, which is the longest
strip. The corridors carry the routes between the shared channel and the
logic band on Metal2 and Metal4.

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 38

   * - Strip
     - Macros
     - Pins face
     - Width with halos and corridors (um)
   * - 1
     - ``u_stim0``, ``u_log0l``, ``u_log1l``
     - south
     - 3 x 685.49 + 6 x 20 = 2,176.47
   * - 2
     - ``u_stim1``, ``u_log0h``, ``u_log1h``
     - north
     - 2,176.47 + 20 (corridor) = 2,196.47
   * - 3
     - ``u_exp0``, ``u_inj0``, ``u_inj1``, ``u_exp1``
     - south
     - 2 x 685.49 + 2 x 402.61 + 8 x 20 + 20 + 40 (corridors) = 2,396.20

Strip 1 lies at the north edge. Strip 2 faces it across a shared channel of
120 um, which holds the read and write registers of both strips. Strip 3
holds the macros of the compare stream, and its pins face the logic band. The
first corridor lies at 705.49 um to 765.49 um from the west edge of the
strips in both strip 2 and strip 3, because both begin with a 512x32 macro.

Strip 3 needs 2,396.20 um of the 2,700 um core width, which leaves 304 um.
The strips fit a 50% outline as long as W is at least 2,396.20 um, that is
for A_core of at least 2.3962^2 / 1.6 = 3.589 mm2, or A_cells of at least
3.589 / 2 - 1.478 = 0.316 mm2. This is about 40% of the estimate. A strip of
three 512x32 macros and one 512x16 macro would need
3 x 685.49 + 402.61 + 8 x 20 = 2,619.08 um, which a 50% outline reaches only
above 0.665 mm2 of cells. No strip is therefore longer than strip 3.

From the north edge the strips take a height of
20 + 219.77 + 120 + 219.77 + 40 + 219.77 + 20 = 859.31 um. This leaves 828 um
of the 1,688 um core height for the logic band.

Logic band
~~~~~~~~~~

The logic band along the south edge holds the R1 row at the response pins,
and the 16 lanes from west to east in site order across the width of the
response and flag pins. The arbiter lies above the middle of the lanes,
egress in the east and ingress in the west. ``u_seed`` lies in the band
beside the mask generator and ingress. The transposition from R1 to R2 takes
128 wires across the middle of the band on Metal3 and Metal5. This
transposition and the corridors are judged on the congestion map of the first
placement.

The south edge carries 529 signal pins, an average pitch of 2,700 / 529 =
5.1 um. The block uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip.

Clock tree
~~~~~~~~~~

``clk_core`` and ``clk_ring`` enter at their pins on the south edge. The
registers on port paths (R1, R4 and the ingress, egress and ring registers at
the pins) take their clock near the mean arrival, which the port budgets
assume. The clock pins of the SRAMs take their clock about 0.3 ns ahead of the
registers beside them, as derived under "Read and hold budgets". The tree is
built for that lead. The ECO's stronger SRAM clock buffers and the extracted
wires then move it, and the repair's hold buffers close what the lead does
not give.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The macros' ``VDD!`` and
``VDDARRAY!`` pins are connected to ``VDD``. Supply enters at five fixed taps
a rail on the north edge, where the straps of the chip end. Each tap is a
TopMetal1 pin 20 um wide, and these are the only supply pins of the block.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Rail
     - Tap centres, share of the die width from the west
     - At W = 2,700 um (um)
   * - ``VDD``
     - 5%, 25%, 45%, 65%, 85%
     - 135, 675, 1,215, 1,755, 2,295
   * - ``VSS``
     - 15%, 35%, 55%, 75%, 95%
     - 405, 945, 1,485, 2,025, 2,565

Below each tap a TopMetal1 trunk of 40 um of metal runs across the whole
core height, with regular TopMetal1 straps between the trunks. TopMetal1
wider than 30 um needs a slit (Slt.c.TM1), so each trunk is built as two
20 um stripes 3 um apart, the first centred on its tap, joined by 10 um
bridges at six heights. Metal5 straps
run east to west across the whole core and meet the Metal4 supply pins of
the macros, and Metal1 rails feed the rows. Over the macros Metal1 to Metal4
are blocked and Metal5 runs east to west, so TopMetal1 is the only layer that
crosses a strip from north to south. TopMetal1 is given to the grid first,
and signal routes cross the strips in the corridors on Metal2 and Metal4.

Peak workload
~~~~~~~~~~~~~

The peak load is all 16 sites shifting at full rate with every response bit
failing, the fail log written every cycle, egress draining and ingress
streaming. The testbench's workload run produces this case with random
stimulus, expected data, seeds and injection bits, responses that are the
complement of the expected data, and ``MASK_DISABLE`` set. All compared bits
then fail while the mask generator still switches. The activity of this run
gives the power for the IR check of sign-off.

Static drop
~~~~~~~~~~~

The specification limits static drop to 2% a rail at 1.25 times the
peak-workload power. Static drop scales with current, and the current with
power at a fixed supply, so the limit equals 2% / 1.25 = 1.6% at peak power,
or 19.2 mV at 1.2 V. The drop is shared out between the layers as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the grid
     - Share (mV)
   * - TopMetal1, from the taps southward
     - 8
   * - Metal5, spreading east and west from the trunks
     - 6
   * - Metal1, Metal2 and the via stacks
     - 5
   * - Total, against 19.2 mV
     - 19

At an estimated peak power of 100 mW the block draws 100 mW / 1.2 V = 83 mA,
taken as 85 mA a rail, or 17 mA a tap. A TopMetal1 trunk of 40 um of metal
and 1,688 um long has 0.021 ohm/sq x 1,688 / 40 = 0.89 ohm. With the tap's 17 mA
drawn evenly along it, the trunk drops 17 mA x 0.89 ohm / 2 = 7.5 mV, inside
its 8 mV share. The load is heavier in the logic band at the far end, which
the TopMetal1 straps between the trunks must make up. A first estimate needs
about 12% of TopMetal1 a rail. A single 20 um stripe would drop twice as
much, which is why each trunk has two.

Current density
~~~~~~~~~~~~~~~

Grid and via current at 1.25 times peak power must stay under 70% of the DC
limits of the technology LEF at 125 C. At the workload power that is 56% of
the LEF limits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - LEF DC limit
     - 70% of the limit
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut

At 1.25 times peak power a rail carries 1.25 x 85 = 106 mA, or 21 mA a tap.
A 20 um tap pin carries that at 1.1 mA/um, and a rail needs at least
106 / 0.98 = 109 TopVia1 cuts in all. The drop, not the current density,
therefore sets the widths of the upper layers, while the via stacks down to
the Metal1 rails must be checked cut by cut.

The power of 100 mW is an estimate. The grid is sized from the first power
run, on the activity of the workload run.

Budgets
-------

Fail flag
~~~~~~~~~

A response sampled at clock edge k gives its flag from the register clocked
at edge k + 3, which is the flag latency of four cycles that the
specification allows. The four stages are the fail-stop budget of the formatter, and a stage added
to ease timing would break it. The mask cannot be moved into a deeper
pipeline either, because the next state of the ring generator closes in one
cycle. The mask and expected words are produced ahead of time by the compare
stream instead, and the response path holds only the pin register, the
transposition, the compare and the flag register.

Pattern cycles
~~~~~~~~~~~~~~

A pattern of N shifts takes at most N + 8 cycles when the controller offers
its beats without gaps. The streams spend N cycles on its shifts and eight on
the seed reload. At ingress the pattern needs 1 + ceil(N / 2) beats, plus two
for a seed frame ahead of it, at one beat a cycle. Ingress writes two shifts a
cycle while the streams use one. It gains on the streams with each
pattern until the buffer is full, and the streams do not wait for data.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - N
     - Ingress cycles, with a seed frame
     - Stream cycles, N + 8
   * - 1
     - 1 + 1 + 2 = 4
     - 9
   * - 2
     - 1 + 1 + 2 = 4
     - 10
   * - 1,024
     - 1 + 512 + 2 = 515
     - 1,032

Standard cells
~~~~~~~~~~~~~~

The planned size is about 32,000 standard cells, estimated at 0.8 mm2 for
the outline. ``FAIL_QUEUE_DEPTH`` moves the count most. An entry holds 58
bits (16 fail bits, a 10-bit shift index and the 32-bit pattern number), so
each step of depth adds 16 x 58 = 928 flops and their read multiplexers
across the lanes. The depth may be 2 to 6 and is planned at 4. It is set at
the first synthesis to the value whose cell count comes nearest to 32,000.
For the count reached, see the run records. The delay cells that close the
SRAM hold are part of this budget.
