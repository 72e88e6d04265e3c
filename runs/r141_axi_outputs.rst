AXI4-Lite output slack in release 1.4.1
=======================================

Each AXI4-Lite output of Getxo-ETE comes from a register in ``u_csr``, through the register's output
inverter and a port buffer (``outputNNN``). At SS it is timed against 978 ps of output delay on
``axil_clk``, counted from the clock arrival at the register nearest the clock's mean latency. The
sign-off reports put the worst of these outputs at +328.1 ps in release 1.4 and at +309.7 ps in
release 1.4.1, although the ECO rerouted no port net. Run axi141 timed the worst path to every output
in both layouts and compared the paths arc by arc.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - What ran
     - Result
   * - axi141
     - ``scripts/port_paths.tcl`` in ``openroad -threads 2`` at SS, on the sign-off folders of
       final14 and eco141 (layout, SS parasitics, the function constraints), and again on the copies
       of both in run fresh141
     - 39 outputs timed in each layout, worst +328.1 ps (final14) and +309.7 ps (eco141). Every
       output's slack equals the sign-off figure within 0.05 ps, and the fresh141 copies gave the
       same reports line for line

The two ``s_axil_bresp`` outputs are driven by tie cells and have no timed path in either layout.
The paths were reported with ``report_checks -path_delay max -fields {slew cap input_pins net fanout}
-digits 1``. This version of the timer knows the net field only as ``net`` and drops ``nets`` with a
warning. Each session also wrote the worst paths to ``s_axil_rdata[2]``, ``[0]`` and ``[26]`` with the
clock network expanded, and ``report_net`` for every net on them. The logs and the comparison scripts
are kept in ``/var/cache/getxo/axi141`` (``run.sh`` reruns all of it).

Cause
-----

The worst output is no longer the one of 1.4. ``s_axil_rdata[26]`` lost only 0.5 ps, to +327.6 ps.
``s_axil_rdata[2]`` lost 55.6 ps (+365.3 to +309.7 ps) and ``s_axil_rdata[0]`` lost 32.3 ps (+350.0
to +317.7 ps). These are two of the three registers whose next state the ECO changed (*Getxo-ETE
Specification*, section Release 1.4.1: overflow interrupt).

Both registers hold their value through a term that reads the register's own output. The ECO stage
reads an existing net of the same function wherever the layout has one, and for these two terms it
took the net between the register's output inverter and its port buffer (``net459`` for bit 2,
``net437`` for bit 0). Each of those nets therefore gained an AO22 input and was rerouted. They are
in the ECO's list of 113 changed nets, while the port nets themselves kept their wiring. The old
gates on those nets (``_089939_``, ``_093492_``) still load them, because no cell may be removed.

For bit 2 the spare is ``spare_g0202_ao22x1_0`` at (51, 47) um, 16 um west and 9 um south of the
inverter ``_061511_`` (INVx1). It is the AO22 that the specification lists 17.5 um from its
connections, taken from a grid cluster because the register clusters had run out of AO22. The
extraction puts 4.78 fF of wire on ``net459`` against 0.15 fF in 1.4, so the INVx1 drives 6.1 fF in
place of 1.0 fF. Its delay rises by 34.9 ps and its output slew from 25.7 to 95.4 ps, and the slower
edge costs the port buffer another 19.8 ps. Bit 0 is the same case on a shorter wire
(``spare_r2_ao22x1_0``, 11 um east, 2.64 fF against 0.22 fF). The same section of the specification
notes this effect for the slew on ``_017395_``, another net of a small inverter that a spare now reads.

The clock side moved by less than 1 ps. The clock nets were not rerouted, but rerouted and new wires
now run beside some of them. The launch of bits 0 and 2 is 0.6 ps later, half of it at
``clkbuf_2_2__f_axil_clk``, whose net gained 0.41 fF of coupling to the new net ``eco__001_``. These
small shifts moved the register nearest the mean latency of ``axil_clk`` from ``u_csr.w_data[26]`` to
``u_csr.ar_word[1]``, so the constraints now count the output delay from the latter. The required time
rose by 0.1 ps. Eight more outputs lost 1.5 to 3.9 ps, from new ECO wires that couple to their port
nets or register outputs (for example ``eco__032_`` adds 1.21 fF to ``s_axil_rdata[3]``).

The output slack is still more than 300 ps, so release 1.4.1 needs no change. A free AO22 in the
register cluster, which the plan for the next base provides, would keep such a tap short.

