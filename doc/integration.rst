===========================
Getxo-ETE Integration Notes
===========================

Getxo-ETE is delivered as one flat hard block in ASAP7, timed at 889 ps on
``clk`` at the SS corner (0.63 V, 100 C). The headset processor places two
instances, one per eye camera. The instances share nothing. Each has separate
point and result streams, an AXI4-Lite slave with a 16 KB address range and an
interrupt. Both are built from the same views.

The outline is a 3:2 rectangle of 182.28 x 121.53 um whose long north edge
abuts the camera front end. Its size is derived in *Getxo-ETE
Specification*, section Floorplan. The port behaviour is specified in
*Getxo-ETE Interface*.


Pins
====

The pins are placed by ``flow/pins.tcl``. Each is a 0.024 x 0.4 um shape on
the die edge, and pins stand on whole tracks of the 48 nm M4 and M5 pitch,
evenly spread over the stretch of edge given below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 8 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - north
     - ``pt_tdata[63:0]``, ``pt_tvalid``, ``pt_tlast``, ``pt_tready``,
       ``res_tdata[127:0]``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - 198
     - M5
     - x = 2.41 to 172.62 um, 0.864 um apart, in the front end's order below
   * - west
     - the ``s_axil_*`` ports in the order awaddr, awvalid, awready, wdata,
       wstrb, wvalid, wready, bresp, bvalid, bready, araddr, arvalid,
       arready, rdata, rresp, rvalid, rready, then ``irq``
     - 111
     - M4
     - y = 2.32 to 70.96 um from south to north, 0.624 um apart, below the
       macro row
   * - south
     - ``scan_in[7:0]``, ``scan_en``, ``rst_n``, ``clk``, ``axil_clk``,
       ``axil_rst_n``, ``scan_out[7:0]``, from west to east
     - 21
     - M5
     - x = 42.30 to 154.62 um, 5.616 um apart, clear of the hypothesis SRAM
       (``clk`` at 98.46 um, ``axil_clk`` at 104.08 um)

Bus bits are placed from bit 0 upwards. The east edge has no pins. The supply
pins are described under Power.

The north pins are placed from west to east in this order, which is the front
end's port order (``flow/north_pin_order.txt``):

#. ``pt_tdata[0]`` to ``pt_tdata[63]``
#. ``pt_tvalid``, ``pt_tlast``, ``pt_tready``
#. ``res_tdata[0]`` to ``res_tdata[127]``
#. ``res_tvalid``, ``res_tlast``, ``res_tready``

Both instances are placed in R0, so that the north edge faces the front end.
A mirrored placement (MY) would reverse the pin order against the front end.
The hand-off requires the placed north pins to match this order, which
``make check-pins`` checks on the final layout.


Clocks
======

``clk`` is the core clock at 889 ps. ``axil_clk`` must be ``clk`` divided by
two in the SoC clock controller, with its rising edges aligned to every other
rising edge of ``clk``. The block times all paths between the two clocks as
synchronous, so the chip's clock tree must deliver both pins with matched
insertion delay. The block's uncertainties are 27 ps (setup) on ``clk``,
53 ps (setup) on ``axil_clk`` and 8 ps (hold) on both, and any skew between the
two pins beyond that must be covered at chip level.

The block's ``axil_clk`` tree is balanced to its ``clk`` tree. In run full4
the mean clock arrival at the registers at SS was 252 ps after the ``clk`` pin
and 255 ps after the ``axil_clk`` pin, and the crossings close inside the
block with the pins aligned.

In the ``shift`` mode (``scan_en`` at 1) both clocks run at 5.0 ns. Both
clock pins are on the south edge, where the block's trees start.


Resets
======

``rst_n`` resets the core and ``axil_rst_n`` the register side. Both are
active-low synchronous inputs, sampled by a register in the matching clock
domain, so they must be driven from logic timed to that clock. Each must be
held low for at least four ``axil_clk`` cycles (eight ``clk`` cycles for
``rst_n``). They can be asserted and released independently. A reset of one
domain alone leaves the other working, as described in *Getxo-ETE Interface*,
section Resets.


Timing budgets
==============

