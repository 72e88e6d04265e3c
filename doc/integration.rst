===========================
Getxo-ETE Integration Notes
===========================

Getxo-ETE is delivered as one flat hard block in ASAP7, timed at 800 ps
(1.25 GHz) on ``clk`` at the SS corner (0.63 V, 100 C) from release 1.3, and at
889 ps up to release 1.2. These notes describe release 1.4.2, the overflow
interrupt of release 1.4.1 and the ready outputs that fall at reset entry, made
as one metal-only change on release 1.4, whose base layers carry spare cells for
such changes. The figures are release 1.4's where 1.4.2 does not change them
(section Hand-off views, Release 1.4.2). The headset processor places two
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

``clk`` is the core clock at 800 ps (889 ps up to release 1.2). ``axil_clk``
runs at 1,600 ps and must be ``clk`` divided by
two in the SoC clock controller, with its rising edges aligned to every other
rising edge of ``clk``. The block times all paths between the two clocks as
synchronous, with an uncertainty of 8 ps for hold on both clocks and 27 ps
(``clk``) and 53 ps (``axil_clk``) for setup. The chip's clock tree must
deliver the two pins with their rising edges aligned within those 8 ps, because
any further skew between the pins comes straight off the hold slack of the
paths between the clocks.

The block's ``axil_clk`` tree is padded at its port until it arrives with the
``clk`` tree, so both pins see about the same insertion delay. The table gives
the mean clock arrival at the port registers after each pin, by sign-off's
clock check in run final14 (release 1.4). The port budgets count from these
arrivals, so the chip must allow for them when it times the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - ``clk``
     - ``axil_clk``
     - Port skew, ``clk``
   * - SS, 0.63 V, 100 C
     - 262.2 ps
     - 250.5 ps
     - 9.1 ps
   * - TT
     - 183.4 ps
     - 178.4 ps
     - 6.2 ps
   * - FF
     - 140.0 ps
     - 137.4 ps
     - 5.3 ps

The skew over all registers of the block is 25.2 ps at SS. In the ``shift``
mode both clocks run at 5.0 ns with their rising edges together. Both clock
pins are on the south edge, where the block's trees start.



Resets
======

``rst_n`` resets the core and ``axil_rst_n`` the register side. Both are
active-low synchronous inputs, sampled by a register in the matching clock
domain, so they must be driven from logic timed to that clock. ``rst_n`` must be
held low for at least eight ``clk`` cycles and ``axil_rst_n`` for at least four
``axil_clk`` cycles. They can be asserted and released independently. A reset
of one domain alone leaves the other working, and the outcome of the first
register reads after each reset is given edge by edge in *Getxo-ETE
Interface*, section Resets.

From release 1.4.2 (and in W64 1.5.2 and L5) every ready output falls at the
edge that first samples its reset input low, so a beat or request that the chip
offers in the next cycle waits and is taken after the reset. The reset inputs
therefore also reach the four ready registers, within the same budgets.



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
     - 400 ps (444 ps up to 1.2)
     -
   * - ``axil_rst_n``
     - ``axil_clk``
     - 800 ps (889 ps up to 1.2)
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 311 ps
     - 356 ps

The budgets count from the mean clock arrival at the block's registers, not
from the clock pins, so the chip must add the latencies given under Clocks.

Release 1.4 meets each budget at 800 ps with the slack below (run final14,
setup at SS and hold at FF, 5% OCV), so the chip's own paths to and from the
ports must fit within the budgets themselves.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Setup slack
     - Hold slack
   * - ``pt_tdata``, ``pt_tvalid``, ``pt_tlast`` in
     - +40.4 ps
     - +29.3 ps
   * - ``pt_tready`` out
     - +241.0 ps
     - +62.2 ps
   * - ``res_tready`` in
     - +106.9 ps
     - +28.9 ps
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast`` out
     - +135.7 ps
     - +66.0 ps
   * - ``irq`` out
     - +175.0 ps
     - +59.1 ps
   * - ``s_axil_*`` in
     - +236.1 ps
     - +7.8 ps
   * - ``s_axil_*`` out
     - +328.1 ps
     - +60.3 ps
   * - ``rst_n``
     - +152.5 ps
     - +26.7 ps
   * - ``axil_rst_n``
     - +568.3 ps
     - +14.7 ps

