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
``runs/r151_sram_clock_trace_final15.rst``, written by ``scripts/sram_clock_trace.py`` from trace15's stage log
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
each macro, from the schedule view of trace15 (``runs/r151_sram_clock_trace_final15.rst``):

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

The fix
-------

The rule is in *Getxo-ETE Specification*, section SRAM branches (1.5.1), and in
``flow/sram_clock_lead.tcl``. The derivative's flow configuration names the 2 ps allowance
(``SRAM_HOLD_ALLOWANCE``), and without it the clock-tree stage keeps release 1.4's rule, so the base is
untouched. The synthesized netlist and placed DEF of release 1.5.1 are the reference's (``77961b9b…``,
``a625af5c…``).

Each branch was timed at its 35 settings (seven taps, five buffer cells) and took, in one round, the
latest setting that gives every launching register 12 ps of hold at FF. From the stage log of run
lead1::

    SRAM lead round 1: u_compact_buffer.u_bank0.u_macro tap 4 BUFx4_ASAP7_75t_R, fast corner 137.0 ps, hold 12.4 ps for 12.0
    SRAM lead round 1: u_compact_buffer.u_bank1.u_macro tap 4 BUFx4_ASAP7_75t_R, fast corner 133.3 ps, hold 17.8 ps for 12.0
    SRAM lead round 1: u_pass_ctrl.u_hyp_sram.u_macro tap 2 BUFx4_ASAP7_75t_R, fast corner 157.4 ps, hold 13.7 ps for 12.0
    SRAM lead round 1: u_raw_buffer.u_bank0.u_macro tap 4 BUFx4_ASAP7_75t_R, fast corner 147.7 ps, hold 15.3 ps for 12.0
    SRAM lead round 1: u_raw_buffer.u_bank1.u_macro tap 2 BUFx16f_ASAP7_75t_R, fast corner 155.3 ps, hold 15.2 ps for 12.0
    SRAM lead setup: u_compact_buffer.u_bank0.u_macro tap 4 BUFx4_ASAP7_75t_R, slow corner 264.0 ps, setup 118.0 ps at the inputs, 54.6 ps at the gate and 241.1 ps on the read
    SRAM lead setup: u_compact_buffer.u_bank1.u_macro tap 4 BUFx4_ASAP7_75t_R, slow corner 258.0 ps, setup 75.7 ps at the inputs, 58.3 ps at the gate and 256.6 ps on the read
    SRAM lead setup: u_pass_ctrl.u_hyp_sram.u_macro tap 2 BUFx4_ASAP7_75t_R, slow corner 301.4 ps, setup 100.5 ps at the inputs, 68.6 ps at the gate and 154.0 ps on the read

