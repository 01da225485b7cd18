Utilization checks at placement and on the final layout
=======================================================

The specification sizes the outline for 53% utilization of the core, counting standard cells and macros, with a
20% reserve for the clock tree, hold buffers and repair. Two checks hold the design to it. The floorplan check in
CI (``make check-floorplan``) read the placed database against a ceiling of 60% only, so any figure from 0% to 60%
passed. ``make utilization``, the check of the final layout against 53% +- 1 point, had left ``make signoff`` with
release 2.0 and only reported its figure. Neither would have stopped a change that moved utilization far from the
plan.

Placement figure
----------------

Before the growth that the reserve covers, the cells fill ``(53% - m) / 1.2`` of the core, where ``m`` is the
macros' share, so the placed design is expected at ``m + (53% - m) / 1.2``. This is 47.21% at five lanes and 47.24%
at six. The floorplan check now computes that figure from the placed database's macros and core and fails more
than 2 points away from it. Placement repair and the spare cells are already in the placed database and take part
of that tolerance.

The development builds at commit 75d5ff2, whose flow inputs equal release 2.0's for placement, measure:

.. code-block:: text

   utilization: 48.76% (cells 898888 um2, macros 539235 um2, core 2949144 um2)
   utilization: placement figure of the 53% outline 47.21% +- 2.0 points, +1.55 points
   check_floorplan: PASS build/ogee_dfa/5_place.odb
   utilization: 48.99% (cells 1074792 um2, macros 647082 um2, core 3514819 um2)
   utilization: placement figure of the 53% outline 47.24% +- 2.0 points, +1.75 points
   check_floorplan: PASS build/ogee_dfa6/5_place.odb

In ``ogee_dfa`` the netlist's cells and scan growth (852,126 um2, as the floorplan reads them) and the macros fill
47.18% of the core, since the floorplan plans 52.96% rather than exactly 53%. The spare cells and their tie cells
add 0.39 points (11,474 um2) and placement repair 1.19 points (35,288 um2).

Bad input
---------

``tests/cases/utilization_overfull.tcl`` adds unconnected ``sg13g2_buf_16`` cells worth 3% of the core to the
placed database, as a runaway repair would. The check fails on it for both blocks (exit status 1):

.. code-block:: text

   FAIL utilization 51.76% is outside 47.21% +- 2.0 points
   check_floorplan: FAIL, 1 findings in build/faults/utilization_overfull.odb
   FAIL utilization 51.99% is outside 47.24% +- 2.0 points
   check_floorplan: FAIL, 1 findings in build/faults/utilization_overfull.odb

It is registered as the fault ``utilization_overfull`` of each block's sign-off configuration.

Final layout
------------

``make utilization`` is again an own check of ``make signoff``. On a placed database it fails as it should, since
the placed design lies below the band:

.. code-block:: text

   utilization: with spares 48.76% against the outline's 53% +- 1 point, -4.24 points, FAIL
   utilization: without spares 48.38% against the outline's 53% +- 1 point, -4.62 points, FAIL
   utilization: FAIL: utilization outside 53.0% +- 1.0 point
