Lathe-RCU design review
=======================

The plan of the block was reviewed before design work began, with only the
specification and the plan to work from, and was corrected for each finding
below. The fixed plan is the one described in "Lathe-RCU specification".

.. list-table:: Findings of the review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With two fixed pattern slots, a slot behind a short pattern could be
       refilled only within N + 16 - D cycles of the pattern between.
       Patterns of 1,024, 2 and 1,024 shifts at D = 1 or 16 started the
       third pattern about 500 cycles late, breaking N + 8.
     - Serious
     - The pattern buffer is a circular store of 2,048 shifts. A shift is
       scheduled as soon as its word is written, and a word is rewritten only
       after both streams have read it.
     - Bench run ``test=mixed`` (delay 1 and 16), which reports the pattern
       overhead
   * - DR-2
     - At N = 1 and D = 16, with the host alternating two seed indices, a
       seed frame overwrote the seed of a queued pattern that had not loaded
       it yet. Whether the write was held depended on timing, not on the
       order of the beats.
     - Serious
     - A pattern uses the seed of the last seed frame ahead of its header.
       The rule that enforces this was refined in R2-5.
     - Bench run ``test=seeds``
   * - DR-3
     - A BIST start at shift 300 of a pattern, with 300 log entries waiting,
       let the sequencer play March data and left stale entries behind the
       log pointers. Egress then sent March words as fail records.
     - Serious
     - BIST starts only when the core is idle and otherwise sets
       ``BIST_REFUSED``. It ends with the same clear as a core reset.
     - Bench run ``test=bist``
   * - DR-4
     - A core reset between the two words of seed 9 left a torn seed. The
       host sent the patterns again but not seed 9, and every pattern naming
       it ran with wrong masks.
     - Serious
     - Each seed has a valid bit, set by a complete seed frame and cleared
       by a core reset. A header that names an invalid seed is counted in
       ``INVALID_SEED_COUNT``, and its pattern is played with all bits
       masked.
     - Bench run ``test=core_reset``
   * - DR-5
     - A ring reset alone at shift 100 of a pattern at D = 12 applied the
       default D in mid-pattern, and about 900 shifts were compared with the
       wrong responses.
     - Serious
     - The core applies D only while no pattern is in either stream, and
       latches the site enables and mask settings at the start of each
       pattern in the compare stream.
     - Bench run ``test=ring_reset``, which also sweeps a pattern's start
       across ``SITE_ENABLE`` and ``MASK_DISABLE`` writes at D = 16 and
       D = 1
   * - DR-6
     - In ``shift`` at 20 ns, ``ring_out`` with its 22 ns budget had
       20 - 22 - 0.25 - 0.43, about -2.7 ns.
     - Serious
     - All ports have 8 ns in ``shift``, as the specification's limits give.
     - The sdc check of sign-off in ``shift``
   * - DR-7
     - A strip of three 512x32 macros and one 512x16 macro needed 2,619 um,
       which a 1.6:1 outline at 50% utilization reaches only above 0.665 mm2
       of cells. The queue depth alone moved the cell area across that line.
     - Serious
     - No strip is longer than two 512x32 and two 512x16 macros with their
       halos and corridors (2,396 um, reached above 0.316 mm2 of cells), and
       ``u_seed`` moved into the logic band. Setting the queue depth from the
       fail rate instead was not taken up, because the specification sets it
       from the cell count within 2 to 6.
     - Floorplan figures and macro fit in the placement record
       (``runs/placement_timing.rst``), checked in CI by the floorplan check
   * - DR-8
     - Metal5 runs east to west over the macros, so TopMetal1 was the only
       layer across a strip from north to south. One 20 um trunk a tap
       dropped 19 mV, the whole 1.6% budget, while 400 to 550 nets also had
       to cross.
     - Serious
     - Signal routes cross the strips in lined-up corridors on Metal2 and
       Metal4. TopMetal1 goes to the grid first, with trunks of at least
       40 um and about 12% of the layer a rail, and the drop is shared out
       by layer.
     - Congestion of the first global route (``runs/global_route.rst``) and
       the via-stack experiment (``runs/grid_via_stacks.rst``). Sign-off's IR
       check on run 19's final database: 1.25% on VDD and 1.12% on VSS at
       peak power, 90.82 mW with the SRAM access power
       (``runs/routed_run19.rst``).
   * - DR-9
     - Six stages from the injection read address to R3 put the compare read
       two cycles ahead of the stimulus read at D = 1, and a word could be
       freed before the stimulus stream had read it.
     - Minor
     - Shifts are scheduled ahead by the depth of the compare pipeline, and
       a word is free only when both streams have read it.
     - Bench runs ``test=mixed`` (delay 1, with patterns of 1 and 2 shifts) and
       ``test=backpressure``
   * - DR-10
     - The reset synchronizer holds the ring in reset for two edges after
       ``rst_ring_n`` rises. Shifts at those edges were lost, and the chain
       was off by two bits.
     - Minor
     - The ring takes its first shift at the third ``clk_ring`` edge after
       ``rst_ring_n`` rises.
     - Bench run ``test=ring_reset``
   * - DR-11
     - The SRAM input hold at the slow corner, 0.85 ns (address) to 1.03 ns
       (data and mask) against about 0.3 ns of clock-to-output, had no
       budget.
     - Minor
     - The macro clocks run about 0.3 ns early, and delay cells at the pin
       edge close the rest. Both are counted in the cell budget and the
       channel area.
     - Hold after the clock tree, run 5 (``runs/scan_clock_tree.rst``):
       +0.054 ns at slow and +0.045 ns at fast with placement parasitics.
       Sign-off's hold check on run 19's final database: +0.223 ns at slow
       and +0.045 ns at fast. The SRAM clock lead there is -0.002 ns to 0.320 ns at fast and 0.127 ns to 0.620 ns at slow,
       not the planned 0.3 ns (``make sram-clock``,
       ``runs/routed_run19.rst``).
   * - DR-12
     - The SRAM read path was stated without the setup of the capture
       register. The 6.95 ns derated access, 0.45 ns setup and 0.25 ns
       uncertainty leave about 0.7 ns, not 1.2 ns.
     - Minor
     - The budget is restated, with the capture register at the macro pin
       edge and no logic between.
     - SRAM read paths of placement runs 3 and 4
       (``runs/placement_timing.rst``)
   * - DR-13
     - Each of the 32 source flops of the lane copies drove 16 loads over
       1.4 mm, a fanout of 16 against the kit's limit of 8.
     - Minor
     - The fan-out stage has one buffer level.
     - Lane-copy fanout in the placed database (``runs/synthesis.rst``), and
       sign-off's electrical check on run 19's final database (worst fanout
       4 against the limit of 8, and no pin over its slew, capacitance or
       fanout limit in any mode or corner)
   * - DR-14
     - ``sg13g2_slgcp_1`` is on the flow platform's do-not-use list, while
       ``rcu_clock_gate`` instantiates it.
     - Minor
     - The wrapper instantiates the cell directly, the flow keeps it
       unsized, and the gating checks are timed.
     - Clock-gate count in the synthesized and placed netlists
       (``runs/synthesis.rst``). Sign-off's timing of the 200 gate enables on
       run 19's final database: setup +0.646 ns at slow, hold +0.174 ns at
       fast.