The stream ports face the abutting front end. The AXI4-Lite ports cross the
die from the fabric. All outputs come from registers.

In the ``shift`` mode both clocks run at 5.0 ns, and every input and output,
``scan_in`` and ``scan_out`` included, has a budget of 1,000 ps (a fifth of the
period) against its clock. ``scan_en`` is held by case analysis in both modes,
at 0 in ``func`` and at 1 in ``shift``, so no path from it is timed. It must be
switched with both clocks stopped, or at least one shift period (5.0 ns) before
the next rising edge.

At four lanes a frame's result leaves within 20,000 ``clk`` cycles of its
``pt_tlast`` beat, provided ``res_tready`` stays high. The lane count and its
limit are given in *Getxo-ETE Specification*, section Latency budget.


Scan
====

The block has full scan in eight chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, with ``scan_en`` as the shift enable. ``scan_en`` also
drives the test enable of every clock gate, and it must be 0 in function. Both
clocks shift at 200 MHz with rising edges together.

* Chain 0 starts with the ``axil_clk`` registers and passes into core
  registers through a lockup latch (``scan_lockup_0``, a ``DLLx1`` open while
  ``axil_clk`` is low), which holds the last register-side bit for half a
  cycle against the skew between the two trees. Every chain ends on a core
  register.
* The 8,104 scan flops, 127 spare flops among them, are spread evenly, 1,013
  to a chain. Every flop passes the inverse of its scan input on (from QN).
  A spare flop's ``D`` is tied low until a metal change uses it.
* The chains are ordered after the clock tree is built, the flops of one leaf
  of the tree together, so that few shift paths need hold buffers.

The chain file among the views lists each chain's ports, length, the clock of
each segment, the lockup latch and the flops in shift order.

The chip must time the ``shift`` mode with clock-gate views that have no
``when`` condition on the CLK to GCLK arc. The kit's ICG cells carry one, and
with ``scan_en`` held at 1 by case analysis a timer turns the arc off, so every
register behind a gate is left unclocked and its shift paths, hold included,
go untimed. The block's own view check and sign-off read the gates without the
condition.



Power
=====

The supply pins are the block's M9 straps, 1.6 um wide at a 20 um pitch, nine
for VDD and nine for VSS. M8 and M9 carry only power, and signals use M2 to
M7. The grid is described in *Getxo-ETE Specification*, section Power grid and
clock tree.

Release 1.4 runs at 1.25 GHz and stops the lanes and the solver outside a
frame. Sign-off's power check gave 41.7 mW for the workload run
(``test=workload``, ``func`` mode, TT corner) in run final14, against 41.2 mW
for release 1.3, 40.6 mW for release 1.2 at 1.125 GHz and 66.4 mW for releases
1.0 and 1.1. The difference to 1.3 is the clock power of the 127 spare flops
and of the tree that reaches them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 1.4 (final14)
     - 1.3 (final13)
     - 1.2 (full12)
   * - SRAM macros, of which 20 mW is the fixed figure per macro
     - 24.8 mW
     - 24.8 mW
     - 24.4 mW
   * - registers
     - 7.5 mW
     - 7.3 mW
     - 7.6 mW
   * - combinational cells
     - 6.2 mW
     - 6.3 mW
     - 5.6 mW
   * - clock tree
     - 3.3 mW
     - 2.8 mW
     - 3.0 mW
   * - total
     - 41.7 mW
     - 41.2 mW
     - 40.6 mW

