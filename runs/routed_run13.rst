Routed run 13
=============

Run 13 is the first run of the whole flow in one ``make signoff`` from a
clean clone, with ``build/`` a link to an empty folder under ``/var/cache``
and no manual step between its stages. Run 12 had reached SIGNOFF PASS on a
database built stage by stage: its ECO stages were started by hand, and the
clean rebuild of it was stopped in the first ECO round. At about 6.5 hours
of build and 35 minutes of sign-off it could not run in one go within a
session, so the flow was changed first.

Flow changes
------------

The ECO rounds of run 12 mended the same classes of miss each time, and each
one was moved to its cause in the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss in run 12
     - Where it was mended
     - Where it is mended now
   * - 16 SRAM input gates over the antenna ratio behind their pins
     - antenna stage after the third ECO round
     - ``flow/scripts/route_global.tcl``, a diode on each net of
       ``flow/antenna_sram_pins.txt`` before the first global route
   * - SRAM clock pins at 0.497 ns of slew at typical
     - first ECO round (11 buffers to ``sg13g2_buf_8``)
     - ``route_global.tcl``, before the first global route
   * - hold at the SRAM data inputs (-0.212 ns at slow) and pins over the
       slew and capacitance limits after routing
     - first and second ECO rounds (2,707 and 208 nets rerouted)
     - ``route_global.tcl``, a second repair pass on fresh global routes, with
       a hold margin of 0.1 ns (was 0.05)
   * - long nets with few loads over their limits, which ``repair_design``
       judges on wire load models on a routed database
     - electrical stage, without a hold check of the near loads, then a
       third ECO round for the hold miss that the splits made
     - ``flow/scripts/eco.tcl``, the same split judged on sign-off's
       extraction, ahead of the round's own hold repair
   * - final report and GDS after every stage
     - six times
     - once, after the last ECO round

The electrical and antenna stages are gone, and ``make eco`` is two rounds of
``eco.tcl``. A round with no hold or setup miss and no net within 10% of a
limit writes its database unchanged. Every stage runs at 12 threads
(``NUM_CORES`` and ``BACKEND_THREADS``), where run 12 ran at 8.
``make signoff`` runs the strict antenna probe beside sign-off, then the own
checks and the ``scan_en`` and SRAM clock reports.

Scan enable
-----------

Every sign-off mode held ``scan_en`` by case analysis, and the flow left it
out of setup repair on the global routes and in the ECO, so its fall before
the capture edge and its rise before the next shift edge, through a tree of
11,463 enables, were never timed. ``shift`` now leaves ``scan_en`` free with
``test_mode`` at 1, so its paths to the scan and clock-gate test enables are
timed against the 8 ns port budget at the 20 ns period, from ``clk_core`` and
from ``clk_ring`` (chain 15), together with the capture paths at that period.
The flow's constraints give it an input delay of -3.667 ns at the core
period, which leaves it the same 12 ns, and the repairs no longer leave it
out. On run 12's final database with sign-off's extraction the new
constraints already pass (``make scan-enable``)::

   Scan enable: worst setup slack 6.891 ns at u_mbist.gen_compare[10].a_capture[14]$_DFF_P_/SCE
   Scan enable: worst hold slack 1.026 ns at u_ring.u_status_ack_sync.data_out$_DFF_PN0_/SCE

Those figures are at slow. At fast they are 9.918 ns of setup and 0.380 ns
of hold slack.

SRAM power
----------

Sign-off's power check counts each SRAM access at the square of its rate.
The macros' Liberty charges an access under ``MEN`` and ``WEN`` (or ``REN``)
together, OpenSTA weights that by the product of the two pins' duties, and
the wrappers drive each pair from one signal. On run 12 the check gave 16.67
mW of macro power where the Liberty access energies at the measured rates
give 35.24 mW ("Peak-workload IR and current density"). The missing 18.55 mW
is now given to sign-off as ``power.macro_mw``, as the mean over each macro's
instances.