Before and after
----------------

The table follows the worst path to ``s_axil_rdata[2]`` at SS, which starts at
``u_csr.s_axil_rdata[2]$_DFFE_PP_``. Load and slew are those at the arc's output pin.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Arc
     - Load 1.4 (fF)
     - Load 1.4.1 (fF)
     - Slew 1.4 (ps)
     - Slew 1.4.1 (ps)
     - Delay 1.4 (ps)
     - Delay 1.4.1 (ps)
   * - ``axil_clk`` to the register's ``CLK``
     -
     -
     - 29.2
     - 29.3
     - 268.1
     - 268.7
   * - register, ``CLK`` to ``QN``
     - 1.3
     - 1.3
     - 36.7
     - 36.8
     - 100.3
     - 100.4
   * - net ``_000005_``
     -
     -
     - 36.7
     - 36.8
     - 0.1
     - 0.1
   * - ``_061511_`` (INVx1), ``A`` to ``Y``
     - 1.0
     - 6.1
     - 25.7
     - 95.4
     - 23.3
     - 58.2
   * - net ``net459``
     -
     -
     - 25.7
     - 95.4
     - 0.1
     - 0.3
   * - ``output459`` (BUFx2), ``A`` to ``Y``
     - 13.3
     - 13.4
     - 108.9
     - 111.0
     - 69.4
     - 89.2
   * - net ``s_axil_rdata[2]``
     -
     -
     - 112.1
     - 114.2
     - 10.8
     - 10.9
   * - arrival
     -
     -
     -
     -
     - 472.1
     - 527.8
   * - required
     -
     -
     -
     -
     - 837.4
     - 837.5
   * - slack
     -
     -
     -
     -
     - +365.3
     - +309.7

The path to ``s_axil_rdata[0]`` changed in the same arcs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - 1.4 (ps)
     - 1.4.1 (ps)
     - Change (ps)
   * - clock to ``CLK``
     - 268.4
     - 269.0
     - +0.6
   * - ``_063162_`` (INVx1), ``A`` to ``Y``, load 1.1 and 4.0 fF
     - 24.4
     - 44.6
     - +20.2
   * - ``output437`` (BUFx2), input slew 27.0 and 65.0 ps
     - 74.7
     - 86.4
     - +11.7
   * - slack
     - +350.0
     - +317.7
     - -32.3

Ten outputs lost 1 ps or more. The other 29 timed outputs moved by less than 1 ps either way, and
their launch clocks by 0.0 to 0.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 10 46

   * - Output
     - 1.4 (ps)
     - 1.4.1 (ps)
     - Change (ps)
     - Arc that changed most
   * - ``s_axil_rdata[2]``
     - +365.3
     - +309.7
     - -55.6
     - ``_061511_``, +34.9 ps, a spare input on ``net459``
   * - ``s_axil_rdata[0]``
     - +350.0
     - +317.7
     - -32.3
     - ``_063162_``, +20.2 ps, a spare input on ``net437``
   * - ``s_axil_rdata[3]``
     - +356.7
     - +352.8
     - -3.9
     - ``output462``, +2.5 ps, port net 10.75 to 11.59 fF
   * - ``s_axil_rresp[1]``
     - +348.9
     - +345.4
     - -3.5
     - register ``QN``, +2.2 ps, ``_000002_`` 2.94 to 3.38 fF
   * - ``s_axil_rdata[12]``
     - +360.7
     - +357.6
     - -3.1
     - ``output440``, +2.1 ps, port net 9.80 to 10.44 fF
   * - ``s_axil_rdata[7]``
     - +359.0
     - +356.5
     - -2.5
     - ``output466``, +1.9 ps, port net 9.90 to 10.44 fF
   * - ``s_axil_rdata[6]``
     - +365.9
     - +363.8
     - -2.1
     - ``output465``, +0.9 ps, port net 8.70 to 8.95 fF
   * - ``s_axil_rdata[13]``
     - +351.2
     - +349.4
     - -1.8
     - ``output441``, +0.6 ps, and the launch clock
   * - ``s_axil_rdata[28]``
     - +369.4
     - +367.6
     - -1.8
     - ``output457``, +1.3 ps, port net 8.13 to 8.55 fF
   * - ``s_axil_rdata[5]``
     - +331.1
     - +329.6
     - -1.5
     - register ``QN``, +0.7 ps, and the launch clock

The capacitances in the last column are the extracted totals of the net, without pins.