With both clocks running and no frame, the block draws 24.0 mW at 800 ps (run
idle14, a window of the register run before its first frame), against 23.5 mW
for release 1.3 and 30.6 mW for release 1.2 at 889 ps (run idle1). Of the
24.0 mW, 21.2 mW are the macros.
The SRAM share scales with the accesses: a frame stream that keeps the
compacted buffer busier than the workload run raises it, by up to 3.0 mW for
each macro clocked at every edge.

The same layout also meets the 1.125 GHz grade of release 1.2: judged at
889 ps (run grade889) it gives SIGNOFF PASS with +109.5 ps of setup slack, the
same +7.8 ps of hold slack and 39.7 mW on the workload, against 40.6 mW for
release 1.2. Idle, it draws 23.7 mW at 889 ps (run grade889_idle). One set of views serves both grades, with the constraints set to
889 ps through ``CLK_PERIOD_PS`` and the reset budgets at half of each period.

The SRAM figure is an estimate, because the macros have only a typical
Liberty view. The activity comes from a simulation without cell delays, so
glitch power is left out.

The static IR drop is judged at the typical corner with the SRAM powers
below, each macro read in each cycle, and ideal supplies at the block's own
M9 pins. No bump map was given, so every one of the nine M9 pin shapes of each
rail is taken as a feed point. The chip grid's drop down to those pins adds to
the block's own, so the processor's share of the IR budget must leave room for
both.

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
     - Worst point (final14)
   * - VDD
     - 1.37% (9.6 mV)
     - 3%
     - a clock buffer of lane 2 near the hypothesis SRAM
   * - VSS
     - 1.33% (9.3 mV)
     - 3%
     - compacted bank 1


Hand-off views
==============

``make views`` builds the layout if needed and writes the views below to
``build/getxo_ete/views/`` from the final database. No view is committed, so
every release is built from the committed sources, and ``make views-check``
compares each view with the layout that it came from.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content and use
   * - ``getxo_ete.gds``
     - the routed block, merged with the kit's cell layouts. The kit has no
       layout for the SRAM macros, so they are empty cells that the chip
       must fill.
   * - ``getxo_ete.lef``
     - abstract for the chip's floorplan and router: size, signal pins,
       obstructions over the die on M1 to M8, and the VDD and VSS pins on M9
   * - ``getxo_ete_ss.lib``, ``getxo_ete_ff.lib``
     - timing models of the ports at SS and at FF, each written in a session
       of its own corner from the ``func`` constraints without port drivers,
       so that the chip's own drivers are counted once
   * - ``getxo_ete.v``
     - scan-inserted netlist without tap, filler and decap cells, for the
       chip's netlist, gate-level simulation and test
   * - ``getxo_ete_scan_chains.txt``
     - for each chain its ports, length, the clock of each segment, the
       lockup latch and the flops in shift order with their polarity, traced
       in the netlist
   * - ``getxo_ete.spef``
     - parasitics of the final layout, one RC set for SS and FF
   * - ``getxo_ete_func_ss.sdc``, ``getxo_ete_func_ff.sdc``,
       ``getxo_ete_shift_ss.sdc``, ``getxo_ete_shift_ff.sdc``
     - stand-alone block constraints for each mode and corner, with the mean
       clock arrival of the block's constraints written in as numbers
   * - ``getxo_ete_signoff.txt``, ``getxo_ete_signoff.json``
     - the sign-off record of the run that judged this layout: verdict,
       check lines and figures, with the checksums of the DEF and GDS that
       it read

The constraints come as one file per mode and corner because the port budgets
count from the mean clock arrival at the registers, which is about 255 ps at SS
and 137 ps at FF. One file with the SS arrival in the maximum delays and the
FF arrival in the minimum ones would move every input by some 100 ps in a hold
check at SS.

``make views-check`` runs four checks, and ``make signoff`` runs them too:

* the LEF against the final DEF (die size, every pin's name, layer, side and
  position, the north pin order, and obstructions over every routing layer);
* each Liberty model read by the timer (every port with its direction and
  related clock), and a one-instance wrapper timed through it with the
  specification's port budgets, each port's slack compared with the block's
  own at that corner;
