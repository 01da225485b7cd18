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

``make utilization`` is again an own check of ``make signoff``, and fails with exit status 2 from make outside
53% +- 1 point, with or without spares. The development builds started at commit 3d3fb80 ran on to the final
database, with the routing and ECO stages at commit 75d5ff2, whose flow inputs differ only in comments. Their final
DEF equals release 2.0's (SHA-1 b77277ab for ``ogee_dfa``, b2282323 for ``ogee_dfa6``), and the check fails on both:

.. code-block:: text

   utilization: 50353 standard cells 969920 um2, of which 806 spare and tie cells 11474 um2, 10 macros 539235 um2, core 2949144 um2
   utilization: with spares 51.17% against the outline's 53% +- 1 point, -1.83 points, FAIL
   utilization: without spares 50.78% against the outline's 53% +- 1 point, -2.22 points, FAIL
   utilization: 60347 standard cells 1157888 um2, of which 1001 spare and tie cells 14250 um2, 12 macros 647082 um2, core 3514819 um2
   utilization: with spares 51.35% against the outline's 53% +- 1 point, -1.65 points, FAIL
   utilization: without spares 50.95% against the outline's 53% +- 1 point, -2.05 points, FAIL

So ``make signoff`` fails on the release 2.0 layout of both blocks, and ``utilization_band`` stays in
``signoff/pending`` with these figures. The placed database of ``ogee_dfa`` also fails it (48.76% with spares,
48.38% without), since the placed design lies below the band by design.

.. list-table:: Utilization of the release 2.0 layout, cells and macros over the core
   :header-rows: 1

   * - Stage
     - Aim
     - ``ogee_dfa``
     - ``ogee_dfa6``
     - Check
   * - placement, with spares
     - 47.2% +- 2 points
     - 48.76%, pass
     - 48.99%, pass
     - ``make check-floorplan`` (CI)
   * - final, with spares
     - 53% +- 1 point
     - 51.17%, fail
     - 51.35%, fail
     - ``make utilization`` (``make signoff``)
   * - final, without spares
     - 53% +- 1 point
     - 50.78%, fail
     - 50.95%, fail
     - ``make utilization`` (``make signoff``)

Sign-off run
------------

``make signoff THREADS=6 SIGNOFF_ARGS="-j 4"`` ran for each block in the development checkout at commit 2acac30,
whose flow and sign-off inputs equal those of the commits that follow it. It rebuilt the layout from scan stitching
(the placement was already built) and wrote the release 2.0 DEF again (b77277ab, b2282323). The ``signoff`` run
gave SIGNOFF PASS on both blocks (32 checks), its ``faults`` check passing 11 of 11 with the new fault:

.. code-block:: text

   utilization_overfull: the command exited with 1 and printed 'is outside'
   SIGNOFF PASS ogee_dfa: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS ogee_dfa6: 32 passed; not applicable: frozen, levels

Every own check passed but ``make utilization``, and ``make signoff`` exited with status 2 on both blocks:

.. code-block:: text

   make[1]: *** [mk/checks.mk:51: utilization] Error 1
   signoff: own checks failed: utilization
