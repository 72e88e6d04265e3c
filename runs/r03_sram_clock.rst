SRAM clock pins on the register tree
====================================

Sign-off's ``clocks`` check failed on ``flow2`` (commit ``d9a1adc``): the slew at the SRAM
clock pins was 144 ps against the kit's 60 ps at the typical corner, and the port skew at
``u_select.res_tdata_q`` left its window.

Cause: each SRAM clock pin is about 25 fF, and the pre-tree hook had hung it directly on a
leaf net of the register tree. The leaf buffer then drove the pin in addition to its flops.

Fix: after the tree is built, each SRAM gets its own buffer, a copy of the buffer of the leaf
that it was hung on, placed beside the macro's clock pin. The ``clocks`` check then passed
(16 of 16 items), and fewer hold buffers were needed after the tree.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - clock slew at SRAM pins (TT)
     - 144 ps
     - within 60 ps (worst clock-pin slew 33.5 ps)
   * - cells after the clock tree stage
     - 54,610
     - 54,036

The stage reports had also shown -37 ps of hold after routing, which sign-off did not see:
extraction alone leaves the timer without wires, so the reports now read the extracted
parasitics through a SPEF file.