* the hand-off SDC of each mode and corner read with the hand-off netlist and
  SPEF, with no unmatched object or unconstrained endpoint, and with setup and
  hold slack within 2% of the clock period of sign-off's figures;
* a shift of a pattern through all eight chains of the hand-off netlist, as
  the chain file lists them.


The timer that writes the models is set to time each input of a gate on its
own, as sign-off's timer does. Timed with inputs that switch together, the
enable muxes behind ``s_axil_arvalid``, ``s_axil_awvalid`` and
``s_axil_wvalid`` (each takes the enable on one input and its inverse on
another) lost 5.5 ps of early delay, and the models' hold arcs on those inputs
were 5.5 to 6.2 ps more pessimistic at SS than the netlist. With the setting
the three agree within 0.1 ps at SS and FF.

Release 1.1
-----------

Release 1.1 is the 1.0 layout with the blink interrupt added by an ECO, and
``make views-eco`` writes its views to ``build/getxo_ete_eco/views/``. For the
chip it changes:

* the register map and ``irq``: IRQ_ENABLE[1], IRQ_STATUS[1], the blink term
  of ``irq`` and ID revision 2 (*Getxo-ETE Interface*, sections Interrupt and
  Releases). ``irq`` is still one core register with the same budget;
* the netlist and chain file: 38 cells added and 12 removed in the register
  block, and chains 0 and 3 grow to 999 flops, each new flop next to its
  bit-0 twin, so the patterns of chains 0 and 3 must be regenerated;
* the timing models and SPEF, written again from the ECO layout. Port slacks
  move by 7 ps at most, on the rerouted ``s_axil_rdata[0]`` (setup at SS
  from 559.4 to 552.5 ps), and by less than 4 ps elsewhere (``make
  views-check`` of both layouts). The block's own slacks are setup +25.9 ps
  at SS and hold +11.4 ps at FF (run eco2);
* not the LEF (byte for byte the same), pins, outline or power grid. The
  hand-off constraints differ only in their comment on the clock arrivals,
  where the ``axil_clk`` mean at SS moves from 262.7 to 263.0 ps.

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function with the SRAM clocks gated by
access, and ``make views`` writes its views as for 1.0. For the chip it
changes:

* the power: 40.6 mW for the workload run and 30.6 mW idle (section Power);
* the netlist and chain file: 15 new clock gates, nine SRAM gate feed buffers
  and eight scan output buffers. The chains hold 998 and 997 flops, so the
  patterns must be regenerated;
* the timing models, SPEF and hand-off constraints, written again from the new
  layout. The block's own slacks are setup +28.2 ps at SS and hold +10.5 ps
  (run full12), and ``make views-check`` passes on them;
* not the LEF (byte for byte that of 1.1), pins, outline, power grid, register
  map or ID.

Release 1.4
-----------

Release 1.4 is a new layout of the 1.3 function with 56 clusters of spare cells
and the SRAM clock branches scheduled against their launch registers, and
``make views`` writes its views as for 1.0. For the chip it changes:

* the netlist and chain file: 972 spare cells, whose outputs are open and whose
  inputs are tied low, and 127 spare scan flops in the chains, which now hold
  1,013 flops each, so the patterns must be regenerated;
* the clock arrivals and port slacks (sections Clocks and Timing budgets), the
  timing models, SPEF and hand-off constraints, written again from the new
  layout. The block's own slacks are setup +20.5 ps at SS and hold +7.8 ps at
  FF (run final14);
* the power: 41.7 mW on the workload and 24.0 mW idle at 800 ps, 39.7 and
  23.7 mW at 889 ps;
* not the pins, outline, power grid, register map or ID.

Release 1.4.1
-------------

Release 1.4.1 is the 1.4 layout with the overflow interrupt added in metal and
via layers only, and ``make views-eco`` writes its views to
``build/getxo_ete_eco/views/``. For the chip it changes:

