Floorplan and power grid
========================

These runs brought up the floorplan, pin, macro and grid scripts on the full
netlist. Three of them stopped in the tool and changed the scripts.

Metal5 straps in their own grid
-------------------------------

With the Metal5 straps defined in the same pdngen grid as the Metal1 rails,
the grid step stopped in pdngen's channel repair::

   [WARNING PDN-0178] Remaining channel (15.3600, 14.9000) - (2815.2000, 359.3200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (2564.6400, 925.8800) - (2815.2000, 1167.8000) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The rails reach the TopMetal1 trunks and straps through via stacks. The
Metal5 straps run parallel to the rails and never join them, and with them in
the rails' grid the channel repair gives up. The fix puts the Metal5 straps in
a second grid of the same voltage domain (``straps`` in
``flow/scripts/pdn.tcl``), which connects only Metal5 to TopMetal1. The rails'
grid then builds without warnings, and ``check_power_grid`` reports both nets
whole::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The same run showed ``PDN-0191`` (an offset of 104.944 um off the 5 nm
manufacturing grid), so the tap, trunk and strap centres are now rounded to
that grid before pdngen sees them.

Supply pins
-----------

pdngen adds a pin wherever a strap that extends to the boundary meets the die
edge, which gave 20 TopMetal1 pins at both ends of the ten trunks. The
floorplan check reported them::

   FAIL supply taps: 10 taps on TopMetal1 at the north edge, 0 missing, 20 other supply pins

``flow/scripts/pdn_post.tcl`` now removes those pins before it creates the ten
taps, which are the only supply pins left.

Clock gates
-----------

The clock gates were first marked do-not-touch so that no repair would size
them. Two steps then failed. ``global_connect`` skipped their supply pins
(``ODB-0383 ... is marked do not touch and will be skipped in global
connections``), and the placement repair could not buffer ``scan_en``, whose
loads include every gate's ``SCE`` pin::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The mark is gone. ``sg13g2_slgcp_1`` is on the platform's do-not-use list and
has no cell of the same function and pins, so the resizer can neither pick nor
swap it. The floorplan check counts the gates in the placed database against
the floorplan instead.

Not checked
-----------

The grid has not been through a drop or current-density analysis. The strap
widths (40 um trunks, 14 um TopMetal1 straps, 2 um Metal5 straps at a 30 um
pitch) are first estimates and wait for the first power run.
