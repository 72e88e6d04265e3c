Scan chains ordered after the clock tree
========================================

The layout of run full4 carried 2,125 hold buffers, about 4% of its cells. We traced every scan
input of that layout back to the flop that shifts into it and compared the two flops' clock
arrivals at FF (sign-off's FF parasitics, constraints of ``func`` with ``scan_en`` free). The
chains had been stitched by location in 10 um bands before the tree existed, so a shift crossed
from one leaf of the tree to another at 4,555 of the 7,965 flop-to-flop shifts.

.. list-table::
   :header-rows: 1

   * - Shift, full4 layout
     - Shifts
     - With hold buffers
     - Hold buffers
   * - Both flops on one leaf
     - 3,412
     - 30
     - 36
   * - Flops on different leaves
     - 4,555
     - 1,210
     - 1,297

The two flops of a shift within a leaf are clocked within a few ps of each other, and such a
shift keeps well over the repair's 10 ps margin at FF with no buffer (clock-to-QN about 42 ps
against a library hold time of about 6 ps and the 8 ps uncertainty). Two leaves arrive up to some
20 ps apart, and a shift into the later one then falls under the margin. The margin itself was not the
cause, because the shifts within a leaf almost never needed buffers under it.

Fix
---

``flow/scan_order.tcl`` runs in the clock-tree stage once the tree is built and both clocks are
balanced, before timing repair. It takes the flops of each leaf together, latest fast-corner
arrival first, orders the leaves in a serpentine of their centres over 20 um bands, cuts the
chains as before (the ``axil_clk`` flops and the lockup latch first in chain 0) and stitches
them again. The placement-stage stitch stays, because placement and its repair should see the
scan loads. The procedures that both stitches share moved to ``flow/scan_common.tcl``. The chain
file of the final order is ``build/getxo_ete/cts/scan_chains.txt``, which ``make check-scan``
now reads.

Result
------

Both layouts below come from the same synthesized netlist (the RTL of commit ``5cebc6b``) and
the same flow, with and without the new step. The figures are the flow's own final reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the step
     - With the step
   * - Shifts that change leaf
     - not counted (about 4,500 in full4)
     - 309
   * - Hold buffers
     - 2,031 (1,076 at the tree, 955 at global route)
     - 825 (481 at the tree, 344 at global route)
   * - Placed cells
     - 54,822
     - 53,585
   * - Setup slack, SS
     - +14.2 ps
     - +18.4 ps
   * - Hold slack, FF
     - +10.3 ps
     - +11.4 ps

Hold buffers fell by 1,206 and setup slack did not drop, so the step is kept. ``make check-scan``
shifted a pattern through all eight reordered chains of the new layout with no error, and the
equivalence proof of the placed netlist still passes (it holds ``scan_en`` at 0, so it does not
see the chains). The 309 shifts between leaves still meet arrivals in whatever order the
serpentine of leaf centres gives, and we did not try to order the leaves by arrival as well.
