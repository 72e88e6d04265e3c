Release 1.5.1: SRAM clock branches scheduled for hold
=====================================================

Release 1.5 of ``getxo_ete_w64`` was signed off with 760 hold buffers, and an earlier count put 402 of
them on the inputs of its five SRAMs, against 58 in release 1.4. This record traces where they came from
on release 1.5's own layout, and then gives the fix of release 1.5.1: the same RTL, outline and pins, with
each SRAM branch of the clock tree scheduled for hold at the fast corner and for setup at the slow one.

Trace of release 1.5
--------------------

Reference
~~~~~~~~~

Run ref151 rebuilt release 1.5 at ``dc2541b`` in a build folder of its own (``make w64-gds``). Its
synthesized netlist, placed DEF, clock-tree DEF and final DEF are those of run final15 (SHA-256
``77961b9b…``, ``a625af5c…``, ``4a8210e3…``, ``f939e731…``), and the first two are the reference that
release 1.5.1 must keep. Run trace15 is the same build with report lines added to the clock-tree stage
(``flow/sram_clocks.tcl`` and the SRAM lines of ``flow/cts_post.tcl``). Its four SHA-256 are the same
again, so its stage log describes final15's own schedule. The sign-off side is read from run final15 with
``scripts/sram_clock_trace.tcl``, one corner a session. Every table of the trace is in
``runs/r151_sram_clock_trace.rst``, written by ``scripts/sram_clock_trace.py`` from trace15's stage log
and final15's sign-off trace (``make w64-sram-clock-trace RUN=final15`` in trace15's build). It includes
every clock stage, cell, Manhattan length and delay from the clock port to each macro and to its earliest
launching register.

Where each branch settled
~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule steps every branch up one net a round, from the net above its nearest register leaf, until
the macro clock at FF arrives no later than the mean of its launching registers. It then steps a branch
down while setup into the macro at SS is under 30 ps or its gate's enable is negative, before any repair.
From the stage log of trace15::

    SRAM schedule round 2: u_compact_buffer.u_bank0.u_macro tap 2, fast corner 145.6 ps against launch 145.7 ps
    SRAM schedule round 2: u_compact_buffer.u_bank1.u_macro tap 2, fast corner 142.8 ps against launch 145.7 ps
    SRAM schedule round 2: u_pass_ctrl.u_hyp_sram.u_macro tap 2, fast corner 136.4 ps against launch 143.4 ps
    SRAM schedule round 2: u_raw_buffer.u_bank0.u_macro tap 2, fast corner 145.9 ps against launch 149.2 ps
    SRAM schedule round 2: u_raw_buffer.u_bank1.u_macro tap 2, fast corner 143.4 ps against launch 149.2 ps
    SRAM schedule setup: u_pass_ctrl.u_hyp_sram.u_macro tap 2, slow-corner setup 16.7 ps at the inputs and 23.7 ps at the gate
    SRAM schedule setup: u_pass_ctrl.u_hyp_sram.u_macro tap 1, slow-corner setup 52.4 ps at the inputs and 59.3 ps at the gate

Four branches settled at tap 2 by the FF rule, each one round after it arrived 14 to 20 ps after the
mean. The hypothesis SRAM also reached tap 2 by the FF rule and stepped down to tap 1 for its 30 ps setup
margin at SS, where it arrives 11.9 ps after its launching registers. No branch came near the top of the
tree: four nets stood above each tap up to the clock port.

Schedule against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

A lead is the launching registers' mean arrival less the macro's, both taken midway between their early
and late arrivals.

.. list-table::
   :header-rows: 1

   * - SRAM
     - FF macro late ps, schedule / sign-off
     - FF launch mean ps, schedule / sign-off
     - FF lead ps, schedule / sign-off
     - SS lead ps, schedule / sign-off
   * - compacted bank 0
     - 156.3 / 149.3
     - 145.7 / 139.6
     - 0.8 / 1.2
     - 4.6 / 4.7
   * - compacted bank 1
     - 153.2 / 147.5
     - 145.7 / 139.6
     - 3.6 / 2.8
     - 8.9 / 7.9
   * - hypothesis
     - 167.3 / 159.6
     - 143.4 / 137.2
     - -11.9 / -10.8
     - -24.6 / -23.8
   * - raw bank 0
     - 157.2 / 148.7
     - 149.2 / 143.3
     - 3.3 / 5.6
     - 5.0 / 8.0
   * - raw bank 1
     - 154.5 / 146.5
     - 149.2 / 143.3
     - 5.8 / 7.6
     - 9.7 / 11.7

