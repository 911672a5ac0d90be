Placement timing
================

These runs took the full RTL from synthesis through detailed placement and
judged timing in the functional mode at the slow corner (``make timing``,
``flow/scripts/report_timing.tcl``). The floorplan check and the early
sign-off run pass on the placed database of the last run.

Floorplan
---------

The floorplan script sizes the core from the synthesized netlist of the RTL
of db08ddb: 956,827 um2 of standard cells with the 11,263 flops counted as
scan flops, one tie cell per tied pin and no synthesis buffers, plus
1,478,431 um2 of macros, at 50% utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 2830.56 um x 1769.04 um (1.6000:1)
   * - Core
     - 2799.84 um x 1738.80 um, margins 15.36 um and 15.12 um
   * - Utilization as planned
     - 50.02% at the floorplan, 50.87% after placement repair
   * - Widest strip (strip 3, DR-7)
     - 2376.20 um with 20 um halos and 60 um corridors, in a 2799.84 um core
   * - Corridors
     - 272.11 um beside the stimulus column, 270.67 um at the east end
   * - Between strips
     - 120.43 um of shared channel between strips 1 and 2, 41.05 um back to
       back between strips 2 and 3
   * - Pins
     - 529 on Metal2 along the south edge at a 5.03 um pitch

Strip 3 needs two 512x32 and two 512x16 macros (2176.20 um), two halo gaps
(80 um) and two corridors at their minimum (120 um), so the strips fit while
the core is at least 2376.20 um wide. At the 1.6:1 outline and 50% this holds
above about 0.27 mm2 of cells, under a third of what the RTL has.

Repair at placement (runs 1 and 2)
----------------------------------

The stock placement repairs only slew, capacitance and fanout. Run 1 missed
by 3.85 ns, and every worst path started at one arbiter register::

   Startpoint: u_arbiter.grant[7]$_DFF_PN0_
   Endpoint: u_arbiter.granted_pointer[2]$_DFFE_PN0P_
        7    0.194    1.222    1.146    1.870 ^ fanout15101/X (sg13g2_buf_1)
        8    0.114    0.724    0.872    2.742 ^ fanout15100/X (sg13g2_buf_1)
        8    0.280    1.447    1.242    4.998 v fanout14078/X (sg13g2_buf_1)
        8    0.181    0.927    1.067    6.065 v fanout14077/X (sg13g2_buf_1)
                                      -3.847   slack (VIOLATED)

The path had 26 cells, of which eight were fanout buffers that the repair had
added, mostly the smallest one, at slews up to 1.45 ns. They took 5.70 ns of
its 11.49 ns. The rest is the round-robin pointer update, 18 gates over
280 um. ``flow/scripts/resize_post.tcl`` now runs a setup repair after the
stock repair and before detailed placement. Hold waits for the clock tree. In
run 2 the arbiter paths met, and the 24 endpoints left all lay in the memory
BIST.

Memory BIST compare (runs 2 and 3)
----------------------------------

In run 2 ``rcu_mbist`` compared the SRAM outputs in the read cycle::

   Startpoint: u_exp1.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_mbist.gen_compare[3].byte_error[0]$_DFF_PN0_
   slack  levels  cells  wires buffers fanout dist_um  span_um
   -1.232      4   8.77   0.03   0.00      1    597      596

The 6.94 ns access left 1.14 ns, less the register's setup, for four gates of
compare logic and 597 um of wire to the error register. The RTL of db08ddb
captures the read data first and compares it a cycle later, and run 3 met
timing with +0.022 ns.

SRAM read paths (run 3, DR-12)
------------------------------

Each read port should drive a register at the macro's pin edge. Run 3 left
the registers where the placer wanted them, near their loads:

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 12

   * - Macro
     - Capture register
     - Buffers
     - Slack (ns)
   * - ``u_exp1``
     - ``u_mask_gen.expected_capture1[27]``
     - 3
     - 0.022
   * - ``u_exp0``
     - ``u_mask_gen.expected_capture0[11]``
     - 3
     - 0.041
   * - ``u_log0h``
     - ``u_egress.capture0[40]``
     - 2
     - 0.170
   * - ``u_log0l``
     - ``u_egress.capture0[8]``
     - 2
     - 0.186
   * - ``u_log1h``
     - ``u_egress.capture1[40]``
     - 0
     - 0.744
   * - ``u_stim0``
     - ``stim_capture0[0]``
     - 0
     - 0.767
   * - ``u_inj0``
     - ``u_mask_gen.inject_capture0[5]``
     - 0
     - 0.946
   * - ``u_seed``
     - ``u_ingress.seed_word[0]``
     - 1
     - 1.808

The expected-data registers sat up to 1,054 um from their pins, pulled
towards the lanes that their words feed, and the wire took 0.78 ns of the
0.80 ns left after the access and the setup::

   ^ u_exp1.u_macro/B_DOUT[27] (RM_IHPSG13_2P_512x32_c2_bm_bist)    6.928
   ^ wire15663/X (sg13g2_buf_4)                                      7.141
   ^ wire15662/X (sg13g2_buf_4)                                      7.411
   ^ wire15661/X (sg13g2_buf_4)                                      7.681
                                                          0.022   slack (MET)

``flow/scripts/global_place_post.tcl`` now moves every register that an SRAM
output drives onto the first row across the halo from its pin, after global
placement and before repair.

Read registers at the pins (run 4)
----------------------------------

With the 960 read registers moved, every SRAM read path met with 0.82 ns to
spare and no buffer between pin and register. The registers lie on average
28 um from their macro's pin edge, just outside the 20 um halo:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16

   * - Figure
     - Run 3
     - Run 4
   * - Worst SRAM read slack
     - 0.022 ns
     - 0.820 ns
   * - Buffers on the worst read
     - 3
     - 0
   * - WNS, func, slow
     - +0.022 ns
     - +0.093 ns
   * - Placed cells
     - 45,538
     - 45,323

The worst paths left are these, both met:

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 10 34

   * - Start and end
     - Slack (ns)
     - Cells
     - Buffer delay (ns)
     - Span (um)
     - Cause
   * - ``u_arbiter.grant[2]`` to ``u_arbiter.log_write_data[57]``
     - 0.093
     - 9
     - 2.63
     - 3249
     - placement distance: the 16-way entry mux gathers the lanes' queue
       heads over 3,249 um of wire to a register 1,106 um from the grant, and
       its last three gates (o21ai, a221oi, nand4) drive 0.04 to 0.10 pF at
       slews of 0.9 to 1.2 ns
   * - ``egr_ready`` to ``u_egress.egr_data[19]``
     - 0.094
     - 12
     - 1.98
     - 1061
     - fanout: after the port's 4.2 ns budget, the handshake decodes in five
       gates and enables all 64 data registers through six fanout buffers

Both leave less than 0.1 ns for the clock tree. The RTL can shorten each: the
arbiter path with a register after the entry mux, and the egress path by
decoding the load enable from registered state, so that ``egr_ready`` enters
only the last gate before each data register.

Hold
----

With ideal clocks the SRAM inputs miss hold by up to 0.66 ns at the slow
corner in run 4, as DR-11 expects. The early macro
clock and the delay cells at the pin edges close it after the clock tree,
which these runs do not build.

Not checked
-----------

Nothing here is routed, so there are no DRC, antenna, congestion-map or
extracted figures. The clocks are ideal, so skew, the early macro clock and
hold are open. The BIST mode times as the functional one (+0.093 ns), and the
shift mode has +7.96 ns, but only because the chains are not stitched yet: the
22,526 scan data and enable pins have no driver, so no shift path exists.
