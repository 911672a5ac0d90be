Lathe-RCU interface
===================

This guide gives what you see at the ports and in the ring registers of
``lathe_rcu``: the signals, the frame formats of the ingress, the fail-log
entry, the ring register map, what each reset does, and the outcome wherever
two requests meet on one address or resource. It is written so that you can
verify the block from it.

All core ports are timed to the rising edge of ``clk_core``. In this guide,
"cycle t" is the interval after rising edge t, in which an output driven by a
register clocked at edge t is seen, and an input is "sampled at edge t" when a
register takes it at that edge.

Ports
-----

The ports are listed in their order along the south edge, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_ring``
     - in
     - 1
     - Ring clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously
   * - ``ring_in``
     - in
     - 1
     - Serial data into the ring chain
   * - ``ring_shift``
     - in
     - 1
     - Shift the chain by one bit at the next ``clk_ring`` edge
   * - ``ring_capture``
     - in
     - 1
     - Load the addressed register into the chain's data field
   * - ``ring_update``
     - in
     - 1
     - Write the chain's data field to the addressed register
   * - ``ring_out``
     - out
     - 1
     - Serial data out of the ring chain (chain bit 0)
   * - ``ing_valid``
     - in
     - 1
     - An ingress beat is offered
   * - ``ing_ready``
     - out
     - 1
     - The block accepts the offered beat at this edge
   * - ``ing_data``
     - in
     - 128
     - Ingress beat (formats below)
   * - ``clk_core``
     - in
     - 1
     - Core clock, 120 MHz (8.333 ns)
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``stim_valid``
     - out
     - 1
     - ``stim_data`` holds a scheduled shift
   * - ``stim_data``
     - out
     - 16
     - Stimulus word of one shift, one bit per scan channel; 0 when
       ``stim_valid`` is low
   * - ``resp_data``
     - in
     - 256
     - Compactor outputs; bit 16c + s is channel c of site s
   * - ``flag_valid``
     - out
     - 1
     - ``flag_fail`` belongs to a compared shift
   * - ``flag_fail``
     - out
     - 16
     - Bit s is set when enabled site s failed that shift; 0 when
       ``flag_valid`` is low
   * - ``egr_valid``
     - out
     - 1
     - A fail-log entry is offered to the host DMA
   * - ``egr_ready``
     - in
     - 1
     - The host takes the offered entry at this edge
   * - ``egr_data``
     - out
     - 64
     - Fail-log entry (format below); 0 when ``egr_valid`` is low
   * - ``test_mode``
     - in
     - 1
     - Test mode: bypasses the reset synchronizers; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs; tied to 0 until the chains are stitched

Both valid/ready interfaces transfer a beat at a rising edge where valid and
ready are both high. ``ing_ready`` depends only on the block's state, never on
``ing_valid`` or ``ing_data`` in the same cycle. Once ``egr_valid`` is high it
stays high, with ``egr_data`` unchanged, until the entry is taken.

Stimulus, responses and flags
-----------------------------

Each scheduled shift appears for one cycle on ``stim_data`` with
``stim_valid`` high. The response of the devices to the shift seen in cycle t
must be on ``resp_data`` when the block samples it at edge t + D, where D is
the compare delay (1 to 16, ring register ``CONTROL``). That sample is
registered at the pins (R1), moved into its lane (R2), compared and masked
(R3), and driven on the flag pins from edge t + D + 3 (R4). Counting the
sampling edge as the first, the flag latency is four cycles.

``flag_valid`` is high in exactly the cycles that carry the result of a
scheduled shift. For site s and channel c of that shift, the fail bit is

    fail[s][c] = (resp_data[16c + s] xor expected[c]) and not mask[c]

and ``flag_fail[s]`` is the OR of the 16 fail bits of site s, forced to 0 when
the site is disabled for the pattern.

The mask of a pattern whose seed was invalid is all ones, so that pattern
never fails. Otherwise, with ``MASK_DISABLE`` set for the pattern, the mask
is all zeros. Otherwise the mask comes from the mask generator described
below.

Mask generator
--------------

The mask generator mirrors the devices' decompressor: a 64-stage ring
generator with eight injectors, one every eight stages, and a 16-output phase
shifter of 3-input XOR gates, as described in "Test Compression Bandwidth
Management in SoC Designs" (thesis), Chapter 2, Section 2.2 "Test data
compression". Its state is S[63:0]. One step with injection bits I[7:0] gives
the next state S' as follows, for every i from 0 to 63, with indices taken
modulo 64:

    S'[i] = S[i - 1] xor F[i] xor J[i]

where F[19] = S[16], F[35] = S[51], F[38] = S[13] and F[i] = 0 elsewhere, and
J[8j] = I[j] for j from 0 to 7 and J[i] = 0 elsewhere. The characteristic
polynomial of this transition is a primitive polynomial of degree 64.