* the register map and ``irq``: IRQ_ENABLE[2], IRQ_STATUS[2], the overflow
  term of ``irq`` and ID revision 3 (*Getxo-ETE Interface*, sections Interrupt
  and Releases). ``irq`` is still one core register with the same budget;
* the netlist: 45 spare cells now carry logic (41 gates and 4 flops), 10 gates
  of the old read and interrupt cones no longer reach a register or port, and
  no cell is added, removed, moved or resized. The chain file is that of 1.4,
  since the used spare flops keep their places in the chains. The patterns of
  the three chains that hold them (0, 3 and 6) must still be regenerated,
  because those flops now capture logic;
* the timing models and SPEF, written again from the ECO layout. The port
  slacks move by 2 ps at most, except the AXI4-Lite outputs (setup at SS
  from +328.1 to +309.7 ps). The
  block's own slacks are setup +20.5 ps at SS and hold +7.7 ps at FF (run
  eco141);
* the GDS in the metal and via layers M1 to M7 and V1 to V6 only, on 113
  nets. M1 changes only in the landing of the new pin vias. Every base layer,
  M8, M9, V7 and V8 are those of 1.4, so the base masks of 1.4 stand;
* not the LEF's pins, shapes or obstructions. The file lists the two supply
  pins first instead of last, because the ECO database is read back from
  DEF. Pins, outline and power grid do not change. The hand-off constraints
  differ only in the clock arrivals written into them, by up to 0.3 ps.

Release 1.4.2
-------------

Release 1.4.2 is the 1.4 layout with the overflow interrupt of 1.4.1 and the
ready outputs that fall at reset entry, both added in metal and via layers
only, and ``make views-eco`` writes its views to ``build/getxo_ete_eco/views/``.
A chip that holds 1.4.1's views must take 1.4.2's netlist, SPEF, GDS and
timing models. For the chip it changes:

* the behaviour at reset entry: ``pt_tready``, ``s_axil_awready``,
  ``s_axil_wready`` and ``s_axil_arready`` are low in the cycle after the edge
  that first samples their reset input low (*Getxo-ETE Interface*, section
  Resets). Register map, ID (0x4554_4503) and ``irq`` are those of 1.4.1;
* the netlist: 54 spare cells now carry logic (50 gates and 4 flops), and no
  cell is added, removed, moved or resized. The overflow logic was mapped
  again together with the ready gates, so it does not sit on the same spares
  as in 1.4.1. The chain file is that of 1.4, and the patterns of the chains
  that hold the used spare flops must be regenerated, as for 1.4.1;
* the GDS in M1 to M7 and V1 to V6 only, on 134 nets. Every base layer, M8, M9,
  V7 and V8 are those of 1.4;
* the timing models and SPEF, written again from the ECO layout. The block's
  own slacks are setup +20.5 ps at SS and hold +8.3 ps at FF (run eco142). The
  port slacks of the hand-off netlist and SPEF under the ``func`` constraints
  (setup at SS, hold at FF, run views142) are below. The AXI4-Lite inputs lose
  most, because the new ready gates stand on spares up to 11.6 um from their
  registers:

  .. list-table::
     :header-rows: 1
     :widths: 50 25 25

     * - Ports
       - Setup slack
       - Hold slack
     * - ``pt_tdata``, ``pt_tvalid``, ``pt_tlast`` in
       - +35.8 ps
       - +30.7 ps
     * - ``pt_tready`` out
       - +237.2 ps
       - +63.5 ps
     * - ``res_tready`` in
       - +105.2 ps
       - +29.0 ps
     * - ``res_tdata``, ``res_tvalid``, ``res_tlast`` out
       - +130.1 ps
       - +68.8 ps
     * - ``irq`` out
       - +171.1 ps
       - +60.6 ps
     * - ``s_axil_*`` in
       - +53.3 ps
       - +8.3 ps
     * - ``s_axil_*`` out
       - +316.1 ps
       - +59.9 ps
     * - ``rst_n``
       - +108.9 ps
       - +29.1 ps
     * - ``axil_rst_n``
       - +469.2 ps
       - +37.4 ps

