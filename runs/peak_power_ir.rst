Peak-workload IR and current density
====================================

``lathe_rcu`` is fed only at its ten TopMetal1 taps on the north edge, five
for each rail. The figures below are for chip integration. They describe the
peak workload, which is the testbench's workload run between
``workload_start_ns`` (28,969 ns) and ``workload_end_ns`` (71,897.4 ns), at
the typical corner and 1.2 V. Each table names the run that produced it, so a
newer run can replace one table at a time. Figures marked as estimates come
from scaling and were not produced by a sign-off run.

Power
-----

Sign-off's power check gives the following split. It reports no other
group, and the pad group is empty because the block has no pads.

.. list-table:: Power at the peak workload (run 12, antenna stage)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Sign-off (mW)
     - With the SRAM access power (mW, estimate)
   * - Internal
     - 57.92
     - 76.49
   * - Switching
     - 15.37
     - 15.37
   * - Leakage
     - 0.02
     - 0.02
   * - Clock
     - 29.85
     - 29.85
   * - Sequential
     - 21.74
     - 21.74
   * - Combinational
     - 5.06
     - 5.06
   * - Macro
     - 16.67
     - 35.24
   * - Pad
     - 0.00
     - 0.00
   * - Total
     - 73.32
     - 91.89

Sign-off's macro figure is about half of what the SRAMs draw. The
Liberty model charges each access to the port clock under a condition such
as ``A_MEN & A_WEN & !A_REN``. OpenSTA weights that condition by the product
of the pins' duties, as if the pins were independent. In ``rcu_sram_2p_*``,
``MEN`` and ``WEN`` of port A are one signal, and ``MEN`` and ``REN`` of port
B are one signal. An access at rate d is therefore counted at d squared, for
example 0.50 x 0.50 = 0.25 instead of 0.50 for a fail-log write. Evaluating
the conditions with the tied pins as one signal gives 35.21 mW of SRAM
internal power instead of 16.65 mW. The independent evaluation reproduces
sign-off's figure for every instance to within 0.01 uW, which confirms
the cause. The missing 18.57 mW is not in the IR or current-density results of
run 12.

SRAM access power
-----------------

Port A writes and port B reads. The access rate of a port is the duty of its
memory enable over the workload window, from the activity that sign-off
recorded on the final netlist. The energy of an access is the Liberty
internal power of the port clock at the typical corner (typ_1p20V_25C). That
is the corner of sign-off's power check and of the nominal supply. The slow
model (1.08 V) gives 17% to 19% less energy, which would understate the peak.

.. list-table:: SRAM accesses at the peak workload (run 12, antenna stage, typical corner)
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
from a sign-off folder. Run 12's own folder had been replaced by a later run
when the script was written, so it was run on the sign-off run of the ECO
stage's database (``build/signoff/lathe_rcu_eco1``), whose SRAM activity and
SRAM internal power equal run 12's. You can rerun it on a newer run with::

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

These values add 18.55 mW, so sign-off would report about 91.9 mW at the
peak workload. They must be recomputed when the workload or the netlist
changes. On a run that already has them, compare the script's SRAM total
with that run's ``macro_power_mw`` rather than taking its proposed values. If OpenSTA later evaluates the tied enables as one signal, the values
must be removed.

Static drop
-----------

The specification (section "Static drop") allows 2% a rail at 1.25 times
the peak-workload power, which is 1.6% (19.2 mV) at peak. The worst node of
each rail is a standard-cell pin on the Metal1 rails at the south edge, under
the lanes and farthest from the taps. Sign-off's node voltages cover only
instance pins, so the table gives no worst node on the upper layers.