A second reading of the plan, in which nothing was run, found five more
cases. Each of them held for the plan as it stood, and each is settled in
"Lathe-RCU interface", in the section named in its row.

.. list-table:: Cases of the second reading
   :header-rows: 1
   :widths: 6 34 40 20

   * - ID
     - Case
     - Fix
     - Covered by
   * - R2-1
     - A core reset in mid-pattern left ingress decoding the remaining data
       beats of the cut pattern as headers.
     - Every beat carries its type in bits 127:124. A data beat with no open
       pattern is discarded and counted in ``FRAME_ERROR_COUNT`` (section
       "Ingress beats").
     - Bench run ``test=core_reset``
   * - R2-2
     - An asynchronous reset of one domain could corrupt a word crossing to
       the other. A ring update was copied while ``rst_ring_n`` fell, or the
       status was copied while ``rst_core_n`` fell.
     - Both directions cross from holding registers without reset, which
       change only while no transfer is pending. The ring's reset values
       follow as a new transfer (sections "Ring" and "Where requests meet").
     - Bench run ``test=ring_reset`` (the site-enable case), crossings check of
       sign-off
   * - R2-3
     - A memory BIST could start over an accepted beat, or over a failure
       still in the compare pipeline.
     - On the start command ``ing_ready`` falls first, and the core waits 32
       cycles before it tests for idle (section "Memory BIST").
     - Bench run ``test=bist``
   * - R2-4
     - The peak-power workload could meet its description with almost no
       data switching, with a zero seed and constant data.
     - The workload uses random stimulus, expected data, seeds and injection
       bits, with responses that are the complement of the expected data.
       ``MASK_DISABLE``, a ring setting applied at the lane's compare after
       the mask copies, makes every bit fail while the mask generator still
       runs (sections "Stimulus, responses and flags" and "Ring").
     - Bench run ``test=workload``, power run of sign-off
   * - R2-5
     - Rewriting a seed index between short patterns broke N + 8 under the
       old rule, which held a seed write while a queued header named it.
     - The header's queue entry copies its seed and valid bit at acceptance,
       and a seed write waits only for that copy (sections "Seeds" and
       "Where requests meet").
     - Bench run ``test=seeds``