Extraction makes every clock path 6 to 9 ps shorter at FF than the placement estimate, the macros' and
the registers' alike, so the leads agree within 2.3 ps. Stage by stage, the compacted bank 0 path at FF
(late arrivals at each load, schedule then sign-off)::

    clk port                                  9.79    8.08
    clkbuf_0_clk         BUFx16f  43.4 um    38.19   35.19
    clkbuf_leaf_3_clk    BUFx16f  20.3 um    66.59   63.06
    clkbuf_leaf_8_clk    BUFx6f    2.8 um    85.93   81.98
    clkbuf_4_2__f_clk    BUFx12f   0.3 um    99.84   95.49   (the tap)
    sram_clock_buffer_0  BUFx8    61.4 um   129.40  123.55
    u_clock_gate.u_icg   ICGx8DC   5.5 um   156.27  149.28   (macro clock pin)

The branch buffer's 61 um of wire costs 9.6 ps in the estimate and 8.8 ps extracted. The largest loss of
lead from estimate to extraction is 2.0 ps, on the launching registers that hold repair padded into
compacted bank 1 (5.1 ps in the schedule, 3.1 ps at sign-off). That figure is the allowance of the rule
below.

Release 1.5's macro-clock table compared each macro with the launching register of its worst path, which
is another register at SS than at FF, and so read 1.6 and 2.2 as the growth of macro and register clocks
from FF to SS. Against the mean of all launching registers both grow alike: compacted bank 0's macro from
138.3 to 259.4 ps (1.88 times), its registers from 139.6 to 264.1 ps (1.89 times). The branches are not
wire-bound. The schedule met its own rule at both corners, and the rule itself was short.

What hold needs
~~~~~~~~~~~~~~~

