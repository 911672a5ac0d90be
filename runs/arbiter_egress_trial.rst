Arbiter and egress trial
========================

Placement run 4 left two paths with under 0.1 ns for the clock tree: the
arbiter's grant through the 16-way entry multiplexer into
``log_write_data`` (+0.093 ns) and ``egr_ready`` into ``egr_data`` (+0.094
ns). Two RTL changes were tried on a scratch branch of 63437a5 and taken
through placement with the committed flow (``make place timing``, 6 threads):

- the arbiter registers the selected entry once (``carry_entry``) before the
  log write register;
- egress selects the output data from the buffer count alone, since the
  output register's clock gate already opens only when the output is free,
  so ``egr_ready`` no longer reaches the 64 data inputs.

All eight bench runs passed with both changes. Placed timing at the slow
corner in ``func``::

   slack  levels  cells  wires buffers fanout dist_um  start -> end
   0.012       1   1.94   1.69   0.91      8   2867  u_mbist.buf_b_men -> u_stim0.u_macro/B_BIST_MEN
   0.068      11   7.13   0.52   1.03      8   2507  egr_ready -> u_egress.read_pointer[10]/D
   0.073       7   6.82   0.43   1.76      8   1280  u_arbiter.grant[4] -> u_arbiter.carry_entry[42]/D

.. list-table::
   :header-rows: 1

   * - RTL
     - Setup WNS (ns)
     - Worst arbiter path (ns)
     - Worst ``egr_ready`` path (ns)
   * - 63437a5 (placement run 4)
     - +0.093
     - +0.093
     - +0.094
   * - with both changes
     - +0.012
     - +0.073
     - +0.068

The extra register did not help, because the multiplexer itself spans the
lane band (1,280 um from ``grant[4]`` to the carry register), and the
``egr_ready`` path moved to the read-issue logic, whose credit count also
depends on the take. The new worst path is the BIST's shared port-B command
register of the buffer group driving six macros up to 2.9 mm apart. The
changes were not taken. A two-level multiplexer with one register per group
of four lanes, and a BIST command register for each macro, are the
candidates for the next RTL change.