After the stage's setup repair every branch kept 30 ps at SS at its inputs, gate and read, so no branch
moved later and the setup rule overrode none. Before that repair the compacted banks' gate enables stood
at 2.6 and -0.5 ps and their address setup at 55.6 and 22.2 ps, which the rule of release 1.5 would have
refused. The hypothesis SRAM had 35.2 ps before repair and 100.5 ps after, at tap 2, where release 1.5
had stepped it down. Its worst launching register needs it no more than 4.6 ps behind, so it did not
need the 35 ps lead that the macro-clock table of release 1.5 suggested.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - What it showed
   * - ref151
     - ``dc2541b``
     - ``make w64-gds`` in a build of its own: final15's netlist and DEFs byte for byte
   * - trace15
     - ``44183e1``
     - the same with the clock-tree stage's report lines: the same four SHA-256
   * - lead1
     - ``dffca9d``
     - the rule in the working build and a sign-off run without record: SIGNOFF PASS, 29 passed;
       ``make w64-sram-clock-trace RUN=lead1`` and ``scripts/sram_hold_buffers.py``
   * - final151
     - ``dffca9d``
     - the same layout (clock-tree DEF ``2cad7fbd…``, final DEF ``3f163be8…``, final netlist
       ``ee894cd1…``), ``signoff run signoff/getxo_ete_w64.toml --record``
   * - release151
     - ``0e363f4``
     - ``signoff run signoff/getxo_ete_w64.toml --release`` on final151's layout
   * - idle151
     - ``0e363f4``
     - the idle configuration (bench, placement, power, goals): 23.59 mW against the goal of 23.78 mW
   * - base151
     - ``0e363f4``
     - ``make gds`` and ``make eco`` in a fresh clone with an empty ``build/``, 272 s: release 1.4's
       synthesized netlist, DEF and final netlist (``0c5e5b9b…``, ``65744299…``, ``52bee6ff…``) and
       release 1.4.1's patched netlist, DEF and final netlist (``a38e3e7c…``, ``6eeeea0d…``,
       ``c00e320e…``) byte for byte, so the base's rule and layout are untouched
   * - fresh151
     - ``dffca9d``
     - ``make signoff-w64`` from a fresh clone with an empty ``build/``: 6,351 s, exit 0. final151's
       synthesized netlist, placed DEF, final DEF and final netlist byte for byte, SIGNOFF PASS with 28
       passed, the idle goal (23.59 mW), and every own check: LEF pins equal to 1.4's (332 pins), macro
       clocks 5 of 5, SRAM reads, clock gates and interrupt edges in 12 of 12 runs, idle gates, pass
       stalls, the buffer check, scan shift through 8 chains (8,262 flops), four-state run (0 unknown),
       SLVT 13.63%, utilization 54.30% and 59.49%, pin order, floorplan and stall reach; the view record,
       view checks and hand-off set
   * - d151_N
     - ``0e363f4``
     - DRC draws on final151's layout (``signoff run --only drc --seed N``), seeds 1 to 20, 22 and 40 to
       57: every draw clean. With final151's own draw, 40 draws judged 200 of the 247 die windows
       (``make w64-drc-die``). Draws 13, 14, 48 and 49 first stopped on a full cache disk and were drawn
       again. The 47 windows never judged are c00r00, c00r08, c00r09, c00r11, c00r12, c01r00,
       c01r09 to c01r12, c02r00, c03r00, c04r08, c04r10, c04r12, c05r09 to c05r11, c07r12, c10r08 to
       c10r10, c10r12, c11r00, c13r12, c14r10 to c14r12, c15r00, c16r00, c16r05, c17r00 to c17r08,
       c18r00 to c18r02, c18r04 and c18r07 to c18r09: the north macro row, the column beside the
       hypothesis SRAM and the south corners. Release 1.5 left 49 unjudged after 40 draws

Before and after
~~~~~~~~~~~~~~~~

