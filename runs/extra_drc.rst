Extra KLayout DRC rules
=======================

A sign-off run of a design of over 10,000 cells leaves out the kit's extra KLayout rules (``[decks] extra_rules =
false``). They were run once on each block's final GDS, by the ``drc`` check of a copy of the block's sign-off
configuration with ``extra_rules = true``, each in a folder of its own::

    signoff run COPY_OF_signoff/BLOCK.toml --only drc --out OWN_FOLDER

The copies differ from the committed configurations only in that key and in the paths of ``[files]``, which point
to the build named below. The check first holds the GDS to the database and then runs the main, front-end,
back-end, well and extra decks.

.. list-table::
   :header-rows: 1

   * - Block
     - GDS
     - Rules
     - Markers
     - Wall time
   * - ``ogee_dfa``
     - release 1.0 build (commit f8136f5, the release run's ``build/ogee_dfa/final.gds``)
     - 862
     - 0 (``drc`` 3 of 3 items pass; 0 shapes missing from the GDS, 0 cells differ)
     - 97 min
   * - ``ogee_dfa6``
     - first ogee_dfa6 build (flow at commit 8767587), whose figures the release 1.1 run repeated
     - 862
     - 0 (``drc`` 3 of 3 items pass; 0 shapes missing from the GDS, 0 cells differ)
     - 177 min, at low priority beside the release runs
   * - ``ogee_dfa``
     - release 1.3 development build (the layout of commit 815fd06; its DEF equals the release run's)
     - 862
     - 0 (``drc`` 3 of 3 items pass; 0 shapes missing from the GDS, 0 cells differ)
     - 78 min at ``-j 6``, at low priority beside the release runs
   * - ``ogee_dfa``
     - release 2.0 layout (the build at commit 4e0b006, from the flow of the release commits)
     - 862
     - 0 (``drc`` 3 of 3 items pass; 0 shapes missing from the GDS, 0 cells differ)
     - 101 min at ``-j 3``, at low priority beside the release runs
   * - ``ogee_dfa6``
     - release 2.0 layout (as above)
     - 862
     - 0 (``drc`` 3 of 3 items pass; 0 shapes missing from the GDS, 0 cells differ)
     - 145 min at ``-j 3``, at low priority beside the release runs

No marker was found, so nothing needed a fix. The SRAM macros are black boxes here as in every ``drc`` run, and metal
density was not checked.

The rules were not run on the release 1.2 GDS of either block, nor on the release 1.3 GDS of ``ogee_dfa6``. A run
on the latter was started at ``-j 1`` and stopped with its session before it finished, and a second one would not
have ended within the time left after the release runs.
