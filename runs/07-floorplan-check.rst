Floorplan and scan check on a bad input
=======================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets (utilization, keep-outs, pin sides
and order, macro orientation, flop types, routing layers). CI runs it on the
lane's global placement.

To see it fail once, we moved the pin of ``rx_i[0]`` of the placed lane (run
05) from the south edge to the north edge in a copy of the database, and ran
the check on both:

.. code-block:: text

   bad copy:
   FAIL the south edge has 67 of 68 receive and transmit pins
   FAIL rx_i[0] is on the north edge
   Error: check_floorplan.tcl, 286 2 floorplan checks failed

   placed lane:
   utilization 64.0% of 6094 um2
   scan flops 2913, synchronizer flops 18
   floorplan and scan targets met

The placed lane's utilization is 64.0% after repair, from 57.9% at the
floorplan. Only the pin order was damaged in this test; the other targets were
not each seen to fail.