* not the LEF's pins, shapes or obstructions, the outline or the power grid.
  The port skew of ``clk`` at SS is 9.0 ps.

Derivative getxo_ete_w64 (1.5 and 1.5.1)
----------------------------------------

``getxo_ete_w64`` is release 1.4.1 with each point buffer on two
``fakeram_256x64`` macros in place of four ``fakeram7_256x32`` macros. It is a
drop-in for the base: the same function, register map, ID (revision 3),
interrupt, clocks, modes, budgets, outline, pins and supply pins. Software
cannot tell the two apart, except in the point-window contents that *Getxo-ETE
Interface*, section Point window, leaves undefined. ``make w64-views`` writes
its views to ``build/getxo_ete_w64/views/`` under the RTL top's name, where
``make w64-views-check`` checks them, and ``make w64-views-handoff`` copies them
to ``build/getxo_ete_w64/views_w64/`` with the cell named ``getxo_ete_w64``
(``getxo_ete_w64.lef``, ``.gds``, ``_ss.lib``, ``_ff.lib``, ``.v``, ``.spef``,
the hand-off constraints and the chain file), so that one chip library holds
both cells.

Release 1.5.1 keeps 1.5's RTL, synthesized netlist, placement, outline and
pins. Only its clock tree differs, with each SRAM branch scheduled for hold
(*Getxo-ETE Specification*, section SRAM branches (1.5.1)), and with it the
hold buffers, 598 in place of 760. A chip that holds 1.5's views must take
1.5.1's Liberty, netlist, SPEF and GDS, because the port timing below moves.
The LEF pins do not move.

Release 1.5.2 is a new layout of the derivative from the sources of release
1.4.2, so its readies fall at reset entry as in 1.4.2. Outline, pins, flow and
clock-tree rule are those of 1.5.1, and ``make w64-lef-pins`` still finds every
pin at its 1.4 place. A chip that holds 1.5.1's views must take all of 1.5.2's:
the netlist (415 hold buffers), chain file, SPEF, GDS and timing models are new.
The block's own slacks are setup +19.6 ps at SS and hold +3.9 ps at FF, on
``axil_rst_n`` into its entry register (run final152). The mean clock arrivals
at the port registers are 273.5 ps for ``clk`` and 264.6 ps for ``axil_clk`` at
SS, 190.5 and 189.8 ps at TT and 143.9 and 146.9 ps at FF, so ``axil_clk`` now
arrives 9 ps before ``clk`` at SS, and the port skew of ``clk`` at SS is 10.4 ps.
The port slacks of 1.5.2's hand-off views (setup at SS, hold at FF, run
final152's ``make w64-views-check``) are +87.3 and +12.0 ps on the point stream
inputs, +180.1 and +83.4 ps on ``pt_tready``, +55.1 and +44.3 ps on
``res_tready``, +145.3 and +63.7 ps on the result stream outputs, +174.2 and
+57.8 ps on ``irq``, +230.8 and +9.1 ps on the AXI4-Lite inputs, +311.0 and
+57.8 ps on its outputs, +155.7 and +23.5 ps on ``rst_n`` and +390.1 and +4.5 ps
on ``axil_rst_n``. The tables below compare 1.5 and 1.5.1.

Against the base, the derivative changes for the chip:

* nothing at the boundary. The outline is 182.28 x 121.53 um, and every pin
  keeps its 1.4 name, direction, layer, shape and position, which ``make
  w64-lef-pins`` checks against the 1.4 LEF. The LEF differs from 1.4's only
  in its obstructions;