Mask bit c is

    mask[c] = S[(4c + 1) mod 64] xor S[(4c + 22) mod 64] xor S[(4c + 45) mod 64]

At a pattern's start S is loaded with the pattern's 64-bit seed. For shift k
(k from 0 to N - 1), S is stepped with that shift's injection bits, and the
mask of shift k is taken from the state after the step. A mask bit of 1 masks
the channel (the bit is unknown and is not compared).

Ingress beats
-------------

Every beat carries its type in ``ing_data[127:124]``. Unused bits should be
zero and are ignored.

.. list-table:: Beat types
   :header-rows: 1
   :widths: 15 15 70

   * - Type
     - Beat
     - Contents
   * - 4'h1
     - Header
     - ``[10:0]`` length N (1 to 1,024 shifts), ``[22:16]`` seed index
       (0 to 127), ``[63:32]`` pattern number
   * - 4'h2
     - Data
     - Two shifts. Shift 2i: ``[15:0]`` stimulus, ``[31:16]`` expected data,
       ``[39:32]`` injection bits. Shift 2i + 1: ``[55:40]`` stimulus,
       ``[71:56]`` expected data, ``[79:72]`` injection bits
   * - 4'h3
     - Seed
     - ``[31:0]`` one seed word, ``[38:32]`` seed index, ``[40]`` word
       select (0 for seed bits 31:0, 1 for seed bits 63:32)

A pattern is one header followed by ceil(N / 2) data beats. For an odd N the
second shift of the last data beat is ignored. A seed frame is two seed beats
of the same index, word 0 then word 1.

Ingress discards a beat, and counts it in ``FRAME_ERROR_COUNT``, when:

- its type is none of the three above;
- it is a data beat and no pattern is open (after a core reset, ingress
  therefore drops the rest of a cut pattern and decodes the next header or
  seed beat correctly);
- it is a header or seed beat while a pattern still expects data beats;
- it is a header with N = 0 or N above 1,024 (its data beats are then
  discarded as well, since no pattern is open).

Seeds
~~~~~

The seed store holds 128 seeds of 64 bits, each with a valid bit. Word 0 of a
seed frame clears the seed's valid bit. Word 1 sets it when the previous seed
beat was word 0 of the same index; any other word 1 is written and leaves the
seed invalid. A core reset clears every valid bit.

When a header enters the header queue, the seed that it names and that
seed's valid bit are copied into its entry. A pattern therefore uses the seed
written by the last complete seed frame ahead of its header, whatever is
written afterwards. A header that names an invalid seed is counted in
``INVALID_SEED_COUNT``, and its pattern is played with every bit masked. A
header is counted in ``INVALID_SEED_COUNT``, and a discarded beat in
``FRAME_ERROR_COUNT``, when ingress decodes it, which for a beat that waits in
ingress is once the header ahead of it has entered the queue.

Throughput
~~~~~~~~~~

The sequencer holds up to four headers whose patterns have not yet started
(their seed reload not begun). Ingress itself holds up to two more beats,
which wait there for a queue entry or a free buffer word. The pattern buffer
holds 2,048 shifts (1,024 words of two shifts), and a pattern starts on a
word boundary. A data beat is written only when the word that it replaces has
been read by both the stimulus and the compare stream.

When ``RUN`` is set and the controller offers beats without gaps, a pattern
of N shifts takes at most N + 8 cycles: eight cycles of seed reload with
``stim_valid`` low, then N cycles with ``stim_valid`` high. This holds for
any mix of pattern lengths, at any compare delay, and with seed frames
between the patterns. The one exception is the first pattern after a change
of ``DELAY``, which starts only once both streams are empty. If a shift's data beat has not arrived in time, ``stim_valid``
is low for that cycle and the shift follows later.

Fail capture, fail log and egress
---------------------------------

Each enabled site with a nonzero fail vector for a shift writes one entry
into its fail-capture queue of ``FAIL_QUEUE_DEPTH`` entries. An entry that
arrives while the queue holds ``FAIL_QUEUE_DEPTH`` entries is dropped, even if
the arbiter takes an entry from that queue in the same cycle, and the site's
``DROP_COUNT`` advances (saturating at 65,535).

An entry joins its site's queue at the edge that drives its flag. The
fail-log arbiter moves one entry in every cycle in which a queue holds an
entry and the log has room, by round robin over the non-empty queues,
starting at site 0 after a reset and continuing after the last site served.
It stops while the log holds 1,024 entries. Entries of one site reach the
log in the order of their shifts. The order between sites follows the round
robin.

Egress sends the log in order, one entry per cycle while ``egr_ready`` is
high. No entry is lost: every failing shift of an enabled site is either
sent or counted in ``DROP_COUNT``, until that count saturates.

