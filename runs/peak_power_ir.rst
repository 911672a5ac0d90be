Peak-workload IR and current density
====================================

``lathe_rcu`` is fed only at its ten TopMetal1 taps on the north edge, five
for each rail. The figures below are for chip integration. They describe the
peak workload, which is the testbench's workload run between
``workload_start_ns`` (28,969 ns) and ``workload_end_ns`` (71,897.4 ns), at
the typical corner and 1.2 V. Each table names the run that produced it, so a
newer run can replace one table at a time. Figures marked as estimates rest on
the typical-only SRAM Liberty or the SRAM abstract, or come from scaling. The
bench measured the following activity in the window.

.. list-table:: Activity in the workload window (run 15, bench ``test=workload``)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Window
     - 5,151 ``clk_core`` cycles
   * - Ingress beats a cycle
     - 0.3951
   * - Stimulus words a cycle
     - 0.9938
   * - Fail-log writes a cycle
     - 1
   * - Egress beats a cycle
     - 1
   * - Share of compared bits failing
     - 1

Power
-----

Sign-off's power check gives the following split. It reports no other
group, and the pad group is empty because the block has no pads. Run 15's
sign-off, as run 14's, adds the ``power.macro_mw`` settings of the section
"SRAM access power" to the macro group and to the total only, so its internal, switching
and leakage groups still sum to its own count of 73.41 mW. The added
18.55 mW is SRAM internal power, which would raise the internal group to
76.50 mW.

.. list-table:: Power at the peak workload (run 15)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Sign-off's own count (mW)
     - Sign-off with ``power.macro_mw`` (mW)
   * - Internal
     - 57.95
     - 57.95
   * - Switching
     - 15.44
     - 15.44
   * - Leakage
     - 0.02
     - 0.02
   * - Clock
     - 29.88
     - 29.88
   * - Sequential
     - 21.62
     - 21.62
   * - Combinational
     - 5.24
     - 5.24
   * - Macro
     - 16.67
     - 35.22 (estimate)
   * - Pad
     - 0.00
     - 0.00
   * - Total
     - 73.41
     - 91.96 (estimate in its SRAM share)

The own count of the macros and the total come from sign-off's power of each
instance, and every other figure from its report. Both macro figures rest on the typical SRAM Liberty
alone (see Model limits).

Sign-off's own macro figure is about half of what the SRAMs draw. The
Liberty model charges each access to the port clock under a condition such
as ``A_MEN & A_WEN & !A_REN``. OpenSTA weights that condition by the product
of the pins' duties, as if the pins were independent. In ``rcu_sram_2p_*``,
``MEN`` and ``WEN`` of port A are one signal, and ``MEN`` and ``REN`` of port
B are one signal. An access at rate d is therefore counted at d squared, for
example 0.50 x 0.50 = 0.25 instead of 0.50 for a fail-log write. Evaluating
the conditions with the tied pins as one signal gives 35.21 mW of SRAM
internal power instead of 16.65 mW, in run 12 and again in run 14. On run
12's activity the independent evaluation reproduced sign-off's figure for
every instance to within 0.01 uW, which confirms the cause. Run 12's IR and
current-density results left the missing 18.57 mW out. Those of runs 14 and
15 include the
18.55 mW that ``power.macro_mw`` adds.

SRAM access power
-----------------

Port A writes and port B reads. The access rate of a port is the duty of its
memory enable over the workload window, from the activity that sign-off
recorded on the final netlist. The energy of an access is the Liberty
internal power of the port clock at the typical corner (typ_1p20V_25C). That
is the corner of sign-off's power check and of the nominal supply. The slow
model (1.08 V) gives 17% to 19% less energy, which would understate the peak.

