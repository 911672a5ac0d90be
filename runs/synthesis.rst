First synthesis
===============

The fail-capture queue depth is the parameter that moves the cell count
most, so it was set at the first synthesis to come nearest the planned
32,000 standard cells.

Queue depth
-----------

A scratch Yosys synthesis of the RTL of 015ba27 (``synth -flatten``, then
``dfflibmap`` and ``abc`` on the slow Liberty, macros as black boxes) counted:

.. list-table::
   :header-rows: 1

   * - ``FAIL_QUEUE_DEPTH``
     - Standard cells
     - Flops
     - Clock gates
   * - 2
     - 14,229
     - 6,723
     - 125
   * - 4
     - 18,925
     - 8,675
     - 157
   * - 6
     - 22,981
     - 10,579
     - 189

One entry in all 16 lanes costs about 2,030 cells (976 flops, 16 clock gates
and the entry multiplexers). Depth 6, the upper end of the accepted range,
comes nearest 32,000 and is the RTL's default from 015ba27 on.

The flow's own synthesis (ORFS with ``read_slang``, ABC's delay script, the
lanes kept as modules) of the RTL of db08ddb at depth 6 gives 30,953
standard cells and 11 macros (``build/lathe_rcu/reports/synth_stat.txt``)::

       30964  2.2E+06 lathe_rcu
        1292 2.93E+04 rcu_lane$lathe_rcu.lane[0].u_lane
        1191 2.81E+04 rcu_lane$lathe_rcu.lane[10].u_lane

Of these, 11,263 are flops (``sg13g2_dfrbpq_1``) and 200 are clock gates.
The difference from the scratch count is mostly the flow's ABC script, which
maps for delay, and the 640 BIST read-capture registers added in db08ddb.

Clock gates and lane copies (DR-13, DR-14)
------------------------------------------

A query of the placed database of placement run 4 (``3_place.odb``) found:

::

   clock gates: 200
   lane copy registers: 560
   nets into lane copy D pins: 129, largest fanout on them: 8
   largest signal fanout: 8 on lane\[10\].u_lane/net12394

All 200 ``sg13g2_slgcp_1`` instances of ``rcu_clock_gate`` survive
synthesis and placement unsized. Flat synthesis first merged the 16 lanes'
expected and mask copies into one register; each lane now clocks its copies
through its own gate, and the flow keeps ``rcu_lane`` as a module, so the 256
expected and 256 mask copy registers stay apart. After placement repair no
net into them drives more than eight pins, the kit's fanout limit. The gating
checks' slack has not been reported yet, because it needs the clock tree.

Not checked
-----------

The tie cells: every flop of the kit has a reset pin, so each flop without a
reset in the RTL gets a tie cell of its own from the flow, about 11,200 in
all. Sharing ties up to the fanout limit of 8 would remove most of them; it
has not been tried.