* the clock arrivals at the port registers (mean arrival, runs final15 and
  final151):

  .. list-table::
     :header-rows: 1
     :widths: 22 13 13 13 13 13 13

     * - Corner
       - ``clk`` 1.5
       - ``clk`` 1.5.1
       - ``axil_clk`` 1.5
       - ``axil_clk`` 1.5.1
       - Port skew 1.5
       - Port skew 1.5.1
     * - SS, 0.63 V, 100 C
       - 260.8 ps
       - 261.3 ps
       - 271.8 ps
       - 272.3 ps
       - 8.1 ps
       - 9.5 ps
     * - TT
       - 181.9 ps
       - 182.3 ps
       - 193.6 ps
       - 194.3 ps
       - 8.0 ps
       - 8.8 ps
     * - FF
       - 138.4 ps
       - 138.6 ps
       - 148.9 ps
       - 149.6 ps
       - 7.6 ps
       - 8.1 ps

  ``axil_clk`` arrives 11 ps after ``clk`` at SS, where in 1.4 it came
  11.7 ps before, so the chip must take these arrivals from the derivative's
  own views;
* the port slacks, worst of each interface (setup at SS, hold at FF):

  .. list-table::
     :header-rows: 1
     :widths: 22 13 13 13 13 13 13

     * - Ports
       - Setup 1.4.1
       - Setup 1.5
       - Setup 1.5.1
       - Hold 1.4.1
       - Hold 1.5
       - Hold 1.5.1
     * - point stream in
       - +41.7 ps
       - +72.2 ps
       - +15.8 ps
       - +29.8 ps
       - +7.4 ps
       - +32.2 ps
     * - point stream out
       - +239.6 ps
       - +218.1 ps
       - +218.2 ps
       - +61.8 ps
       - +71.2 ps
       - +71.4 ps
     * - result stream in
       - +107.6 ps
       - +112.4 ps
       - +81.1 ps
       - +29.7 ps
       - +36.0 ps
       - +33.8 ps
     * - result stream out
       - +135.0 ps
       - +143.0 ps
       - +136.6 ps
       - +65.2 ps
       - +66.4 ps
       - +65.4 ps
     * - interrupt
       - +173.2 ps
       - +165.9 ps
       - +171.8 ps
       - +58.9 ps
       - +58.1 ps
       - +56.5 ps
     * - AXI4-Lite in
       - +236.4 ps
       - +263.8 ps
       - +268.7 ps
       - +7.7 ps
       - +8.9 ps
       - +8.9 ps
     * - AXI4-Lite out
       - +309.7 ps
       - +301.8 ps
       - +301.8 ps
       - +60.1 ps
       - +58.4 ps
       - +58.0 ps

  The point-stream inputs trade setup for hold in 1.5.1: the flow's repair put
  hold buffers on them that 1.5 lacked (record of release 1.5.1). The block's
  own slacks are setup +17.7 ps (1.5) and +15.8 ps (1.5.1) at SS, and hold
  +7.4 ps and +8.9 ps at FF;
* the power: 39.67 mW (1.5) and 39.72 mW (1.5.1) on the workload, and 23.53 mW
  (1.5) and 23.59 mW (1.5.1) idle at 800 ps, against 41.73 and 23.98 mW. The
  five macros carry the same locked 20 mW as the nine. Static IR drop is 1.52%
  (1.5) and 1.42% (1.5.1) on the worst rail at the same supply pins;
* the netlist and chain file: eight chains of 1,033 flops (the last 1,031),
  8,262 flops in all, so the patterns must be generated for this cell. The
  chain file of 1.5.1 is the same as 1.5's;
* the GDS, which holds the four ``fakeram_256x64`` macros as empty cells.

Estimates
=========

The kit gives the SRAM macros a typical Liberty view only and no layout, so
these figures are estimates:

* the timing of every path that starts or ends at a macro, at SS and FF alike,
  which sign-off derates by 10% in place of the 5% on cells;
* the SRAM share of the power (24.4 mW of 40.6 mW in 1.2) and with it the IR drop,
  which rest on the Liberty and on the power per macro given above;
* the GDS, in which the macros are empty cells.