.. list-table:: SRAM accesses at the peak workload (run 15, typical corner, estimate)
   :header-rows: 1
   :widths: 22 10 22 16 16 14

   * - Instance
     - Port
     - Accesses a cycle
     - Access
     - Energy (pJ)
     - mW
   * - ``u_stim0``
     - A
     - 0.195
     - write
     - 42.32
     - 0.99
   * - ``u_stim0``
     - B
     - 0.398
     - read
     - 36.01
     - 1.72
   * - ``u_stim1``
     - A
     - 0.199
     - write
     - 42.32
     - 1.01
   * - ``u_stim1``
     - B
     - 0.596
     - read
     - 36.01
     - 2.57
   * - ``u_exp0``
     - A
     - 0.195
     - write
     - 42.32
     - 0.99
   * - ``u_exp0``
     - B
     - 0.398
     - read
     - 36.01
     - 1.72
   * - ``u_exp1``
     - A
     - 0.199
     - write
     - 42.32
     - 1.01
   * - ``u_exp1``
     - B
     - 0.596
     - read
     - 36.01
     - 2.57
   * - ``u_inj0``
     - A
     - 0.195
     - write
     - 23.47
     - 0.55
   * - ``u_inj0``
     - B
     - 0.398
     - read
     - 19.57
     - 0.93
   * - ``u_inj1``
     - A
     - 0.199
     - write
     - 23.47
     - 0.56
   * - ``u_inj1``
     - B
     - 0.596
     - read
     - 19.57
     - 1.40
   * - ``u_seed``
     - A
     - 0.001
     - write
     - 33.45
     - 0.00
   * - ``u_seed``
     - B
     - 0.001
     - read
     - 26.01
     - 0.00
   * - ``u_log0l``, ``u_log0h``, each
     - A
     - 0.502
     - write
     - 42.32
     - 2.55
   * - ``u_log0l``, ``u_log0h``, each
     - B
     - 0.502
     - read
     - 36.01
     - 2.17
   * - ``u_log1l``, ``u_log1h``, each
     - A
     - 0.498
     - write
     - 42.32
     - 2.53
   * - ``u_log1l``, ``u_log1h``, each
     - B
     - 0.498
     - read
     - 36.01
     - 2.15
   * - Accesses, all 11 macros
     -
     -
     -
     -
     - 34.83
   * - Address, data and mask pins
     -
     -
     -
     -
     - 0.39
   * - Switching and leakage, from sign-off
     -
     -
     -
     -
     - 0.03
   * - SRAM total
     -
     -
     -
     -
     - 35.24

The rates agree with the architecture. Each stream reads one shift a cycle
and a word holds two shifts, but the sequencer enables a read on every shift,
so each pair of the pattern buffer gives 0.99 reads a cycle. The fail log
takes one entry a cycle, written into the low and high macros of one bank,
and egress reads one entry a cycle, so the two banks share 1.0 writes and 1.0
reads a cycle. Ingress wrote 0.39 words a cycle into each buffer pair while
the streams read 0.50, because the buffer had been filled ahead of the window
and drained during it. A steady 0.5 words a cycle would add about 1.4 mW,
which no run has measured.

``scripts/power_sram_access.py`` computes this table and the settings below
from a sign-off folder. The table is from its run on run 15's sign-off
folder, whose rates and energies round to the same figures as those of runs
12 and 14. You
can rerun it on a newer run with::

   scripts/power_sram_access.py build/signoff/lathe_rcu

Sign-off adds ``power.macro_mw`` to the power of each instance of the named
macro, and the IR check runs at that power. The setting must therefore hold
only the part that is missing, or the counted part is added twice. The mean
of each macro's instances keeps the total exact. It puts about 0.25 mW too
little on each fail-log macro and up to 0.26 mW too much on the stimulus and
expected-data macros.

.. code-block:: toml

   [power]
   macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.07
   macro_mw.RM_IHPSG13_2P_512x16_c2_bm_bist = 0.99
   macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.01

These values add 18.55 mW, and run 15's sign-off with them reports 91.96 mW
at the peak workload. They must be recomputed when the workload or the
netlist changes. On a run that already has them, compare the script's SRAM
total with that run's ``macro_power_mw`` rather than taking its proposed
values. On run 15 the script gives 35.24 mW against a ``macro_power_mw`` of
35.22 mW, and it proposes the same values to two decimals. If OpenSTA later
evaluates the tied enables as one signal, the values must be removed.

Static drop
-----------

The specification (section "Static drop") allows 2% a rail at 1.25 times
the peak-workload power, which is 1.6% (19.2 mV) at peak. The worst node of
each rail is a standard-cell pin on the Metal1 rails at the south edge, under
the lanes and farthest from the taps. Sign-off's node voltages cover only
instance pins, so the table gives no worst node on the upper layers.

.. list-table:: Worst static drop (run 15, at 91.96 mW)
   :header-rows: 1
   :widths: 16 28 40 16

   * - Rail
     - Drop
     - Place (x, y in um)
     - Layer
   * - ``VDD``
     - 13.6 mV, 1.13%
     - 1,369.2, 79.89
     - Metal1
   * - ``VSS``
     - 14.5 mV, 1.21%
     - 1,635.6, 67.65
     - Metal1

The places are the pins that sign-off's IR check names (a clock buffer of
``lane[11]`` on ``VDD`` and one of ``lane[4]`` on ``VSS``). Neighbouring pins
on the same rails read the same voltage. Both rails are within 1.6%. Run 12's
drop scaled to the corrected power gave 15.4 mV and 16.4 mV, more than runs
14 and 15 measured, although the two runs do not share a database. The added SRAM
current is drawn in the north half close to the taps, while the worst nodes
are 1,700 um south of them.