The budgets below apply in the ``func`` mode at SS with 5% OCV. Hold is also
met at FF. All minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pt_*``
     - ``clk``
     - 311 ps
     - 356 ps
   * - ``res_*``
     - ``clk``
     - 311 ps
     - 356 ps
   * - ``s_axil_*``
     - ``axil_clk``
     - 978 ps
     - 978 ps
   * - ``irq``
     - ``clk``
     -
     - 445 ps
   * - ``rst_n``
     - ``clk``
     - 444 ps
     -
   * - ``axil_rst_n``
     - ``axil_clk``
     - 889 ps
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 311 ps
     - 356 ps

The budgets count from the mean clock arrival at the block's registers, not
from the clock pins, so the chip must add the latencies given under Clocks.
The stream ports face the abutting front end. The AXI4-Lite ports cross the
die from the fabric. All outputs come from registers.

At four lanes a frame's result leaves within 20,000 ``clk`` cycles of its
``pt_tlast`` beat, provided ``res_tready`` stays high. The lane count and its
limit are given in *Getxo-ETE Specification*, section Latency budget.


Scan
====

The block has full scan in eight chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, with ``scan_en`` as the shift enable. ``scan_en`` also
drives the test enable of all clock gates, and it must be 0 in function. The
chain that holds the ``axil_clk`` registers passes into core registers through
a lockup latch. The chain order and lengths come with the scan-inserted
netlist.


Power
=====

The supply pins are the block's M9 straps, 1.6 um wide at a 20 um pitch, nine
for VDD and nine for VSS. M8 and M9 carry only power, and signals use M2 to
M7. The grid is described in *Getxo-ETE Specification*, section Power grid and
clock tree.

Sign-off's power check gave 66.8 mW for the workload run (``test=workload``,
``func`` mode, TT corner) in run full4.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power
   * - SRAM macros
     - 48.4 mW
   * - registers
     - 8.7 mW
   * - combinational cells
     - 5.7 mW
   * - clock tree
     - 3.9 mW
   * - total
     - 66.8 mW

The SRAM figure is an estimate, because the macros have only a typical
Liberty view. The activity comes from a simulation without cell delays, so
glitch power is left out.

The static IR drop is judged at the typical corner with the SRAM powers
below, each macro read in each cycle, and ideal supplies at the M9 pins. The
chip grid adds further drop on top of the block's, so the chip's limit must
allow for the block's share.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram7_256x32``
     - 8
     - 2 mW
     - 16 mW
   * - ``fakeram_256x128``
     - 1
     - 4 mW
     - 4 mW

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Drop
     - Limit
     - Worst point (full4)
   * - VDD
     - 1.96% (13.7 mV)
     - 3%
     - compacted bank 1
   * - VSS
     - 2.28% (16.0 mV)
     - 3%
     - compacted bank 1


Hand-off views
==============

``make views`` builds the layout if needed and writes the views below to
``build/getxo_ete/views/``. The timing views and the parasitics are written
from the final database with the ``func`` constraints, less the port drivers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``getxo_ete.gds``
     - the routed block, merged with the kit's cell layouts. The kit has no
       layout for the SRAM macros, so they are empty cells that the chip
       must fill.
   * - ``getxo_ete.lef``
     - abstract with outline, pins and obstructions covering every layer
       that the block uses
   * - ``getxo_ete_ss.lib``, ``getxo_ete_ff.lib``
     - timing models of the ports at SS and FF, each from its own session
       with extracted parasitics
   * - ``getxo_ete.v``
     - final netlist with the scan chains stitched, without tap, filler and
       decap cells
   * - ``scan_chains.txt``
     - for each chain its ports, flop count and the cells in shift order
   * - ``getxo_ete.spef``
     - parasitics extracted from the routed block in the SS session
   * - ``getxo_ete_func.sdc``, ``getxo_ete_shift.sdc``
     - block constraints of the ``func`` and ``shift`` modes
   * - ``SS.log``, ``FF.log``
     - the logs of the two sessions

Every flop in a chain passes the inverse of its scan input on (from QN), as
the chain file states. The constraint files take the mean clock arrival from
the sign-off command's SDC helper, so they must be read where that helper is
installed. The sign-off report is not a view. The sign-off command writes it
to ``build/signoff/getxo_ete/report.json``, and the block is not signed off
yet (see the README).

Timing through the SRAM macros rests on their typical-only Liberty, derated by
10% at sign-off. Liberty arcs that pass through a macro are therefore
estimates.
