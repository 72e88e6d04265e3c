Equivalence with x in the reference
===================================

The equivalence proof of the placed, scan-stitched netlist against the RTL first ran its
whole 30-minute budget without an answer, and then passed only with ``golden_x`` set to
``dont_care``. The reference netlist held x values: synthesis lint (SV-276) reported that
the solver's 3-bit row indices could read past the five-row matrix and permutation arrays
(``ete_solver_seq``), so the reference leaves those reads open.

Fix, in the RTL (commit ``ea5484d``): every read by a 3-bit index goes through a view padded
to eight entries with zeros. No generated index leaves the matrix, so results are unchanged;
the synthesized size rose from 49,996 to 50,602 cells. The proof now passes with
``golden_x`` free, from both resets with ``scan_en`` held at 0, in about a minute
(``flow3``).

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - lint warnings SV-276
     - 3
     - 0
   * - equivalence, golden_x free
     - no answer after 1,300 s
     - EQUIVALENT