Sign-off figures are final15's and final151's (idle15 and idle151 for idle power). A lead is the
launching registers' mean arrival less the macro's; the schedule's is the clock-tree stage's placement
estimate, sign-off's the extracted one. Slacks by SRAM are the worst over its pin groups
(``runs/r151_sram_clock_trace_final15.rst`` and ``runs/r151_sram_clock_trace_final151.rst``), and the
hold buffers come from ``scripts/sram_hold_buffers.py`` (on the inputs through buffers alone, and one
logic cell back).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 1.5 (final15)
     - 1.5.1 (final151)
   * - Hold buffers in all
     - 760
     - 598
   * - On SRAM inputs, and one logic cell back
     - 218 and 183
     - 104 and 78
   * - Point-buffer macros, distinct, on and behind their inputs
     - 113 + 77 = 190
     - 31 + 29 = 60
   * - Hypothesis SRAM, on and behind its inputs
     - 105 + 106 = 211
     - 73 + 49 = 122
   * - On each macro's inputs: compacted 0, 1, hypothesis, raw 0, 1
     - 70, 75, 105, 1, 0
     - 19, 15, 73, 2, 1
   * - FF lead, schedule: compacted 0, 1, hypothesis, raw 0, 1 (ps)
     - 0.8, 3.6, -11.9, 3.3, 5.8
     - 18.9, 22.3, -2.1, 12.7, 6.0
   * - FF lead, sign-off (ps)
     - 1.2, 2.8, -10.8, 5.6, 7.6
     - 21.3, 23.3, -1.9, 21.6, 7.4
   * - SS lead, schedule (ps)
     - 4.6, 8.9, -24.6, 5.0, 9.7
     - 31.6, 37.5, -6.0, 19.6, 13.6
   * - SS lead, sign-off (ps)
     - 4.7, 7.9, -23.8, 8.0, 11.7
     - 34.0, 38.3, -6.3, 31.7, 14.8
   * - Input setup at SS (ps)
     - 125.9, 70.1, 59.1, 140.9, 189.7
     - 124.7, 94.9, 73.9, 147.6, 218.3
   * - Read setup at SS (ps)
     - 207.4, 228.9, 151.5, 339.2, 344.6
     - 244.4, 261.8, 180.2, 366.6, 349.7
   * - Gate enable setup at SS (ps)
     - 119.1, 87.5, 121.3, 99.4, 115.8
     - 77.4, 85.5, 110.5, 104.0, 155.0
   * - Input hold at FF (ps)
     - 23.2, 23.6, 28.2, 18.2, 18.3
     - 18.5, 14.1, 27.8, 17.8, 17.8
   * - Point-stream inputs, hold at FF and setup at SS
     - +7.4 and +72.2 ps
     - +32.2 and +15.8 ps
   * - Worst setup and hold
     - +17.7 ps (SS) and +7.4 ps (FF)
     - +15.8 ps (SS) and +8.9 ps (FF)
   * - Workload power
     - 39.667 mW
     - 39.722 mW
   * - Idle power
     - 23.529 mW
     - 23.586 mW
   * - Placed cells, cell area, utilization
     - 54,919, 8,085.7 um², 59.96%
     - 54,766, 8,068.7 um², 59.88%
   * - Port skew of ``clk`` at SS, IR drop
     - 8.1 ps, 1.52%
     - 9.5 ps, 1.42%

Power by group, from ``scripts/power_table.py`` (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - final15
     - final151
     - idle15
     - idle151
   * - Macros (five)
     - 22.499
     - 22.499
     - 20.661
     - 20.661
   * - Clock tree of ``clk``, ungated
     - 0.930
     - 0.936
     - 0.930
     - 0.936
   * - Hold buffers
     - 0.038
     - 0.045
     - 0.063
     - 0.106
   * - Repair buffers and inverters
     - 0.682
     - 0.689
     - 0.039
     - 0.039
   * - Combinational cells
     - 5.646
     - 5.678
     - 0.172
     - 0.178
   * - Every other group
     - 9.872
     - 9.875
     - 1.664
     - 1.666
   * - Total
     - 39.667
     - 39.722
     - 23.529
     - 23.586

The higher taps lengthen no register's clock, and the tree's power rose by 0.007 mW. The setup repair
that followed the earlier macro clocks sized up combinational cells for 0.032 mW. The hold buffers fell
by 162 but now include those on the point-stream inputs, which toggle in the idle window as well, so
their power rose.

Closing note
~~~~~~~~~~~~

* The macros lead their launching registers at sign-off by more than the schedule estimated where the
  branch buffer drives a long wire from a high tap (raw bank 0: 12.7 ps estimated, 21.6 ps extracted).
  The allowance assumes the opposite direction, so it is safe here, but it is 2 ps from one layout.
* Of the 104 buffers on SRAM inputs, 62 were placed by the repair after global routing, 47 of them on
  the hypothesis SRAM's data, where the stage estimate had met 12 ps. The clock-tree stage's own hold
  repair, which times wires a little worse than the estimate, placed 20 of the compacted banks' 28
  while the plain estimate gave their data 12.1 and 17.6 ps. Neither was pursued further.
* The point-stream inputs are now the worst setup path (+15.8 ps at SS), since the repair after global
  routing buffered them against its own reference register.
