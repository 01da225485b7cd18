Lane count at first synthesis
=============================

The first synthesis ran the RTL of commit 5c785a2 through the ORFS synthesis step of ``flow/config.mk``
(slow-corner Liberty, ``ABC_AREA = 1``) three times, with ``NUM_LANES`` set to 5, 6 and 7 through
``VERILOG_TOP_PARAMS``. Cells were counted from ``synth_stat.txt``. Logic cells leave out buffers and
tie cells, and include the SRAM macros.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - All cells
     - Buffers and ties
     - Logic cells
     - SRAM macros
     - Area with macros (um2)
   * - 5
     - 33,801
     - 2,918
     - 30,883
     - 10
     - 1,212,105
   * - 6
     - 43,610
     - 6,558
     - 37,052
     - 12
     - 1,484,655
   * - 7
     - 51,368
     - 7,780
     - 43,588
     - 14
     - 1,725,829

The lane count is the one whose logic cell count comes nearest 31,000, so ``NUM_LANES`` is 5. The
design then has five lanes, five transition banks and five class maps, and streams 0 to 19 have a
lane. A lane costs about 6,200 logic cells and 1,600 flip-flops here, more than the plan's estimate,
because every register without an asynchronous reset maps to ``sg13g2_dfrbpq_1`` with its reset tied,
and the synchronous resets and clock-gated storage add logic in front of each flip-flop. No function
was added or removed to reach the count.

The six-lane derivative ``ogee_dfa6`` does not follow this rule: six lanes is its definition, and the
specification's limit of 62,000 cells is its ceiling. Its own first synthesis counted 37,307 logic cells in the
sign-off size check (43,939 cells with the synthesis buffers).
