Release 1.1
===========

Release 1.1 of ``lathe_rcu`` is commit 70ee383, built by run 19. Run 19 was
one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of c99d4f3 with
an empty build folder (``routed_run19.rst``). Commit 70ee383 differs from
c99d4f3 only in ``README.md``, ``doc/`` and ``runs/`` (the run 19 record,
the integration notes and the review rows), so the flow, the constraints,
the RTL and the sign-off configuration are those that built the database.
Its hand-off views are those of ``make views`` on that build. Its RTL is
that of commit 69f893d, which release 1.0 does not have.

Release run
-----------

The clone of run 19 was moved to 70ee383, which changed no input of any make
target, and ``make signoff SIGNOFF_ARGS=--release`` ran on the same build,
this time with a copy of the lock beside the clone. Make rebuilt nothing and
went straight to sign-off, the strict antenna probe and the own checks,
21 minutes in all::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 176 s
   PASS  slack        60 of 60 items passed, 179 s
   PASS  clocks       24 of 24 items passed, 371 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  lvs          12 of 12 items passed, 754 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS lathe_rcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   antenna probe: 0 gate markers over the cumulative metal ratio without a diode
   FOUR-STATE PASS
   QUEUE DEPTH PASS
   SCAN PASS
   BIST PASS
   CURRENT DENSITY PASS
   own faults: 5 caught, 0 missed
   OWN FAULTS PASS

The lock check compared the limits with the lock and passed. The record
check held every figure to run 19's ``runs/signoff.csv``. The figures are
those of ``routed_run19.rst`` and of the README's targets table, and
``make scan-enable`` and ``make sram-clock`` gave the same lines as in
run 19.

Scan on the released netlist
----------------------------

``scripts/sim_scan.sh`` simulated sign-off's final netlist
(``build/signoff/lathe_rcu/layout/final.v``) in Verilator with ``test_mode``
and ``scan_en`` high and both clocks at 20 ns. It shifted 11,327 cycles of
a pseudo-random sequence into each of the 16 chains and found each chain's
length from the delay at which ``scan_out`` repeats ``scan_in``.

.. list-table:: Scan chains of the released netlist
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops in each
     - Result
   * - 0 to 14
     - ``clk_core``
     - 721
     - shifted through, no inversion
   * - 15
     - ``clk_ring``
     - 448
     - shifted through, no inversion
   * - All
     -
     - 11,263 of 11,263 flops
     - SCAN PASS

Memory BIST on the released netlist
-----------------------------------

``scripts/sim_bist_netlist.sh`` simulated the same netlist with the kit's
behavioural SRAM model. The testbench released the resets, waited for the
configuration to load, wrote ``BIST_START`` on the ring and polled
``STATUS``::

   bist: BIST_START written at cycle 798
   bist: STATUS reads 0000005a at cycle 11399, 10601 cycles after the start, ing_ready low for 10278
   bist: BIST_FAIL reads 00000000

.. list-table:: Memory BIST result of the released netlist
   :header-rows: 1
   :widths: 44 18 18 20

   * - SRAMs
     - Words
     - ``clk_core`` cycles of the group (RTL)
     - Result
   * - ``u_stim0``, ``u_stim1``, ``u_exp0``, ``u_exp1``, ``u_inj0``,
       ``u_inj1``
     - 512
     - 10,240
     - pass, each
   * - ``u_seed``
     - 256
     - 5,120
     - pass
   * - ``u_log0l``, ``u_log0h``, ``u_log1l``, ``u_log1h``
     - 512
     - 10,240
     - pass, each
   * - Whole test, ``ing_ready`` low
     -
     - 10,278 measured
     - ``BIST_PASS`` set, ``BIST_FAIL`` 0

The three groups run at the same time, so the simulation measures the whole
test and not each SRAM's time. The group times come from the RTL's March
sequence (ten operations a word on each port).

What the simulations leave out
------------------------------

- Both use cell models written from the typical Liberty without delays, so
  they check the connections and the logic of the chains and of the BIST,
  not timing. Shift and BIST timing is sign-off's (``shift`` and ``bist``
  modes, slow, typical and fast).
- The scan simulation checks shift only. No capture cycle was simulated, no
  ATPG was run, and stuck-at fault coverage was not measured.
- The BIST simulation uses the kit's behavioural SRAM model, in which every
  cell works, so it shows that the controller, the comparators and the
  ``BIST_FAIL`` bits are connected and that a fault-free SRAM passes. That a
  faulty SRAM bit is flagged was seen once, on a damaged copy of the netlist
  with one read data bit of ``u_log1h`` tied to 0, which failed
  ``u_log1h`` (``make check-own-faults``). The March test's coverage of
  SRAM cell faults was not simulated.
- The fail-log order with a lone failing site at a queue depth of 2 and a
  ``BIST_START`` across a core reset are checked on the RTL (bench runs
  ``lone_site`` and ``bist_after_reset``, and ``make check-queue-depth``),
  not on the netlist.
- The refusal of a BIST command in mid-traffic is checked by the RTL
  testbench only, not on the netlist.