Nets on the paths and the ECO
-----------------------------

We checked every net on the three expanded paths, launch and reference clocks included, against the
ECO's changed nets (``touched.txt``) and used spares (``used_spares.txt``) and compared their pins in
both layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Net
     - Place on the path
     - Rerouted by the ECO
     - Pins
   * - ``net459``
     - bit 2, inverter to port buffer
     - yes
     - gained ``spare_g0202_ao22x1_0/B2``
   * - ``net437``
     - bit 0, inverter to port buffer
     - yes
     - gained ``spare_r2_ao22x1_0/B2``
   * - ``_000005_``, ``_000003_``, ``_000029_``
     - register ``QN`` of bits 2, 0, 26
     - no
     - unchanged
   * - ``s_axil_rdata[2]``, ``[0]``, ``[26]``
     - port nets
     - no
     - unchanged
   * - ``clknet_leaf_5_axil_clk``
     - launch leaf of bits 0 and 2
     - no
     - unchanged, holds the used spare flop ``spare_r0_flop_register_2`` as in 1.4
   * - ``clknet_leaf_4_axil_clk``
     - launch leaf of bit 26
     - no
     - unchanged, holds the used spare flop ``spare_r3_flop_register_2`` as in 1.4
   * - ``axil_clk``, ``clock_pad_axil_clk4135`` to ``4137``, ``clknet_0_axil_clk``,
       ``clknet_1_0_0_axil_clk``, ``clknet_2_0__f``, ``2_1__f`` and ``2_2__f_axil_clk``,
       ``clknet_leaf_1_axil_clk``, ``clknet_leaf_3_axil_clk``
     - clock trunk, and the leaves of the two reference registers
     - no
     - unchanged

Report lines
------------

Release 1.4 (final14):

.. code-block:: text

    Fanout    Cap   Slew  Delay   Time   Description
                          268.1  268.1   clock network delay (propagated)
                  29.2    0.0  268.1 ^ u_csr.s_axil_rdata[2]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
       2    1.3   36.7  100.3  368.4 v u_csr.s_axil_rdata[2]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
       2    1.0   25.7   23.3  391.8 ^ _061511_/Y (INVx1_ASAP7_75t_R)
                                       net459 (net)
       1   13.3  108.9   69.4  461.3 ^ output459/Y (BUFx2_ASAP7_75t_R)
                 112.1   10.8  472.1 ^ s_axil_rdata[2] (out)
                               365.3   slack (MET)

    Net net459
     Wire capacitance: 0.1-0.1
     Load pins
     _089939_/B2 input (AO22x1_ASAP7_75t_R) 0.2-0.4 (67, 56)
     output459/A input (BUFx2_ASAP7_75t_R) 0.4-0.5 (67, 55)

Release 1.4.1 (eco141):

.. code-block:: text

    Fanout    Cap   Slew  Delay   Time   Description
                          268.7  268.7   clock network delay (propagated)
                  29.3    0.0  268.7 ^ u_csr.s_axil_rdata[2]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
       2    1.3   36.8  100.4  369.1 v u_csr.s_axil_rdata[2]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
       3    6.1   95.4   58.2  427.4 ^ _061511_/Y (INVx1_ASAP7_75t_R)
                                       net459 (net)
       1   13.4  111.0   89.2  516.9 ^ output459/Y (BUFx2_ASAP7_75t_R)
                 114.2   10.9  527.8 ^ s_axil_rdata[2] (out)
                               309.7   slack (MET)

    Net net459
     Wire capacitance: 4.8-4.8
     Load pins
     _089939_/B2 input (AO22x1_ASAP7_75t_R) 0.2-0.4 (67, 56)
     output459/A input (BUFx2_ASAP7_75t_R) 0.4-0.5 (67, 55)
     spare_g0202_ao22x1_0/B2 input (AO22x1_ASAP7_75t_L) 0.3-0.4 (51, 47)

In both layouts the required time takes the reference register's late clock arrival, the same kind of
arrival as the launch, so no reconvergence credit appears on these paths.

Not run or not checked
----------------------

- Only SS setup in function mode was traced. Hold at FF, the TT corner and the shift mode of the
  outputs were not compared.
- The timer counts coupling capacitance as grounded, as sign-off does. No crosstalk delay was
  computed for the new wires beside the port and clock nets.
- The paths into ``s_axil_rdata[2]`` and ``[0]`` through the spares, which also load the inverters,
  were not traced here. Sign-off's reports cover them.
