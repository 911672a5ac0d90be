Global routing
==============

These runs took the clock tree of run 3's placement into global routing on
Metal2 to TopMetal1, with layer adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above.

Clock net rules
---------------

The first run did not converge. After 25 congestion iterations about 2,060
overflows were left, nearly all vertical, in tiles without any vertical
capacity::

   violation type: Vertical congestion
        srcs: net:lane\[4\].u_lane/fail_vector\[14\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1821.6000, 165.6000) - (1828.8000, 172.8000) on Layer -
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_lane\[0\].u_lane\/slot\[0\].entry_clk

Those tiles lie under the TopMetal1 trunks and straps. The grid joins each
Metal1 rail to a trunk by a via stack as wide as the trunk (97 cuts on each of
Via1 to Via4), so every second rail carries a 40 um strip of Metal2, Metal3
and Metal4 across the trunk, and no vertical Metal2 or Metal4 track passes
under it::

   VSS via via1_2_40000_440_1_97_410_410 1516985 408020 1556635 408460
   VSS via via2_3_40000_440_1_97_410_410 1516985 408095 1556635 408385
   VSS via via3_4_40000_440_1_97_410_410 1516985 408095 1556635 408385

The router then began to drop the tree builder's double-spacing rule one
clock net at a time, each after a full round of iterations, which would have
taken hours for its 449 such nets. With the rule taken off every clock net
before routing, the same database routed in 2 minutes 15 seconds with two
overflows left::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          271984         99775           36.68%             0 /  1 /  2
   Metal3          548566        201604           36.75%             0 /  0 /  0
   Metal4          657944        133624           20.31%             0 /  0 /  0
   Metal5         1026464        182238           17.75%             0 /  0 /  0
   TopMetal1       109797          2218            2.02%             0 /  0 /  0
   Total          2614755        619459           23.69%             0 /  1 /  2

The overflows sit at four cells under the trunks at 1,537 um and 1,840 um.

Incremental routes
------------------

The stock step then stopped in its incremental routes, first after the
timing repair and, with that repair moved to a hook, in the empty round
around the power recovery::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Those calls take no ``-allow_congestion``. ``flow/scripts/route_global.tcl``
now stands in for the stock step: pin access, global routing with
``-allow_congestion``, repair of slew, capacitance and fanout, timing repair,
and antenna repair with a ratio margin of 20, each incremental route with
``-allow_congestion``. Detailed routing goes on from its database in the stock
flow.

A grid option that leaves the tracks free was tried on the placed database
outside the flow: with ``-max_columns 4`` on the Metal1 to TopMetal1
connection, each stack is four cuts (1.5 um) wide at the trunk's centre, and
38.5 um of every trunk is open to vertical routes again::

   VSS via via1_2_40000_440_1_4_410_410 1536050 408020 1537570 408460

The grid is not part of this step, so the routed runs keep the wide stacks.