The hold check at a macro input asks the data to arrive 50 ps (the macro's flat hold, typical view only,
which the cell derates do not scale) plus 8 ps (hold uncertainty) after the macro's late clock, and the
flow repairs to a 10 ps margin. The 5% derates put the macro's late clock and the register's early clock
apart by about 5% of each path below their common point, less the common path's credit. In the schedule
view, compacted bank 0's worst launching register needed 71.6 ps of data delay at its lead of 5.8 ps, so
at zero lead it would need 77.4 ps: 58 ps of hold and uncertainty and 19.4 ps of derate net of the credit.
With the margin, 87.4 ps. Its flop gives 39.9 ps from clock to output and the inverter and wire to the
macro 24.5 ps, 64.4 ps in all, so the macro must lead that register by 23.0 ps. The same reckoning for
each macro, from the schedule view of trace15 (``runs/r151_sram_clock_trace.rst``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Launches under the margin
     - Least data delay ps
     - Worst register
     - Its data delay ps
     - Its slack ps
     - Its lead ps
     - Lead needed ps
   * - compacted bank 0
     - 41
     - 64.4
     - ``u_compact.cmp_wr_data[28]``
     - 64.4
     - -7.2
     - 5.8
     - 23.0
   * - compacted bank 1
     - 37
     - 66.1
     - ``u_compact.cmp_wr_data[28]``
     - 66.1
     - -2.3
     - 8.7
     - 21.0
   * - hypothesis
     - 10
     - 94.2
     - ``u_solver.u_seq.exponent_q[2]``
     - 94.2
     - 3.3
     - -13.3
     - -6.6
   * - raw banks 0 and 1
     - 0
     -
     -
     -
     -
     -
     - none

With the 2 ps allowance the compacted banks need leads of 25.0 and 23.0 ps at FF, against the 0.8 and
3.6 ps that the mean rule gave them. The hypothesis SRAM may lag its worst register by 4.6 ps, against
the 13.3 ps that it lagged. The raw banks met the margin already. The trace shows no cause before the
tree: placement gave every macro the same data paths in both schedules.

Hold slack before repair
~~~~~~~~~~~~~~~~~~~~~~~~

Worst hold slack at FF by pin group, in the clock-tree stage just before its hold repair (view
hold_repair of trace15, after setup repair), and at sign-off after every repair:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Address ps
     - Data ps
     - Chip enable ps
     - Write enable ps
   * - compacted bank 0
     - 40.2 / 30.7
     - -11.5 / 23.2
     - 30.2 / 40.6
     - 28.3 / 39.3
   * - compacted bank 1
     - 32.1 / 35.5
     - -2.5 / 23.6
     - 56.1 / 41.7
     - 67.3 / 53.1
   * - hypothesis
     - 14.7 / 37.2
     - 3.9 / 28.2
     - 20.3 / 51.2
     - 45.6 / 41.4
   * - raw bank 0
     - 18.9 / 18.2
     - 12.4 / 21.9
     - 36.7 / 27.9
     - 12.2 / 29.4
   * - raw bank 1
     - 18.2 / 18.3
     - 15.0 / 23.3
     - 33.8 / 30.9
     - 26.2 / 26.9

Hold buffers on SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/sram_hold_buffers.py`` walks back from every macro input through the buffers that drive it and
counts each ``hold<N>`` on the way once, also where one net feeds both macros of a pair. A second count
takes the hold buffers one logic cell further back. Of final15's 760 hold buffers, 218 drive SRAM inputs
through buffers alone and 183 more stand one logic cell back (the earlier count of 402 took the whole
fan-in, and one more stands two cells back). The clock-tree stage inserted 521 of the 760 and the
global-route stage 239.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Group
     - Pins with hold buffers
     - Hold buffers
     - Of them from global route
     - One cell back
   * - compacted bank 0
     - data, chip and write enable
     - 38 of 64, 1, 1
     - 68, 1, 1
     - 3, 1, 1
     - 64
   * - compacted bank 1
     - address, data
     - 8 of 8, 38 of 64
     - 8, 67
     - 8, 11
     - 64
   * - hypothesis
     - address, data, chip enable
     - 8 of 8, 61 of 128, 1
     - 9, 94, 2
     - 3, 49, 1
     - 106
   * - raw bank 0
     - write enable
     - 1
     - 1
     - 0
     - 13
   * - raw bank 1
     - none
     - 0
     - 0
     - 0
     - 10

The two compacted banks share 33 of their data buffers and 64 one cell back (behind the inverters of
``cmp_wr_data``). The four point-buffer macros carry 113 distinct buffers and 77 more one cell back, 190
in all, and the hypothesis SRAM 105 and 106, 211. The 218 are 181 ``BUFx2`` and 37 ``BUFx4``: 17.0 um²
and 0.0084 mW of the workload (column ``total_w`` of sign-off's instance power).

Release 1.4 against 1.5
~~~~~~~~~~~~~~~~~~~~~~~

In run eco141, whose clock tree is 1.4's, the compacted banks lead their launching registers by 11.9 to
20.1 ps at FF, the hypothesis SRAM by 5.6 ps and the raw banks by 4.2 to 14.7 ps. Release 1.4's rule was
the same. Its compacted branches jumped from above the mean to 12 to 20 ps under it in one tap, and its
hypothesis SRAM kept tap 2 with 60.6 ps of setup. In release 1.5 the tap landed 0.8 and 3.6 ps under the
mean for the compacted pair, and the hypothesis SRAM stepped down to tap 1. Release 1.4's 58 were an
accident of where the taps fell, and 31 of them drive SRAM inputs through buffers alone.

Point-stream input hold
~~~~~~~~~~~~~~~~~~~~~~~

The point-stream inputs (``pt_tdata`` bits 21:0 and 53:32, ``pt_tvalid``, ``pt_tlast``) have a minimum
input delay of 0 against the register nearest the layout's mean clock arrival. At FF the worst hold is
+7.4 ps in final15 (``pt_tvalid`` to ``u_ingest.beat_valid_q``) and +29.8 ps in eco141 (``pt_tdata[37]``
to ``u_ingest.beat_data_q[27]``), where ``pt_tvalid`` keeps +36.8 ps. Both layouts were timed with
``report_checks -from`` each input in the session of ``scripts/signoff_session.tcl``, and every worst
slack equals the sign-off table's.

.. list-table::
   :header-rows: 1

   * - ``pt_tvalid`` to ``beat_valid_q`` at FF
     - eco141
     - final15
   * - Reference register, early
     - ``u_pass_ctrl.next_index_q[4]``, 129.7 ps
     - ``u_pass_ctrl.g_lane[2].u_lane.au_stage3_q[18]``, 127.5 ps
   * - Capture register, late
     - 155.1 ps
     - 153.2 ps
   * - Input buffering
     - ``hold5336`` BUFx4, ``hold5829`` BUFx2, ``input238`` BUFx4, 45.8 ps from the port
     - ``input171`` BUFx2 (SLVT), 10.4 ps from the port
   * - Logic and wire after the buffers
     - two AND2, 30.4 ps, 26.4 um
     - two AND2, 35.7 ps, 54.0 um
   * - Slack
     - +36.8 ps
     - +7.4 ps

The clocks moved together (0.3 ps). The slack went with the buffering: eco141 carries one hold buffer from
each of the flow's two repairs on this input, final15 none. Each repair counts the input delays from the
reference register that the constraints choose at its own stage. After global routing that was the spare
flop ``spare_g0104_flop_core_0`` in the derivative, whose clock arrives 4.1 ps after sign-off's reference
at FF in the final layout, so the repair read ``pt_tvalid`` at about 11.5 ps, above its 10 ps margin, and
left it. The derivative's macros did move the beat registers about 20 um west into the raw pair's channel,
which lengthened their input wires and so helps hold. The low hold of release 1.5 is therefore an outcome
of the repair's reference, not a need of the derivative's layout. The same missing buffers gave the setup
at SS its rise from +41.7 to +72.2 ps.
