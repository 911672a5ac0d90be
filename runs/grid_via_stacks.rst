Grid via stacks and vertical routing
====================================

The first global route after the clock tree overflowed in the lanes, under
the TopMetal1 trunk at x = 1,556 um among others. The grid joins the Metal1
rails straight to TopMetal1 (``add_pdn_connect -grid core -layers {Metal1
TopMetal1}``), so every rail crossing a trunk or strap gets a via stack as
wide as the trunk (40 um) or strap (14 um), with a pad on each of Metal2 to
Metal5 every 3.78 um. Vertical routes on Metal2 and Metal4 cannot pass under
a trunk at all, and the ten trunks and 18 straps cover 652 um of the 2,800 um
core width.

Experiment
----------

The placed database of placement run 4 and a copy rebuilt from the same
synthesized netlist with ``-max_columns 4`` on that connection (scratch
folder, not committed) were both routed globally with the same layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15), before the
clock tree and scan stitching. The router's resource analysis::

   stacks as wide as the strap     stacks of at most 4 cut columns
   Metal2  Vertical   810783       Metal2  Vertical   987177
   Metal3  Horizontal 1145645      Metal3  Horizontal 1154298
   Metal4  Vertical   823088       Metal4  Vertical   999518
   Metal5  Horizontal 1256218      Metal5  Horizontal 1270755

.. list-table::
   :header-rows: 1

   * - Grid
     - Metal2 and Metal4 tracks
     - Overflow
     - Wire length (um)
     - Setup WNS, slow, placed (ns)
   * - via stacks as wide as the strap (run 4)
     - 1,633,871
     - 0
     - 4,261,428
     - +0.093
   * - at most 4 cut columns
     - 1,986,695 (+22%)
     - 0
     - 4,085,193
     - -0.275

Neither placed database overflows before the clock tree, so the overflow of
the routed run comes from what the tree and the scan chains add in the lanes.
The narrower stacks give back 22% of the vertical tracks on Metal2 and
Metal4. Each stack carries the current of one rail segment, tens of
microamperes, which four cut columns carry far inside the via limits. The
placement differs between the two runs, which is why WNS moved; both are
inside the goal of -0.42 ns.

Decision
--------

Not applied yet. The routed run in progress starts from the database of
placement run 4, and the committed scripts must rebuild what is recorded. The
change goes in with the next placement, together with whatever the routed
run's congestion map shows. The IR run has to confirm the via share of the
drop.