.. figure:: lathe_rcu_ir_vdd.png

   Static drop on the Metal1 rails of ``VDD`` (run 15, at 91.96 mW, worst
   13.57 mV)

.. figure:: lathe_rcu_ir_vss.png

   Static rise on the Metal1 rails of ``VSS`` (run 15, at 91.96 mW, worst
   14.52 mV)

Current density
---------------

The specification (section "Current density") requires the grid and via
current at 1.25 times the peak-workload power to stay under 70% of the DC
limits of the technology LEF at 125 C. The LEF gives one average DC limit a
layer, and that limit is taken as the 125 C one. The figures come from
``make check-current-density`` on run 15's IR currents at 91.96 mW, which
already applies the 1.25. The grid has no Metal2 to Metal4 wires outside its
via stacks, and it does not use TopVia2 or TopMetal2.

.. list-table:: Worst segment of each layer at 1.25 times peak current (run 15)
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Layer
     - LEF limit
     - Share
     - Current
     - Place (um), net
   * - Metal1
     - 1 mA/um
     - 62.2%
     - 0.219 mA
     - 1,546.32 to 1,546.58, 68.04, 0.44 um wide, ``VSS``
   * - Via1 to Via3
     - 0.4 mA a cut
     - 17.6%
     - 0.226 mA
     - 1,546.81, 68.04, 4 cuts, ``VSS``
   * - Via4
     - 0.4 mA a cut
     - 17.6%
     - 0.226 mA
     - 1,545.55, 68.04, 4 cuts, ``VSS``
   * - Metal5
     - 2 mA/um
     - 42.7%
     - 1.365 mA
     - 1,246.99 to 1,254.51, 1,721.07 to 1,721.79, 2 um wide, ``VDD``
   * - TopVia1
     - 1.4 mA a cut
     - 3.9%
     - 0.173 mA
     - 1,546.81, 65.00, 4 cuts, ``VSS``
   * - TopMetal1
     - 15 mA/um
     - 16.1%
     - 19.360 mA
     - 1,263.75, 1,759.04 to 1,278.75, 1,764.04 under the third tap, 10 um
       wide, ``VDD``

Every layer stays under 70%. The worst Metal1, via and TopVia1 segments are
at the south edge under the third ``VSS`` trunk, where the Metal1 rails of
the standard cells meet the via stack, about 600 um south of the nearest
SRAM. Run 12 expected its Metal1 share of 53.8% to hold, since standard-cell
power barely changed, but the worst Metal1 segment of runs 14 and 15 reads
62.2% on a different rail. Its cause was not analysed.

The layers that feed the SRAMs (Via4, Metal5, TopVia1 and TopMetal1) carry
currents that rest on the SRAM abstract and on the ``power.macro_mw`` share,
so their figures near the SRAMs are estimates. A macro's current leaves the
grid at its Metal4 supply pins through Via4 from Metal5. The worst Metal5
segment lies over ``u_log0l`` beside the third ``VDD`` tap. The settings put
the mean of the 512x32 macros on every instance, which leaves ``u_log0l``
with 4.51 mW of the 4.76 mW that the access count gives it. A segment that
carries only that macro's current can therefore rise by 4.76 / 4.51 = 1.06,
which would take the worst Metal5 segment to about 45.1% (estimate).

Model limits
------------

The following figures rest on simplified SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Model
   * - SRAM power, both columns
     - Typical Liberty only. Slow and fast models exist (28.8 mW and 45.2 mW
       of SRAM power on run 14's activity), but sign-off's power check reads
       the typical one. The energy of an access is a scalar, with no
       dependence on slew, load, address or data.
   * - SRAM leakage
     - Typical Liberty at 25 C, at most 0.32 uW a macro. The slow model at
       125 C gives at most 1.9 uW.
   * - Drop and current at the SRAMs
     - The SRAM LEF is an abstract with Metal4 supply pins and obstructions.
       Each macro's current enters at its pins, and the drop inside the macro
       is not covered.

Not covered
-----------

Runs 14 and 15 are the sign-off runs with the ``power.macro_mw`` settings,
so their IR and current-density figures include the corrected SRAM power.
Run 15 wrote its figures to ``signoff.csv``, and the record check of the
release run on the same build compared ``power_mw`` with them and passed
(``release_1_0.rst``). The added power of each macro
is the mean of its instances, the drop inside the SRAMs is not covered, and
sign-off's power and IR checks ran at the typical corner only. Dynamic drop
was not analysed.
