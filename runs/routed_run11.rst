Routed run 11
=============

Run 11 rebuilt the block from the floorplan with three changes that run 10
called for, and stopped being the candidate for sign-off when its detailed
router could not clear 42 shorts at the SRAM pin edges. Run 12 repeats it with
the Metal5 straps moved (``routed_run12.rst``).

Changes from run 10
-------------------

**Grid.** The ten 40 um TopMetal1 trunks broke Slt.c.TM1 (TopMetal1 over
30 um wide needs a slit). Each trunk is now two 20 um stripes 3 um apart, the
first centred on its tap, joined by 10 um bridges at six heights. The first
trial of a split trunk had put the tap's pin over the gap, and the grid
check then found the north pins unconnected (PSM-0069). With the pin on the
first stripe both supplies check connected at the floorplan::

   Supply: 60 TopMetal1 bridges across the trunk gaps
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The Metal5 straps stand at a pitch of eight rows (30.24 um, offset 5.67 um),
midway between two rails, which the scan of run 10's grid had called for.

**Repair parasitics and margins.** Sign-off's slow extraction of run 10 gave
1.03 to 1.2 times the flow's estimate on the nets of the worst path that the
router had not detoured, and 1.56 and 2.44 times on the two it had. The
repairs after the tree and on the global routes now take 1.2 times the
platform's wire capacitance (``flow/scripts/wire_rc.tcl``), a setup margin of
0.1 ns, and slew and capacitance margins of 20% on the global routes.

**Far clock sinks.** The tree builder hangs some registers and clock gates of
sparse gated trees on upper tree nets. In run 10 the worst clock pins were
such sinks, 580 to 870 um from their driver, at 0.30 to 0.34 ns of slew at
typical against 0.15 ns. After the tree every clock sink over 300 um from its driver now gets
an ``sg13g2_buf_2`` beside it: 64 in run 11.

Clock tree and global route
---------------------------

With 1.2 times the capacitance the slow corner read 0.8 ns worse before the
repair after the tree than in run 10. The repair then ended on paths from
``scan_en`` to ``clk_ring`` registers, which the flow's constraints time with
the 8.333 ns bound between the clocks but which no sign-off mode times, since
every mode holds ``scan_en`` by case analysis::

   Clock tree before repair: slow setup WNS -2.461 ns TNS -938.402 ns, hold WNS -0.600 ns
   Clock tree after repair: slow setup WNS -0.505 ns TNS -167.226 ns, hold WNS 0.052 ns
   u_ring.site_enable[4]$_DFF_PN1_/SCE ... -0.562 slack (VIOLATED), through seven sg13g2_buf_16

The worst ``clk_core`` register path read -0.32 ns at that point. The global
route was stopped and started again with ``scan_en`` out of its setup repair
(``set_false_path -setup -from [get_ports scan_en]`` in
``flow/scripts/route_global.tcl`` and ``flow/scripts/eco.tcl``). It repaired
143 slew and 93 capacitance misses with 208 buffers and reached +0.086 ns of
setup on the first global routes. After legalising and routing globally again
it read::

   Total          2843622        614908           21.62%             0 /  1 /  1
   Global route: slow setup WNS -0.093 ns TNS -5.573 ns, hold WNS -0.602 ns
   Global route: fast setup WNS 2.139 ns TNS 0.000 ns, hold WNS -0.563 ns

The hold figure falls from +0.050 ns at the end of the repair to -0.602 ns on
the new global routes, as in run 10 (-0.355 ns), mostly at the SRAM data and
address pins. The ECO repairs hold on sign-off's extraction.

Detailed routing
----------------

The router fell from 17,469 violations after the first iteration to 42 after
30 iterations, and then stayed between 36 and 82 up to the 64th, its last::

   17469 2627 1673 530 448 385 327 284 268 235 205 145 103 64 ... 42 42 40 72 ... 82 80 48 48 37 37 36 36

   [INFO DRT-0199]   Number of violations = 36.
   Viol/Layer      Metal4 Metal5
   Short               30      6

Nearly all of them are shorts to VDD and VSS at one height, and the rest at a
second (the report of the 60th iteration has 34 on Metal4 at y = 1410 um and
12 on Metal5 between 1405 and 1411 um, and 2 at 1532 um)::

   Short | net:VDD net:sram_clock_u_log0h_u_macro | (1334.78, 1410.215) - (1334.98, 1410.47) on Metal4
   Short | net:u_egress.arrived[37] net:VSS      | (1892.06, 1410.215) - (1892.26, 1410.47) on Metal4
   Short | net:log_read_addr[7] net:VDD           | (1338.62, 1530.90) - (1338.82, 1534.405) on Metal4

The run was stopped in the antenna repair after the 64th iteration (52
antenna nets), since each antenna round routes again and would have met the
same shorts. It has no GDS, ECO or sign-off run.

The SRAMs of the log strip face each other across the channel between 1410.47
um (pin edge of the mirrored ``u_log0h``, ``u_log1h`` and ``u_stim1``) and
1530.90 um (pin edge of ``u_log0l``, ``u_log1l`` and ``u_stim0``). With the
offset of 5.67 um a VDD strap ran from 1410.83 to 1412.83 um, 0.36 um from the
first pin edge, and another from 1531.79 um, 0.89 um inside the second, so the
pin access to those rows was closed. At every SRAM pin edge the nearest strap
was under 0.9 um away. ``flow/scripts/pdn.tcl`` now shifts the straps by whole
rows, which keeps them midway between rails, and takes the shift farthest from
every SRAM pin edge: 13.23 um, 4.67 um clear.
