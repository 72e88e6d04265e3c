===========================
Getxo-ETE Integration Notes
===========================

Getxo-ETE is delivered as one flat hard block in ASAP7, timed at 889 ps on
``clk`` at the SS corner (0.63 V, 100 C). The headset processor places two
instances, one per eye camera. The instances share nothing. Each has separate
point and result streams, an AXI4-Lite slave with a 16 KB address range and an
interrupt. Both are built from the same views.

The outline is a 3:2 rectangle whose long north edge abuts the camera front
end. Its size is fixed at RTL freeze and derived in *Getxo-ETE Specification*,
section Floorplan. The port behaviour is specified in *Getxo-ETE Interface*.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 30

   * - Edge
     - Ports
     - Pins
     - Layer and placement
   * - north
     - ``pt_tdata[63:0]``, ``pt_tvalid``, ``pt_tlast``, ``pt_tready``,
       ``res_tdata[127:0]``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - 198
     - M5, in the front end's order below
   * - west
     - the ``s_axil_*`` ports, ``irq``
     - 111
     - M4, below the macro row
   * - south
     - ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 21
     - M5, clear of the hypothesis SRAM

The north pins are placed from west to east in this order, which is the front
end's port order:

#. ``pt_tdata[0]`` to ``pt_tdata[63]``
#. ``pt_tvalid``, ``pt_tlast``, ``pt_tready``
#. ``res_tdata[0]`` to ``res_tdata[127]``
#. ``res_tvalid``, ``res_tlast``, ``res_tready``

Both instances are placed in R0, so that the north edge faces the front end.
A mirrored placement (MY) would reverse the pin order against the front end.
The hand-off requires the placed north pins to match this order.


Clocks
======

``clk`` is the core clock at 889 ps. ``axil_clk`` must be ``clk`` divided by
two in the SoC clock controller, with its rising edges aligned to every other
rising edge of ``clk``. The block times all paths between the two clocks as
synchronous, so the chip's clock tree must deliver both pins with matched
insertion delay. The block's uncertainties are 27 ps (setup) on ``clk``,
53 ps (setup) on ``axil_clk`` and 8 ps (hold) on both, and any skew between the
two pins beyond that must be covered at chip level.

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

The supply pins (VDD and VSS) are the block's M9 straps. M8 and M9 carry only
power, and signals use M1 to M7. Inside the block the static IR drop is held
to 3% of the supply on each rail, judged at the typical corner. The chip grid
adds further drop on top of that, so the chip's limit must allow for the
block's share.

The IR analysis uses the SRAM powers below, with each macro read in each cycle.
The macros have only a typical Liberty view, so these figures are estimates.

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

The power of the standard cells comes from the activity of the testbench's
workload run.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the routed block, merged with the kit's cell and macro layouts
   * - abstract LEF
     - outline, pins and obstructions
   * - Liberty, SS and FF
     - timing model of the block's ports
   * - netlist
     - scan-inserted netlist with the chain definitions
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - block constraints for ``func`` and ``shift``
   * - sign-off record
     - the sign-off report of the release, including its open items

Timing through the SRAM macros rests on their typical-only Liberty, derated by
10% at sign-off. Liberty arcs that pass through a macro are therefore
estimates. The Makefile builds all views from the repository and the
installed tools.