.. list-table:: Fail-log entry (``egr_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[15:0]``
     - Fail vector: bit c is the fail bit of channel c
   * - ``[25:16]``
     - Shift index k within the pattern (0 to 1,023)
   * - ``[29:26]``
     - Site s
   * - ``[31:30]``
     - 0
   * - ``[63:32]``
     - Pattern number from the header

Ring
----

The ring is a 40-bit chain clocked by ``clk_ring``: ``[31:0]`` data,
``[38:32]`` register address, ``[39]`` write. At each rising edge of
``clk_ring`` exactly one of these acts, in this priority:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Input high
     - Action at the edge
   * - ``ring_update``
     - If chain bit 39 is set, the register at the chain's address takes the
       data field. The chain is unchanged.
   * - ``ring_capture``
     - The data field takes the value of the register at the chain's
       address. Address and write bit are unchanged.
   * - ``ring_shift``
     - The chain shifts one bit towards ``ring_out``: bit i takes bit i + 1
       and bit 39 takes ``ring_in``.

``ring_out`` is chain bit 0, driven by its register. To write a register, you
shift in the 40 bits {1, address, data}, data bit 0 first, and give one update
edge. To read one, you shift in {0, address, any data}, give one capture edge,
and then read ``ring_out`` before each of the next 32 shift edges, data bit 0
first. Unmapped addresses read as 0, and writes to them or to read-only
registers are ignored.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x0000_0000
     - ``[0]`` RUN, ``[1]`` MASK_DISABLE, ``[11:8]`` DELAY (D - 1),
       ``[16]`` BIST_START (write 1 to request memory BIST; reads 0)
   * - 0x01
     - ``SITE_ENABLE``
     - rw
     - 0x0000_FFFF
     - ``[15:0]`` bit s enables site s
   * - 0x10
     - ``STATUS``
     - ro
     - 0
     - ``[0]`` RUNNING (a pattern is in a stream), ``[1]`` IDLE,
       ``[2]`` BIST_BUSY, ``[3]`` BIST_DONE, ``[4]`` BIST_PASS,
       ``[5]`` BIST_REFUSED, ``[6]`` CONFIG_LOADED
   * - 0x11
     - ``BIST_FAIL``
     - ro
     - 0
     - Bit m set when macro m failed: 0 ``u_stim0``, 1 ``u_stim1``,
       2 ``u_exp0``, 3 ``u_exp1``, 4 ``u_inj0``, 5 ``u_inj1``, 6 ``u_seed``,
       7 ``u_log0l``, 8 ``u_log0h``, 9 ``u_log1l``, 10 ``u_log1h``
   * - 0x12
     - ``INVALID_SEED_COUNT``
     - ro
     - 0
     - ``[15:0]`` headers queued with an invalid seed, saturating
   * - 0x13
     - ``FRAME_ERROR_COUNT``
     - ro
     - 0
     - ``[15:0]`` beats discarded by ingress, saturating
   * - 0x14
     - ``PATTERN_COUNT``
     - ro
     - 0
     - ``[31:0]`` patterns whose compare stream has ended, wrapping
   * - 0x15
     - ``LOG_LEVEL``
     - ro
     - 0
     - ``[10:0]`` entries in the fail log
   * - 0x20 + s
     - ``DROP_COUNT`` (site s)
     - ro
     - 0
     - ``[15:0]`` entries of site s dropped at a full queue, saturating

Bits that no field names read as 0.

The status registers are a copy of the core's state that the ring refreshes
continuously. ``IDLE`` is set when no header is queued or playing, the
pattern buffer, the compare pipeline, every fail-capture queue and the fail
log are empty, and ingress and egress hold no beat. ``BIST_BUSY`` is set
while the March test runs, from its start after the idle test to its end,
and never for a refused start. ``CONFIG_LOADED`` is set once the core holds
its first copy of the ring registers after a core reset, and only a core
reset clears it.

Configuration reaches the core through a handshake that carries one transfer
at a time. When a write's update edge comes at least 16 ``clk_ring`` periods
after the previous update edge and after the release of both resets, no
earlier transfer is pending, and the written value takes effect in the core
within two ``clk_ring`` periods of its update edge, whatever the phase of the
two clocks. A write that shifts in its whole command after the previous update
edge always meets the first condition. Such a ``BIST_START`` write has
``ing_ready`` low no later than two ``clk_ring`` periods and three ``clk_core``
cycles after its update edge. An update edge that comes sooner, such as a
repeated update or one while the core fetches its fresh copy after a reset,
can find a transfer pending. The value then follows that transfer and takes
effect no later than eight ``clk_ring`` periods after its update edge, and a
value written while the core is in reset takes effect no later than eight
periods after the release. A status register shows the core's state with a
lag of at most eight ``clk_ring`` periods. The core applies ``DELAY`` only
while no pattern is in either stream, and a pending change holds the next
pattern start until then. ``RUN`` is sampled when a pattern starts in the
stimulus stream, and ``MASK_DISABLE`` and ``SITE_ENABLE`` when the same pattern
starts in the compare stream (at most 16 cycles later). Each pattern keeps
those values for all of its shifts. With ``RUN`` clear, the pattern in
progress finishes and no new one starts. Two ``BIST_START`` writes less than
eight ``clk_ring`` periods apart can give one start command.

A core reset loses no write whose update edge comes after ``rst_core_n``
falls, ``BIST_START`` included, and every transfer reaches the core once. A
``BIST_START`` whose update edge comes less than eight ``clk_ring`` periods
before ``rst_core_n`` falls can also run after the release. A start that the
core has taken before the reset (``ing_ready`` low) never runs again. A ring
reset can cancel a write whose update edge came less than eight ``clk_ring``
periods before ``rst_ring_n`` fell. The reset values follow in any case.

Memory BIST
-----------

A ``BIST_START`` write asks for a March C- test of all 11 macros, through
both ports of each. On the command, ingress stops accepting beats
(``ing_ready`` low), and after 32 ``clk_core`` cycles, in which an accepted
beat is written and a compare in flight reaches its queue, the core tests
``IDLE``. If it is not idle, the BIST is refused: ``BIST_REFUSED`` is set and
ingress resumes, with the traffic intact. If it is idle, the BIST runs, with
``ing_ready``, ``egr_valid``, ``stim_valid`` and ``flag_valid`` low, and ends
within 40,000 ``clk_core`` cycles with ``BIST_DONE``, ``BIST_PASS`` and
``BIST_FAIL`` set. It then clears the core as a core reset does (traffic,
queues, log, seeds and counters), keeping the BIST results and the
configuration copy. A ``BIST_START`` that arrives while a start is being
tested or a BIST runs is ignored. An accepted start clears ``BIST_DONE``,
``BIST_PASS``, ``BIST_FAIL`` and ``BIST_REFUSED``. A refused start sets
``BIST_REFUSED`` and leaves the others as they were.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Clears all traffic: ingress framing, the header queue, the buffer
       pointers, the streams, the fail-capture queues, the fail log, egress
       and every counter and BIST result, and invalidates every seed. The
       ring registers keep their values. While the reset is asserted and
       until it has been released through the reset synchronizer,
       ``ing_ready``, ``egr_valid``, ``stim_valid`` and ``flag_valid`` are
       low. After the release the core fetches a fresh copy of the ring
       registers, and behaves as with ``RUN`` clear until it has it.
   * - ``rst_ring_n`` alone
     - Returns the ring chain to 0 and the ring registers to their reset
       values, and sends those values to the core. ``RUN`` is then clear, so the
       sequencer stops at the next pattern boundary. The core's traffic is
       otherwise untouched. The ring takes its first shift, capture or
       update at the third ``clk_ring`` edge after ``rst_ring_n`` rises.
       With ``test_mode`` high the ring acts from the first ``clk_ring`` edge
       after ``rst_ring_n`` rises.

Each reset is asserted asynchronously and released through two flip-flops of
its own clock. The first ``clk_core`` edge at which ``ing_ready`` is high
after a core reset accepts a beat normally. With ``test_mode`` high the
synchronizers are bypassed and the reset ports act directly.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - Buffer word, written by ingress and read by a stream
     - A shift is scheduled only after its word is written, so no word is
       read in the cycle that writes it. A word is rewritten only after both
       streams have read it. Ingress holds ``ing_ready`` low until then.
   * - Seed, written by a seed frame while a header naming it is queued
     - The header's copy of the seed was made when the header entered the
       header queue. A seed beat
       that arrives while that copy is being made waits (``ing_ready`` low),
       then writes. The queued pattern keeps the old seed.
   * - Fail-capture queue, written by its lane and read by the arbiter in
       one cycle
     - Both happen. A full queue drops the new entry as stated above.
   * - Fail-log entry, written by the arbiter and read by egress
     - Egress reads only entries written in an earlier cycle. Write and read
       of different entries go on in the same cycle.
   * - Ring register, written by an update while the core copies it
     - The core's copy is taken from a holding register that changes only
       while no transfer is pending. A later update is sent after the
       pending transfer ends, so the last value written always arrives.
   * - Ring register, reset while the core copies it
     - The holding register has no reset, so the copy is whole. The reset
       values follow as a new transfer.
   * - Status copy, while ``rst_core_n`` falls
     - The ring keeps its last complete copy until the core sends again.
   * - BIST start against traffic
     - As in the memory BIST section: accepted beats and compares in flight
       complete before the idle test, and a refusal leaves traffic intact.
