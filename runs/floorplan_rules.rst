.. ---------------------------------------------------------------------------
.. floorplan_rules.rst  The floorplan rule script on a bad input
.. ---------------------------------------------------------------------------

========================================
Run record: floorplan rules on bad input
========================================

``flow/scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets. It was run on the partition's
placed database of 2d456a8, where every rule passed, and then on a copy in
which one bank of column 0 was turned from MY to R0 and left in place.

The copy failed as it should::

   FAIL  banks stand in 9 columns, planned 8
   FAIL  bank column 2 is R0, planned MY
   FAIL  1568 cells inside a macro keep-out of 1 um
   check_floorplan: 9 rules failed

The script exited with status 1. A supply rule was added afterwards, and on
its first run it failed the placed database of bb452a1 with 6,672 supply
pins of repair buffers off the supply nets. The place stage now ends with
global_connect.

The top's rules (orientation by row, channels of at most 12 um, pin edges,
about 2:1) were not yet run on a top database.
