Scan enable of the solver's clock gates
=======================================

The first layout (``flow1``, from the first RTL drop) went through scan insertion and
stitching into eight chains. The own scan shift simulation (``make check-scan``) then failed:
chains 0 to 3 came back unknown, 3,844 bit errors in all.

Cause: the 30 clock gates of the solver's matrix entries had their test enable tied low (a
TIELO cell in the netlist), because the solver had no ``scan_en`` port yet. In shift mode the
registers behind those gates got no clock, so every chain that passed through them broke.

Fix: the solver and its sequencer take ``scan_en`` and pass it to every gate's test enable.
After that, all eight chains return the shifted pattern (7,973 flops, 0 errors), on the
placed and on the final netlist.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - chains returning the pattern
     - 4 of 8
     - 8 of 8
   * - bit errors
     - 3,844
     - 0