.. list-table:: Worst static drop (run 12, antenna stage, at 73.3 mW)
   :header-rows: 1
   :widths: 12 20 28 12 28

   * - Rail
     - Drop
     - Place (x, y in um)
     - Layer
     - Estimate at 91.9 mW
   * - ``VDD``
     - 12.3 mV, 1.03%
     - 1,416.72, 71.82
     - Metal1
     - 15.4 mV, 1.29%
   * - ``VSS``
     - 13.1 mV, 1.09%
     - 1,448.88, 68.43
     - Metal1
     - 16.4 mV, 1.37%

The estimates scale the drop with the total power (91.89 / 73.32 = 1.253).
They are likely pessimistic, because the added current is drawn by the SRAMs
in the north half close to the taps, while the worst nodes are 1,700 um south
of them. Both estimates are within 1.6%.

.. figure:: lathe_rcu_ir_vdd.png

   Static drop on the Metal1 rails of ``VDD`` (run 12, antenna stage, at 73.3 mW)

.. figure:: lathe_rcu_ir_vss.png

   Static rise on the Metal1 rails of ``VSS`` (run 12, antenna stage, at 73.3 mW)

Current density
---------------

The specification (section "Current density") requires the grid and via
current at 1.25 times the peak-workload power to stay under 70% of the DC
limits of the technology LEF at 125 C. The LEF gives one average DC limit a
layer, and that limit is taken as the 125 C one. The figures come from
``make check-current-density`` on run 12's IR currents, which already applies
the 1.25. The grid has no Metal2 to Metal4 wires outside its via stacks, and
it does not use TopVia2 or TopMetal2.

.. list-table:: Worst segment of each layer at 1.25 times peak current (run 12, antenna stage)
   :header-rows: 1
   :widths: 13 14 11 32 15 15

   * - Layer
     - LEF limit
     - Share
     - Place (um), net
     - Estimate at 91.9 mW
     - Near the SRAMs, at most
   * - Metal1
     - 1 mA/um
     - 53.8%
     - 1,078.17 to 1,080.53, 86.94, 0.44 um wide, ``VDD``
     - 67.4%
     - no SRAM current
   * - Via1 to Via3
     - 0.4 mA a cut
     - 15.1%
     - 1,546.81, 68.04, 4 cuts, ``VSS``
     - 18.9%
     - no SRAM current
   * - Via4
     - 0.4 mA a cut
     - 15.1%
     - 1,545.55, 68.04, 4 cuts, ``VSS``
     - 18.9%
     - 29.5%
   * - Metal5
     - 2 mA/um
     - 34.0%
     - 1,246.99 to 1,254.51, 1,721, 2 um wide, ``VDD``
     - 42.6%
     - 66.4%
   * - TopVia1
     - 1.4 mA a cut
     - 3.3%
     - 1,546.81, 65.00, 4 cuts, ``VSS``
     - 4.1%
     - 6.4%
   * - TopMetal1
     - 15 mA/um
     - 13.1%
     - 1,263.75, 1,759.04 to 1,278.75, 1,764.04 under the third tap, 10 um wide, ``VDD``
     - 16.4%
     - 25.6%

The estimate scales every segment by 1.253. The added current does not
spread evenly, so the last column bounds the layers that feed the SRAMs. A
macro's current leaves the grid at its Metal4 supply pins through Via4 from
Metal5, and a segment near a fail-log macro can rise by that macro's own
factor, 4.76 / 2.44 = 1.95. The worst Metal5 segment lies over ``u_log0l``
beside the third ``VDD`` tap and is such a segment. The Metal1 rails and the
Via1 to Via3 stacks serve standard cells only, whose power does not change,
so their run-12 shares (53.8% and 15.1%) are expected to hold and the scaled
estimate is pessimistic for them. Every layer stays under 70% in both
columns.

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
       of SRAM power on the same activity), but sign-off's power check reads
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

The corrected power has not been through sign-off's IR check. The
estimates above must be replaced by the figures of a sign-off run with the
``power.macro_mw`` settings. Such a run will also move ``power_mw`` by about
25% from the figure recorded in ``signoff.csv``, so the record check will
fail until the record is rewritten. Dynamic drop was not analysed.
