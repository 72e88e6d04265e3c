Sizing and the lane count
=========================

The first synthesis of the whole RTL (run ``synth1``, SS corner, RVT and LVT, real clock)
gave 49,996 cells with four lanes, 7,973 of them registers, and 11,087 um2 of cell and macro
area. Per unit, synthesized alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ingest
     - 8,747
   * - compaction
     - 2,995
   * - point buffer (each)
     - 636
   * - solver
     - 14,606
   * - pass controller with 3, 4, 5 lanes
     - 14,412 / 18,942 / 23,866
   * - one lane
     - 4,146
   * - selector
     - 1,739

The lane count moves the size by the pass controller's step, about 4,500 cells a lane. From
the flat count at four lanes that gives about 45,500 cells at three lanes and 54,900 at five;
these two are estimates from the unit runs, not flat synthesis runs. Four lanes is nearest to
50,000.

Each lane count was also built with ``NUM_LANES`` set and run on the reference model's
worst-case frames, in a scratch smoke bench of the top (the top-level testbench itself
overrides no parameter):

.. list-table::
   :header-rows: 1

   * - Lanes
     - Worst latency (cycles)
     - Limit 3,424 + 66,304/L
   * - 3
     - 24,770
     - 25,525
   * - 4
     - 18,763
     - 20,000
   * - 5
     - 15,857
     - 16,684

All three close, so ``NUM_LANES`` stays at 4. The solver measured 184 cycles per hypothesis
typically and 193 at most, against the budget of 200, and the two lid solves 163 cycles.
The solver is 14,606 cells against a plan of 11,000, because its 5x6 matrix of 34-bit
floating-point entries alone is 1,080 flip-flops with their read and write multiplexers; the
specification's size table gives the synthesized figures.
