Scan chains and clock tree
==========================

These runs took the placed database of the flow (runs 3 and 4 of the run
table) through scan stitching and the clock tree
(``flow/scripts/scan_stitch.tcl``, ``cts_pre.tcl`` and ``cts_post.tcl``).
Timing is read in the flow's constraints, which leave ``scan_en`` and
``test_mode`` free, with placement parasitics and propagated clocks.

Chains
------

The stitch script traces both clocks from their ports through buffers and
clock gates to every flop, orders each domain's flops along 20 um bands,
alternately west to east and back, and cuts the order into chains of equal
length. Each synchronizer's second stage is moved right behind its first
stage, so that the first stage drives only the next flop and never ends a
chain. On the placed database of run 3 it gave::

   Scan: 10815 clk_core flops, 448 clk_ring flops
   Scan: chain  0  clk_core  721 flops  from   746.6    17.0 to   927.1    69.9  ends on lane\[5\].u_lane/response_stage\[0\]$_DFF_P_
   Scan: chain 15  clk_ring  448 flops  from   742.3    24.6 to   895.4   863.7  ends on u_ring.status_mirror\[9\]$_DFF_PN0_
   Scan: removed 16 tie cells from scan_out

``make check-scan-stitch`` shifted the netlist written from the stitched
database through ``scripts/sim_scan.sh``::

   scan: chain 14: 721 flops
   scan: chain 15: 448 flops
   scan: the working chains hold 11263 of 11263 flops
   SCAN PASS

Scan enable
-----------

The first stitch let ``repair_design`` buffer ``scan_en``, which has 11,463
loads (every flop's SCE and the clock gates' test enables). The clock tree
step then began its setup repair with every flop failing::

   Clock tree before repair: slow setup WNS -7.758 ns TNS -14401.151 ns, hold WNS -0.450 ns
   [INFO RSZ-0094] Found 10208 endpoints with setup violations.

The worst paths ran through strings of the smallest buffers, at slews up to
1.6 ns::

     8    0.53    1.60    1.50    6.99 ^ scan_enable_1_1340_buffer/X (sg13g2_buf_2)
     4    0.45    1.34    1.00    7.83 ^ fanout17536/X (sg13g2_buf_2)
     4    0.19    1.17    1.73    9.56 ^ fanout16231/X (sg13g2_buf_1)

The repair worked through them one endpoint at a time and was stopped after
760 iterations. The stitch script now builds the enable's tree itself: it
takes out the buffers that the flow put on the net, groups the pins by eight
along the same bands, and adds a level of buffers at a time (``buf_2``,
``buf_4``, ``buf_8``, then ``buf_16``) until at most four loads remain.

With one tree for both domains, 520 endpoints still failed, and the repair
stopped at -0.128 ns on the ring domain's SCE pins. The enable's input delay
counts from the mean arrival of ``clk_core`` (2.71 ns), so the path into a
``clk_ring`` flop falls under the 8.333 ns bound of the crossing from
``clk_core`` to ``clk_ring`` with 2.71 + 3.3 ns already spent, which leaves
less than a five-level tree needs. Each domain now has a tree of its own
under the port buffer, and the ring's is three levels deep.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Scan enable
     - Setup WNS before repair (ns)
     - Failing endpoints
     - Setup WNS after repair (ns)
   * - ``repair_design`` alone
     - -7.758
     - 10,208
     - stopped, -0.128
   * - one tree for both domains
     - -0.992
     - 520
     - stopped, -0.128
   * - a tree for each domain
     - -1.429
     - 586
     - -0.004

SRAM clock pins
---------------

The SRAM clock pins are taken off the root net before the tree is built
(``cts_pre.tcl``), so the tree serves the registers alone. After it,
``cts_post.tcl`` hangs each SRAM's four clock pins on a buffer of their own,
fed from the tree net whose arrival, plus an estimate of the buffer and wire,
comes nearest to 0.3 ns ahead of the registers' mean. It measures the pins,
corrects the estimate and tries again, and adds buffers in series at the pins
where every tap is too early. On run 3 the leads at the slow corner were:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - SRAM
     - Buffers
     - Clock at the pins (ns)
     - Lead on the mean (ns)
   * - ``u_exp0``
     - 1
     - 2.424
     - 0.287
   * - ``u_exp1``
     - 1
     - 2.478
     - 0.233
   * - ``u_inj0``
     - 1
     - 2.400
     - 0.310
   * - ``u_inj1``
     - 1
     - 2.408
     - 0.303
   * - ``u_log0h``
     - 1
     - 2.448
     - 0.262
   * - ``u_log0l``
     - 2
     - 2.479
     - 0.231
   * - ``u_log1h``
     - 1
     - 2.373
     - 0.338
   * - ``u_log1l``
     - 3
     - 2.383
     - 0.327
   * - ``u_seed``
     - 1
     - 2.379
     - 0.332
   * - ``u_stim0``
     - 2
     - 2.388
     - 0.323
   * - ``u_stim1``
     - 3
     - 2.416
     - 0.295

Before the series buffers, ``u_log1l``, ``u_stim0`` and ``u_stim1`` led by
0.59, 0.45 and 0.55 ns, because the tree is sparse over strips 1 and 2.

Tree
----

With buffers every 100 um on the long branches (``CTS_BUF_DISTANCE``), the
registers' mean latency at the slow corner was 3.26 ns. At 200 um it fell to
2.71 ns, with the same spread:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, corner
     - Latency (ns)
     - Mean (ns)
     - Spread (ns)
     - Registers
   * - ``clk_core``, slow
     - 2.393 to 3.051
     - 2.711
     - 0.657
     - 10,815
   * - ``clk_core``, fast
     - 1.203 to 1.879
     - 1.418
     - 0.676
     - 10,815
   * - ``clk_ring``, slow
     - 1.647 to 1.904
     - 1.866
     - 0.257
     - 448
   * - ``clk_ring``, fast
     - 0.824 to 1.067
     - 1.033
     - 0.243
     - 448

Most of the spread lies between the gated and the free branches of
``clk_core``. ``report_clock_skew`` reads 1.40 ns, because it counts the clock
gates' own clock pins as targets.

The repair after the tree inserted 1,177 hold buffers, mostly on the shift
paths from each flop's Q to the next SCD and at the SRAM inputs::

   [INFO RSZ-0046] Found 2588 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1177 hold buffers.
   Clock tree after repair: slow setup WNS -0.004 ns TNS -0.016 ns, hold WNS 0.054 ns
   Clock tree after repair: fast setup WNS 1.938 ns TNS 0.000 ns, hold WNS 0.045 ns

The step took 15 minutes, 12 of them in ``cts_post.tcl``. It also showed 23
root buffers of gated trees driving 16 loads, against the kit's fanout limit
of 8::

   clkbuf_0_lane[1].u_lane/head_clk/X        8     16     -8 (VIOLATED)

``cts_post.tcl`` now splits every clock net over the limit between clones of
its driver, before the SRAMs are hung on the tree. Run 3's tree went on to
routing with those 23 nets unsplit.
