=======================
Getxo-ETE Design Review
=======================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings 1 to 11 come from that review. Cases 12 to 15 are further
failing cases that the specification closes. Cases 25 to 27 come from the review of the
1.0 layout, and cases 28 to 34 from the review of the release 1.1 plan, which
worked resets, clears at the set edge and enables against pending through it. Cases 52 to 65 come from the
review of the release 1.3 plan (800 ps and three idle clock gates), and cases 66 to 68 are the
findings of the review of release 1.2. Cases 118 to 126 come from the review of the release 1.6 plan
(five lanes). All fixes are part of *Getxo-ETE
Specification* and *Getxo-ETE Interface*.

The last column names what exercises each case in the built design: a
testbench run by its plusargs, an own check by its make target, a sign-off
check by its name, or a run by its name in the table of runs. A case set named
in parentheses is one of the sets in ``tests/cases/`` that the run plays. All
nine testbench runs passed on the RTL (check ``bench``) and on the synthesized
and final netlists (check ``gatesim``) in run full1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A pupil of radius 30 at (300, 700) has F = 79,388 against A = C = 1
       in image-centred coordinates. One shared 16-bit exponent truncates A
       and C to 0, the conic becomes a line and every hypothesis is
       rejected. Any pupil more than about 181 px from the image centre
       fails, and a centred one keeps only two to four bits of shape.
     - breaks function
     - Conic fits use frame-centred coordinates from the pupil box, scaled
       by 2^-s. The lanes apply the shifts by s, and the result carries cx,
       cy and s.
     - ``test=ordinary`` (set corners, pupils small and large at the centre
       and near the four corners), bit exact against the model
   * - 2
     - Frames back to back. Frame f + 1 starts compaction only after all of
       frame f's scoring, so its result leaves about 36,000 cycles after its
       last point. Its lid solve also meets the solver while the solver
       still holds frame f's 5x5 system.
     - breaks a target
     - The ``pt_tlast`` beat is held until the previous result has entered
       the holding register, so frames never overlap in processing.
     - ``test=workload``, largest latency over three back-to-back
       worst-case frames (18,763 cycles in full1)
   * - 3
     - ``res_tready`` is held low while frame 0 waits in the holding
       register. Frames 1 and 2 are still taken and scored, so frame 1's
       result is overwritten or ``res_tdata`` changes under ``res_tvalid``.
     - breaks function
     - As in 2. A long hold on ``res_tready`` reaches ``pt_tready``.
     - ``test=backpressure``
   * - 4
     - The kit's SRAM model drives ``rd_out`` unknown on every edge without
       ``ce_in``. A stall that holds the chip enable while a word is in
       flight turns that word into X or a random value.
     - breaks function
     - Each read is captured on the next edge, and a one-word skid register
       after the bank mux catches the word in flight.
     - ``test=stalls,seed=1`` and ``test=stalls,seed=2`` on the RTL (check
       ``bench``) and on both netlists (check ``gatesim``, with the kit's
       SRAM model)
   * - 5
     - Software dumps the 1,024-word point window during scoring. Each read
       stalls the broadcast and adds 1,024 cycles (20,214 in total). A window
       read during compaction also drops a survivor write.
     - breaks a target
     - Window reads never stall. A point-window read waits for a free bank,
       and a hypothesis-window read has the lowest priority.
     - ``test=window``
   * - 6
     - Five lanes. A pass lasts about 1,061 cycles, but the solver needs
       5 x 240 = 1,200 for the next five hypotheses, so scoring waits on the
       solver and the frame takes about 17,800 cycles against a limit of
       16,684.
     - breaks a target at an accepted lane count
     - The solver budget is 200 cycles a hypothesis. The limit is
       3,424 + 66,304/L with ceil(64/L) passes, and a lane count is accepted
       only when its measured latency closes.
     - ``test=workload`` at four lanes in full1. Three and five lanes were
       measured only in run synth1, with a scratch bench.
   * - 7
     - The 240-cycle 5x5 solve had no derivation. Plain elimination needs 15
       divides, and at 17 cycles each the divider alone takes 255 cycles,
       which makes four lanes solver-bound at about 21,600 cycles.
     - breaks a target
     - One reciprocal per pivot (five divides), computed while the
       multiplier does the stage updates. The schedule is written out in the
       specification.
     - ``make check-solver`` (198 cycles for every solved hypothesis, counted
       from the engine's start) and ``test=workload`` in full1
   * - 8
     - A frame without upper-lid points gives an all-zero 3x3 system, and
       the divider is asked to divide by zero. Compaction then tests against
       arbitrary curves and can flag a blink on an open eye.
     - breaks function
     - A zero pivot marks the lid invalid and an invalid lid bounds nothing.
       Beat 1 carries the valid flags, and a reciprocal of zero is defined as
       zero.
     - ``test=ordinary`` (set degenerate, frames with no upper lid, no lower
       lid, upper lid points in two columns and 1,024 pupil points without
       lids)
   * - 9
     - ``rst_n`` alone clears the core side of a toggle crossing while the
       register side keeps its copy, so the next window read returns stale
       data at once. A short reset between two ``axil_clk`` edges leaves a
       window read unanswered.
     - breaks function
     - Crossings use quasi-static levels or a four-phase handshake. Each
       side sees the other's reset as a level, and an open window read ends
       with SLVERR. Each reset lasts at least four ``axil_clk`` cycles, ports
       accept nothing in reset and clock gates are open during reset.
     - ``test=resets``, each reset at its minimum length, with a window read
       open and an access right after it, and ``make check-xprop`` for the
       registers behind clock gates. A reset shorter than the minimum is not
       supported and not covered.
   * - 10
     - The blink threshold is 3 and a frame has 3 survivors. Every draw of
       five repeats a point, all 64 systems are singular, and the selector
       reports hypothesis 0, which was rejected or left from an earlier
       frame.
     - breaks function
     - A blink is flagged below the larger of the threshold and five. The
       selector takes only accepted hypotheses, and beat 0 has a found flag.
     - ``test=ordinary`` (set survivors with 0, 4 and 5 survivors, and set
       lowblink with a blink threshold of 3 and 3 and 4 survivors)
   * - 11
     - Channels of 14 um between facing macros lose a 2 um halo on each
       side, leaving 10 um rows that get no taps. The hold buffers for macro
       pins up to 41 um along the macro then have no legal place.
     - breaks the tap rule
     - Channels are at least 18 um between macro edges, and the macro row
       starts at the west core edge.
     - ``make floorplan-check`` (channels of at least 18 um, 2 um halos),
       ``make early`` and check ``placement`` in full1 (taps)
   * - 12
     - An eyelid with three points in two columns gives a singular 3x3
       system, but rounding leaves its last pivot at one LSB and it passes
       the zero-pivot test. The fitted curve cuts through the pupil and the
       frame is flagged as a blink.
     - breaks function
     - Ingest sets a lid's ``cols3`` flag only when its points hold three
       distinct x values, and a lid without it is invalid.
     - ``test=ordinary`` (set degenerate, three upper lid points in two
       columns, and set extremes, lower lid in two columns)
   * - 13
     - With few survivors a pass is far shorter than a hypothesis, so
       scoring overtakes the solver and loads hypothesis words that have not
       been written in this frame.
     - breaks function
     - A pass starts only when all its hypotheses have been written and
       prefetched.
     - ``test=ordinary`` (set survivors, 4 and 5 survivors),
       ``test=stalls,seed=1`` and ``test=stalls,seed=2``
   * - 14
     - A frame of more than 1,024 points overruns the raw buffer, overwrites
       earlier points, and the point count and the sums outgrow their
       widths.
     - breaks function
     - Points from index 1,024 on are dropped from the buffer, the sums and
       the box, beats are taken until ``pt_tlast``, and beat 1 and STATUS
       report overflow.
     - ``test=overflow`` (a frame of 513 beats, then one of a single beat),
       with beat 1 and STATUS checked
   * - 15
     - Result beat 0 with cx and cy needs 145 bits (96 for the coefficients,
       8 for X, 11 for the count, 6 for the index, 3 for s, 1 for found and
       20 for the centre).
     - breaks function
     - cx and cy move to beat 1, and both beats are given as bit tables in
       the interface.
     - Every run that plays a case set compares both beats bit for bit with
       the model, first of all ``test=ordinary``


Review of the signed-off layout
===============================

Cases 16 to 24 come from a review of the layout signed off in run full4, made
by reading what had landed. Each was fixed at its cause, and the layout of the
changed RTL was signed off again in run full5.

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - The interface allowed SLVERR or OKAY for a window read taken in the
       first ``axil_clk`` cycles after ``rst_n`` rises, so no bench could
       tell the register side's registered view of the core reset from the
       live one, and a mutant that held it at 0 survived.
     - weakens verification
     - The clocks are edge aligned, so the interface gives the outcome edge
       by edge for the first four ``axil_clk`` cycles after each reset.
     - ``test=resets``, 44 resets with a read taken in each of those cycles;
       the mutant now fails it
   * - 17
     - The solver's threshold saturation at 2^20 - 1 and its arm for a
       non-negative M_F could never act, and stood as cells that serve no
       function, excluded from coverage.
     - wastes area
     - Both removed with their exclusions. The specification gives T without
       a limit and the model asserts that M_F is negative.
     - Check ``coverage`` (100% of lines and branches with one written
       exclusion) and every bench run, bit exact, in full5
   * - 18
     - Surviving mutants of three draws were judged equivalent by reading
       the RTL only.
     - weakens verification
     - Every survivor of the default, seed-2 and seed-3 draws on the changed
       RTL was given to the equivalence checker against the original RTL.
       None was proved within its budget. The register-side reset view is
       caught by ``test=resets`` and the two that change only the solver's
       timing by the schedule check of ``make check-solver``. Twelve stay
       open, each with the reason why no legal input shows it.
     - Record of the mutant draws in ``runs/``, ``tools/hooks/prove_mutant.sh``
       (seen to report a caught mutant as not equivalent)
   * - 19
     - The solver's 184 and 193 cycles a hypothesis came from a bench that
       was not in the repository.
     - unverified figure
     - A committed bench counts every hypothesis from the engine's start to
       its write and fails above 200 cycles. It measured 198 for every solved
       hypothesis, 2 cycles under the budget.
     - ``make check-solver`` (a CI step)
   * - 20
     - Two sets of behavioural models of the SRAMs and the clock gate stood
       in ``tb/models`` and ``tests/models``, and could drift apart.
     - weakens verification
     - One set in ``tests/models``, read by every own bench and check and,
       for the SRAMs, by sign-off's bench runs through ``[[macro]] model``.
       Sign-off takes the clock gate from the kit's cell.
     - Checks ``bench`` and ``gatesim`` in full5, ``make check-latency``,
       ``check-solver``, ``check-scan`` and ``check-xprop``
   * - 21
     - The records held no worst paths, so what limits the timing could not
       be seen without a run.
     - missing evidence
     - ``scripts/worst_paths.py`` lists the five worst setup paths at SS in
       both modes and the five worst hold paths at FF from sign-off's reports,
       and classes every hold buffer.
     - The record of run full5 in ``runs/``
   * - 22
     - The floorplan had no picture of the placement by unit and no figure
       for the global-route usage along the north edge, which was expected
       to be the congestion risk.
     - missing evidence
     - ``make floorplan-images`` draws both, and the specification's section
       Floorplan compares the placement with the plan.
     - Run full5, section Placement as built in the specification
   * - 23
     - The README called the layout DRC clean without saying that sign-off
       judged 50 of the die's 247 windows.
     - overstated result
     - The README and the run record state the windows judged.
     - Run full5, check ``drc``
   * - 24
     - 2,125 hold cells, about 4% of the cells, most of them on scan shift
       paths between leaves of the clock tree.
     - wastes area and power
     - The chains are ordered again after the tree, the flops of a leaf
       together and latest arrival first.
     - Record of the scan order in ``runs/``, 2,031 to 825 hold buffers on
       one netlist with no loss of setup slack
   * - 25
     - Nothing checked the clock gates. Two mutants of the seed-3 draw (lane 2
       on the inverted clock, the ingest sum gate held open) passed every
       bench run.
     - missing check
     - The specification's section Clock gates gives when each gate opens,
       and an own bench runs every bench run under a monitor of all 38
       gates.
     - ``make check-clock-gates``, both mutants fail it
   * - 26
     - The Liberty model's hold arcs on ``s_axil_arvalid``,
       ``s_axil_awvalid`` and ``s_axil_wvalid`` were 5.5 to 6.2 ps more
       pessimistic at SS than the netlist, with no cause given.
     - wrong view
     - The view session timed a gate's inputs as switching together, which
       shortened the early delay of their enable muxes. The view hook turns
       that off, and the three agree within 0.1 ps.
     - ``make views-check`` on views rebuilt from the full5 layout
   * - 27
     - One DRC draw judges 50 of 247 windows, so it can miss every cell of an
       ECO.
     - missing evidence
     - Draws with further seeds until every window that holds a new cell or
       a rerouted wire has been judged.
     - ``make drc-windows`` over run eco1 and 29 draws of the ECO layout
   * - 28
     - The 1.1 plan had no bench change. The 1.0 bench fails on the 1.1 RTL
       (ID, IRQ_ENABLE after a write of ones, IRQ_STATUS after a blink
       frame), and nothing tested the blink interrupt.
     - high
     - The patch carries the bench: the 1.1 expectations and the run
       ``+test=interrupts`` (set edges, enables with pending set, each W1C
       form, clear one edge before, on and after the set edge, each reset
       alone and together in mid-frame at its minimum length).
     - ``+test=interrupts`` on 1.1; it fails on the 1.0 RTL and on 12 wrong
       copies of ``ete_csr``
   * - 29
     - The plan named no sign-off of the 1.1 layout and no equivalence proof
       of the ECO netlist.
     - medium
     - An own sign-off configuration with the locked limits, a [frozen]
       table and goals on the frozen figures. Equivalence is judged against
       the resynthesized patched RTL.
     - Run eco2, checks ``frozen``, ``equiv`` and ``goals``
   * - 30
     - 1.0 software that wrote 1 to the reserved bit 1 of IRQ_ENABLE, or
       compared the whole ID, misbehaves on 1.1 (``irq`` stays high after a
       clear of 0x1 once a blink frame has come).
     - medium
     - *Getxo-ETE Interface*, section Releases, gives the compatibility
       rules, and section Register access asks for 0 in reserved bits.
     - Document change, no test
   * - 31
     - The flags' set edge was given as one of two edges and the clear edge as
       a range, though the RTL fixes both.
     - low
     - Both edges are stated exactly.
     - ``+test=interrupts`` (set at the edge after beat 0 first shows, clear
       one edge after ``s_axil_bvalid`` rises)
   * - 32
     - No outcome was given for an IRQ_STATUS read meeting a result that sets
       the flags.
     - low
     - A row in section Conflicts.
     - Document change, no test
   * - 33
     - The plan said two clock leaves and two scan enable nets gain a flop;
       it is three of each.
     - low
     - Text corrected.
     - Run eco2, check ``frozen`` (clock tree)
   * - 34
     - The plan compared cell counts on two bases (with and without the
       SRAMs).
     - low
     - Both counts without the SRAMs: 50,306 against 50,253.
     - Synthesis of the patched copy in ``make eco``


Review of the release 1.2 power plan
====================================

Cases 35 to 48 come from a review of the release 1.2 plan (*Getxo-ETE
Specification*, sections Power and Clock gates) against the RTL and flow
hooks that carry it. Each case was worked through the RTL and, where a run
exists, through the layout of run p2, which was built from the same RTL. Rows
with severity "none" record a case that the design handles, with the evidence.

All ten testbench runs passed under the clock-gate monitor (``make -f
scripts/checks.mk check-clock-gates``, 53 gates, 0 violations) on the release
1.2 RTL. The monitor was not seen to fail on a bad copy in this review.
``make check-xprop`` and ``make check-scan`` were not run on the 1.2 RTL or
netlist. The figures for run p2 come from its sign-off reports and from a
timing report (``report_checks`` to the named pins) read from p2's routed
database, SS parasitics and the functional constraints.

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 35
     - A window read at an edge with no other access. On the compacted
       buffer, port C raises its bank's ``ce`` when it wins the bank
       (``rd_c_take``), and the gate's enable is that ``ce``, so the bank is
       clocked at exactly that edge. On the hypothesis SRAM, ``sram_ce``
       contains ``hyp_win_req``. The raw buffer has no window port (ports B
       and C are tied off in ``getxo_ete``), and raw points reach software
       only as survivors in frame-centred form through PTS_WINDOW, so no raw
       bank gate has to open for a window read.
     - none
     - None needed.
     - ``test=window`` in run p2 on the RTL (check ``bench``) and both
       netlists (check ``gatesim``). Under the monitor the hypothesis gate
       opened at 2,560 and each compacted bank gate at 8,918 to 9,024 of
       78,997 edges, with no violation.
   * - 36
     - A read whose data is captured after its gate has closed. Every
       consumer takes the data at the edge after the access (window capture
       in ``WIN_CAPTURE``, prefetch slot on ``fetch_pending_q``, skid
       register in the stall cycle, compaction and solver reads on their
       registered valids), so the design does not rely on ``rd_out``. The
       gated macro sees no edge between accesses, however, so the macro
       model never drives ``rd_out`` unknown in ``func`` mode. A consumer
       that sampled one edge late would now pass every bench run whenever
       its bank is idle in between, as a point-window read outside scoring
       is. The check that found case 4 therefore no longer acts.
     - low
     - Closed. The design needs no change. A bench monitor now fails when
       a register takes an SRAM's read data at any edge other than the one
       after a read of that SRAM by its own port.
     - ``make check-sram-reads``, 0 violations in all ten runs, with every
       SRAM read by a consumer (9,624 to 9,731 captures on each raw bank,
       446,040 to 451,673 on each compacted bank, counting each lane's copy,
       and 11,884 on the hypothesis SRAM). On a copy with
       ``tests/faults/sram_late_read.patch`` (the window takes its data two
       edges after the read) it fails in five runs, while the testbench
       fails only ``test=window``.
   * - 37
     - Back-to-back frames, with ingest writing frame f + 1 into the raw
       buffer while frame f is scored. Each write raises ``write_hit`` and
       with it the bank's ``ce``, so the bank gate opens at every write.
       Compaction of frame f has released the raw buffer before the first
       beat of frame f + 1 is taken, so no read and write meet on a raw
       bank.
     - none
     - None needed.
     - ``test=workload`` in p2, three frames, 18,763 cycles worst latency.
       Under the monitor each raw bank gate opened at 1,536 of 56,946 edges.
   * - 38
     - A scoring stall that holds the broadcast address. During the stall
       ``point_rd_en`` is low, so the broadcast does not clock its bank. The
       solver's sample read on port B opens only its own bank. The skid
       register takes the word read at the edge that began the stall at the
       end of the stall cycle, before any later access to that bank can
       change ``rd_out``.
     - none
     - None needed.
     - ``test=stalls,seed=1`` and ``test=stalls,seed=2`` in p2 (checks
       ``bench`` and ``gatesim``) and under the monitor
   * - 39
     - A blink frame. No hypothesis is written or scored, so the hypothesis
       SRAM and the broadcast stay idle, and ``take`` never rises, so
       ``u_best_gate`` stays closed. ``load`` (``info_blink_q`` in place of
       ``done_q``) opens ``u_result_gate``, and beat 0 carries zeros in the
       best fields because ``found`` is low.
     - none
     - None needed.
     - ``test=ordinary`` (sets survivors and lowblink) and
       ``test=interrupts`` in p2, and both under the monitor
   * - 40
     - Each reset alone and both in mid-frame. The three new register gates
       are open while ``rst`` is high, which ``u_result_gate`` needs to
       clear ``res_tvalid_q`` and ``res_tlast_q``. The SRAM gates are not
       forced open. A write presented in the reset's first cycle still
       clocks its bank, which does no harm because the contents are
       discarded. A register-side reset returns ``win_state`` to idle, so
       ``hyp_win_req`` and ``pts_win_req`` fall at that edge and no bank sees
       a request after it.
     - none
     - None needed.
     - ``test=resets`` in p2 (checks ``bench`` and ``gatesim``, four start
       states) and under the monitor. ``make check-xprop`` was not run on
       1.2.
   * - 41
     - Scan shift and capture. All 53 gates take ``scan_en`` on their test
       enable, so in shift every macro is clocked at every edge with
       ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` driven from the flops
       being shifted. The macros take random reads and writes and lose their
       contents, as in release 1.1, and the chains never see ``rd_out``
       because the scan flops take their scan input. In capture each SRAM
       gate follows its ``ce``. Software must not expect window contents
       across a scan test, as after a core reset.
     - none
     - None needed.
     - Check ``slack`` in p2, both modes. ``make check-scan`` was not run on
       a 1.2 netlist.
   * - 42
     - The plan gives the SRAM gate enable about 150 ps of setup slack at SS
       with 5% OCV, taken from eco2's 220 ps at ``ce_in`` less the gate delay
       and a small setup difference. In p2 the worst enable
       (``u_raw_buffer.u_bank0``, from ``u_ingest.beat_valid_q``) has
       95.8 ps against 218.8 ps at its ``ce_in``. The ICGx8DC setup is
       133.9 ps there (about 108 to 185 ps over the SS table) against 50 ps
       for ``ce_in`` and about 60 ps for the ICGx1. Four hold buffers for the
       later macro clock sit on the ``ce`` net ahead of the branch to the
       gate, so the enable pays for them too.
     - low
     - The plan's figure is corrected to p2's. No design change is needed
       while the slack is positive. If it must grow, the hold buffers can be
       placed after the branch to the gate.
     - Run p2, checks ``slack`` and ``corners``. Other SS enables: hypothesis
       SRAM 177.9 ps, compacted banks 196.4 ps and more,
       ``u_best_gate`` 134.2 ps, ``u_result_gate`` from ``res_tready``
       164.6 ps. Worst macro input hold at FF is +30.1 ps.
   * - 43
     - Can a new register gate miss a load? Each enable is the union of the
       load conditions of the registers behind it. ``g_prefetch[s]`` opens on
       the slot's prefetch return or zero fill, ``u_best_gate`` on ``take``,
       and ``u_result_gate`` on ``load`` or a beat transfer, which covers
       ``beat1_q`` as well.
     - none
     - None needed.
     - Monitor, all ten runs (0 load and 0 hold violations), and check
       ``coverage`` in p2 (100% of lines). ``fetch_skip`` is constant 0 at
       four lanes, so the zero fill is exercised by no run.
   * - 44
     - The ``rst`` term in the enables of ``g_prefetch[s]`` and
       ``u_best_gate`` opens them in reset, but ``word_q``, ``best_count_q``,
       ``best_index_q`` and ``best_word_q`` have no reset branch, as in 1.1.
       The term clears nothing.
     - low
     - Optional. Removing it also needs a change to the rule in section
       Clock gates and to the monitor, which expect every register gate
       open in reset.
     - Reading of ``rtl/ete_pass_ctrl.sv`` and ``rtl/ete_select.sv``
   * - 45
     - Section Power grid and clock tree still describes release 1.1. It says
       that ``flow/cts_pre.tcl`` disconnects the SRAM clock pins and that the
       leaf-buffer copy drives only the SRAM clock pin, placed 3 um outside
       the macro. In 1.2 the gate's clock input is disconnected, the ICGx8DC
       drives the pin from 4 um, and the copy feeds the gate from 3 um
       beyond it.
     - low
     - The two items are rewritten to match section SRAM clock gates.
     - Document change, no test
   * - 46
     - Section SRAM accesses lists the raw buffer's accesses as ingest writes
       of the three frames. Its 1,536 edges a bank are 768 writes and 768
       compaction reads (1,024 points a frame over four banks, three frames).
     - low
     - The compaction reads are added to that row. The figure stands.
     - Monitor on ``test=workload`` (1,536 of 56,946 edges each)
   * - 47
     - The power outcome against the plan. p2 measured 40.66 mW against the
       plan's 41.4 mW and the goal of 41.9 mW. ``macro_power_mw`` is 24.39
       (planned 24.4) and ``sequential_power_mw`` 7.58 (planned 7.6), while
       ``clock_power_mw`` is 3.10, not the planned 3.5. p2 fails check
       ``record``, which still holds eco2's 66.444 mW.
     - none
     - The record is updated with the release's sign-off run.
     - Run p2, check ``power`` on ``test=workload`` at TT
   * - 48
     - Sign-off check ``rtl`` ends in ERROR in p2 but passed in p1. The
       report reads "these cells are in no Liberty file and no [[macro]]:
       $mem_v2" and then, from the fallback reader, a syntax error at
       ``rtl/ete_pkg.sv`` line 16. Between p1 and p2 only
       ``ete_pass_ctrl.sv``, ``ete_select.sv`` and ``getxo_ete.sv`` changed
       (the register gates). A read of the same RTL with the slang frontend,
       flattened and with memories mapped, left no ``$mem_v2`` cell. The
       cause is the prefetch array ``prefetch_q``, written from four gated
       clocks in one unpacked array, which the check's reader takes for a
       memory with four write ports.
     - high
     - Each slot is now a register of its own, ``g_prefetch[s].word_q``,
       and ``prefetch_q`` only joins them (RTL commit of release 1.2).
     - Run p3, check ``rtl``: 7 of 7 items passed.
   * - 49
     - Finding of the 1.1 review: the locked testbench accepts the interrupt
       set edge at V or V + 1 (V being the edge that shows beat 0), although
       *Getxo-ETE Interface*, section Interrupt, fixes V + 1 for both flags.
     - medium
     - The locked testbench stays as it is. ``tb/interrupt_edges_tb.sv``
       wraps it and holds pending, blink pending and ``irq`` to V + 1
       exactly, for every result of every run.
     - ``make check-interrupt-edges``: all ten runs pass, 229 set edges, 102
       pending and 42 blink-pending rises at V + 1. On a copy with
       ``tests/faults/irq_set_early.patch`` (flags set at V) all ten runs
       fail, while the locked testbench passes them.
   * - 50
     - Finding of the 1.1 review: the DRC window script counted 126 rerouted
       nets where sign-off counted 138, and left out two window files
       without vias.
     - low
     - The 12 are the nets that the ECO deleted with its removed cells. The
       script now counts them and places each window file on sign-off's
       10 um grid.
     - 1.1 record, section DRC of the changed layout: 138 nets, 1,500 of
       1,500 window files placed. One window of the 1.1 layout (c01r02)
       holds a rerouted wire that no 1.1 draw judged and stays open.
   * - 51
     - Finding of the 1.1 review: eight mutant survivors stay open, and the
       1.2 RTL gives new draws.
     - low
     - The three draws were made again on the 1.2 RTL. Their survivors are
       1.1's, apart from seed 3, 13, now the test enable of an SRAM gate
       held at 1.
     - Runs full12, mut2_12, mut3_12 and m13 (``make check-clock-gates``
       fails on seed 3, 13); the record of the mutant draws lists the eight
       that stay open.


Review of the release 1.3 plan
==============================

Cases 52 to 65 come from a review of the release 1.3 plan (*Getxo-ETE
Specification*, section Speed grade) against the release 1.3 RTL: ``clk`` at
800 ps, ``axil_clk`` at 1,600 ps, the lane gates closed between passes and the
new engine and frame gates of the solver. Each case was worked through
``ete_lane``, ``ete_pass_ctrl``, ``ete_solver`` and ``ete_solver_seq``. The
timing figures come from the sign-off timing reports of run trial13 (the 1.2 RTL at
800 ps) and run t13 (the first layout of the 1.3 RTL at 800 ps), read per
endpoint at SS with 5% OCV and at FF. Neither run was repeated.

On the 1.3 RTL all ten testbench runs, each with ``+period_ns=0.8``, passed
under the monitor of ``make check-clock-gates`` (55 gates, 0 violations) and
under the idle-gate monitor below. ``make check-latency`` (9 cycles) and ``make check-solver`` (198
cycles) passed, as did ``make check-xprop`` (no control output unknown after
reset) and ``make check-stall`` and ``make check-scan`` on the synthesized and
final netlists of the t13 layout. ``make check-interrupt-edges`` and
sign-off's netlist runs were not run in this review. Rows 61 and 63 asked for
text corrections to section Speed grade, which were then made. The released
layout is that of run final13, synthesized at 889 ps (section Speed grade), and
its figures are in the run record of release 1.3.

Two own checks were added:

* ``make check-idle-gates`` repeats every testbench run at the core clock
  period under ``tb/idle_gates_tb.sv``. Outside a stall, a closed lane, engine
  or frame gate must leave nothing in flight (a stage valid, an inlier bit, a
  lane load, an engine tag, start, sample or check step, a frame pulse or
  waiting sums), and each case of this review must occur in at least one run,
  apart from a stall in the first cycle of a pass, which no run reaches.
* ``make check-pass-stalls`` drives the pass controller alone
  (``tb/pass_stall_tb.sv``) with a burst of one or five stalls placed at each
  cycle of every pass, from its first cycle to past its score writes, and
  compares every inlier count with the count without stalls.

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 52
     - A stall in the cycle in which the lane gates open again, and in the
       first cycle of a pass. ``lane_load`` contains ``advance``, so the gates
       never reopen in a stall cycle. A stall there only moves the load one
       edge later while the prefetch slots hold. In the first cycle of a pass
       ``read_valid_q`` and ``data_valid_q`` are low, so the closed lanes lose
       nothing and the first read waits one cycle. No testbench run reaches
       the first-cycle case: over the ten runs the idle-gate monitor counted
       0 stalls in the first cycle of a pass, and only 5 stalls with the next
       hypotheses ready to load, all in ``test=workload``.
     - low
     - The design needs no change. ``make check-pass-stalls`` now places a
       stall at every cycle of a pass (96 first-cycle stalls, 376 stalls with
       a load waiting, 96 in the last drain cycle).
     - ``make check-pass-stalls`` passes on 1.3. On a copy with
       ``tests/faults/pass_first_read_stall.patch`` (the first read of a
       pass ignores a stall) it fails with 22 wrong counts, while all ten
       testbench runs pass that copy.
   * - 53
     - The lanes close at the end of a drain. The last point's count lands
       at edge 9, the edge that leaves ``DRAIN``, and the gate is open there
       because ``state_q`` is still ``DRAIN``. After it every stage valid and
       ``inlier_q`` are low. A stall in the last drain cycle holds the drain
       counter and the lanes together (375 times over the ten runs).
     - none
     - None needed.
     - ``make check-idle-gates``, 0 violations in ten runs. On a copy with
       ``tests/faults/lane_gate_drain.patch`` (the gates close at the last
       drain edge) it fails in all ten runs, as the testbench itself does,
       and ``make check-pass-stalls`` fails with 913 wrong counts.
   * - 54
     - Back-to-back frames. The frame gate is open from the accepting edge,
       because ``sum_valid`` is in its enable, through the edge that returns
       ``FRAME_END`` to ``FRAME_IDLE``, which also clears every frame pulse.
       Each solve ends drained, and ``done`` clears at the edge that leaves
       ``FRAME_LID`` or ``FRAME_HYPOTHESES`` while the engine gate is still
       open, so no engine output such as ``sample_next`` is held while the
       gate is closed. On the workload the gates were open at 87.2% (lanes),
       72.0% (frame) and 66.6% (engine) of 56,946 edges, as the plan
       counted.
     - none
     - None needed.
     - ``test=workload`` under both monitors, 18,763 cycles worst latency,
       as in 1.2
   * - 55
     - A blink frame. ``FRAME_DECIDE`` opens the engine gate for one edge,
       at which only ``seed_load`` acts. The frame gate stays open through
       ``FRAME_END``, where ``frame_info_valid`` clears. The selector loads
       the result on ``info_blink_q``, and neither the lanes nor the
       hypothesis SRAM are clocked.
     - none
     - None needed.
     - ``test=ordinary`` (sets survivors and lowblink), ``test=interrupts``
       and ``test=registers`` under both monitors, 92 blink frames in all
   * - 56
     - The first beat of a frame arrives while the idle gates are closed.
       Beats reach only ingest, whose gates are unchanged, and ``pt_tready``
       depends on ``busy_q`` and on the selector's ``pending_q``, neither of
       them behind a new gate, so it behaves as *Getxo-ETE Interface*,
       section Point stream, gives. ``sum_valid`` is in the frame gate's
       enable and in ``accept``, so the accepting edge is always open.
     - none
     - None needed.
     - Ten runs under both monitors: 4,829 beats taken with all six idle
       gates closed, 231 frames accepted from a closed frame gate
   * - 57
     - A result waits on ``res_tready`` low as the block goes idle, while
       the next frame's beats arrive. The lanes, engine and frame gates close
       after the last pass. The beats of frame f + 1 are taken, but its
       ``pt_tlast`` beat waits on ``last_allowed`` (``pending_q``, ungated)
       until the result of frame f enters the holding register, so no frame
       starts behind a closed gate.
     - none
     - None needed.
     - ``test=backpressure`` under both monitors, results in order and
       ``res_tdata`` stable
   * - 58
     - Register accesses during a frame and while idle, with window reads.
       ``ete_csr`` runs on ``axil_clk`` and reads no register behind a new
       gate. Hypothesis-window reads pass the pass controller's arbiter and
       point-window reads port C of the compacted buffer, and neither is
       behind a new gate. The configuration is taken at the accepting edge,
       at which the frame gate is open.
     - none
     - None needed.
     - ``test=window``, ``test=registers`` and both ``test=stalls`` runs:
       1,462 register handshakes and 682 window requests with the idle gates
       closed, 17,607 handshakes during a frame
   * - 59
     - Each reset alone and both in mid-frame, and a reset while the idle
       gates are closed followed by an access. Each new enable contains the
       registered ``rst``, which reaches the gate in the same cycle as the
       ungated registers, so the first and the last reset edge are open.
       ``axil_rst`` feeds no new gate, and the solver reads the configuration
       only at the accepting edge.
     - none
     - None needed.
     - ``test=resets`` and ``test=interrupts`` under both monitors: 86 core
       and 24 register-side resets that began with the idle gates closed, 4
       beats taken in the first cycle with ``pt_tready`` high after a core
       reset. ``make check-xprop`` passes on 1.3.
   * - 60
     - The solver stays ahead of the passes with the most sample stalls.
       The engine gate is open through ``FRAME_HYPOTHESES``, and stalls act
       only on the pass controller, so the solver keeps 198 cycles a
       hypothesis. Four hypotheses take 792 cycles against a 1,024-point
       pass of 1,036 cycles and 20 stall cycles, and five take 990 cycles
       against about 1,061.
     - none
     - None needed.
     - ``make check-solver`` (198 cycles for every solved hypothesis, limit
       200) and ``test=workload`` (18,763 cycles)
   * - 61
     - Section Speed grade gave the latencies at three, four and five lanes
       as placeholders, not figures.
     - low
     - Filled in: 18,763 cycles at four lanes from the workload run of the
       1.3 RTL, and 24,770 and 15,857 cycles from builds with ``NUM_LANES``
       set to 3 and 5, against 25,525 and 16,684.
     - ``test=workload`` at 0.8 ns, on the 1.3 RTL and on copies with
       ``NUM_LANES`` set to 3 and 5 (runs lanes3 and lanes5; the testbench's
       own 20,000-cycle limit fails the three-lane run, as it is the four-lane
       limit)
   * - 62
     - Scan shift and capture through the new gates. All three take
       ``scan_en`` on their test enable, which the 1.3 netlist keeps (SE on
       buffered ``scan_en`` nets), so every flop behind them shifts. In
       capture each gate follows its functional enable, as the 1.2 gates do.
     - none
     - None needed.
     - ``make check-scan`` on the final netlist and chains of the t13
       layout (8 chains, 0 shift errors). ``make check-stall`` on its
       synthesized netlist: 2,328 lane registers behind gated clocks and 50
       broadcast registers by their D input.
   * - 63
     - Section Speed grade gives ``s_axil_rready`` with 219 ps as the worst
       input port path of trial13. That is the first path of the report, not the
       worst. The worst is ``pt_tvalid`` to ``u_ingest.beat_count_q[6]`` with
       62.7 ps (65.2 ps to the enable of ``u_beat_gate``), and 70.1 ps in
       t13, so the stream input budget of 311 ps is the tightest port
       budget.
     - low
     - Corrected: the section now gives each port group's worst setup slack
       in a table, with the point stream inputs at +62.7 ps.
     - Sign-off timing of runs trial13 and t13, setup at SS
   * - 64
     - The other port budgets at 800 ps. Setup slack at SS in trial13 and t13
       is 175.8 and 179.8 ps for the stream outputs, 219.2 and 253.9 ps for
       the AXI4-Lite inputs, 349.4 and 355.8 ps for its outputs, 170.4 and
       171.9 ps for ``irq``, 148.0 and 186.5 ps for ``rst_n`` and 579.7 and
       571.8 ps for ``axil_rst_n``. Hold at FF is at least 10.5 and 12.2 ps
       (AXI4-Lite write data). The port skew at SS rose from 14.7 ps in trial13 to
       36.7 ps in t13 (``u_select.frame_number_q[6]``), against the bar of
       40 ps.
     - none
     - None needed. The port skew is close to its bar and is worth checking
       in each later layout.
     - Sign-off timing of runs trial13 and t13, checks ``slack`` and ``clocks``
   * - 65
     - SRAM gate enables and SRAM inputs at 800 ps with 5% OCV, at SS and
       FF. The trial13 figures agree with the plan's table (enables 150.6 to
       232.8 ps, inputs 20.4 ps at worst, input hold at FF 24.2 ps). In
       t13 the worst enable has 89.9 ps (hypothesis SRAM, from
       ``pass_base_q``), the worst input 24.3 ps (hypothesis SRAM
       ``addr_in[3]``, a path that carries five hold buffers of 190 ps) and
       the worst input hold at FF 26.5 ps. The hold buffers still fit, but
       that address has little setup left for more of them.
     - none
     - None needed while every figure is positive.
     - Sign-off timing of runs trial13 and t13, read per macro pin
   * - 66
     - Finding of the 1.2 review: DRC windows c01r12 and c06r12, which hold
       the gates of raw banks 0 and 3 and one feed buffer, were judged by
       none of the 19 draws on the 1.2 layout. The draw weights windows by
       their signal wires, so these top-row windows come up rarely.
     - low
     - The 1.2 layout was rebuilt from its design commit and further draws
       ran on it. Seed 37 judged c06r12. c01r12 stays open until a draw
       judges it, and the draws on the 1.3 layout, whose gates keep the same
       places, leave the same two windows open so far.
     - Runs rebuild12 and d12_20 onwards (record of release 1.2, section DRC
       of the SRAM gates), d13_N (record of release 1.3); ``make drc-cells``
   * - 67
     - Finding of the 1.2 review: section Scoring pipeline and stall still
       gave release 1.1's reason for the skid register, the model's unknown
       output at edges without ``ce_in``, which a gated macro no longer sees.
     - low
     - The section now gives the reason that holds: the solver's sample read
       at the edge that ends a stall may access the same bank, and port A's
       bank select follows the read index. Case 4 above and case 36 keep the
       history.
     - ``test=stalls,seed=1`` and ``test=stalls,seed=2`` (check ``bench``
       and ``gatesim`` in run final13), ``make check-pass-stalls``
   * - 68
     - Finding of the 1.2 review: a clone carries no tags, so the README's
       rebuild column ("from a clone of the tag") could not be followed.
     - low
     - The README's release table gives the commit to check out for each
       release, and the commands to run there.
     - Run rebuild12 (``a769ef0``, ``make gds``, full12's DEF and netlist)
       and run fresh13 (``8f51ad8``, ``make signoff``, final13's DEF and
       netlist)


Review of the release 1.4.1 plan
================================

Cases 69 to 88 come from a review of the release 1.4.1 plan (*Getxo-ETE
Specification*, sections Release 1.4.1: overflow interrupt and Spare cells,
and *Getxo-ETE Interface*, sections Register map, Interrupt, Resets and
Releases) against the patched RTL and the ECO layout that the plan's figures
come from. Rows with severity "none" record a case that the design handles,
with the evidence.

We worked each case in three ways:

* A directed test of the patched ``ete_csr`` alone, with ``clk`` at 10 ns and
  ``axil_clk`` at 20 ns, rising edges aligned. A model written from section
  Interrupt predicts the three flags, IRQ_ENABLE and ``irq`` after every
  ``clk`` edge, and the test compares them in 1,027 checks. It fails on three
  wrong copies of ``ete_csr``: clear wins over set (126 errors), the overflow
  term of ``irq`` taken from the registered flag (64 errors) and a clear on
  both ``clk`` cycles of the request (120 errors).
* One added testbench run on the patched top (``+test=review141``), built
  from the testbench's own tasks. It streams frame 0 of the overflow set
  (1,026 points) again and again and places each reset, at its minimum
  length, while a frame is in process. It passed in 86,608 cycles and fails three checks on a copy whose
  core reset keeps overflow pending.
* Reads of the ECO layout: its netlist and DEF against those of release 1.4,
  the scan shift simulation of ``make check-scan``, a timing session on the
  routed database (parasitics from the router's extractor, the functional
  constraints at 800 ps, propagated clocks) and an equivalence run on the
  fan-in cones of the seven registers.

A rewrite of the directed test is kept as the own check ``make
check-csr-interrupt``, which ``make checks-eco`` runs on the patched copy. Its
testbench (``tb/csr_interrupt_tb.sv``) drives the patched ``ete_csr`` alone,
with ``clk`` at 800 ps and ``axil_clk`` at half that rate, and states cases 69
to 77, 80 and 81 as assertions named after the case (``case_73_set_wins``, for
example). All 51 assertions pass. The added run ``+test=review141`` is not
kept. The cases that it covered are also in the patched testbench's run
``+test=overflow_interrupts``, which sign-off's bench check ran in run eco141.
The review did not run the patched testbench, a gate-level simulation of the
ECO netlist, a DRC of the spliced layout or sign-off. Two equivalence runs of
the whole ECO netlist with the checker's own settings ended inconclusive (case
88).

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 69
     - Core reset alone while a frame is in process, with overflow pending
       and IRQ_ENABLE[2] set and ``irq`` high. The reset clears
       ``overflow_pending`` and ``overflow_clear_seen`` at E0 + 1, and
       ``irq`` falls at that edge. IRQ_ENABLE keeps 0x4. After the reset
       IRQ_STATUS reads 0, and the next two overflow results set pending
       and overflow pending again and raise ``irq``.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_69_irq_falls``,
       ``case_69_cleared``, ``case_69_enable_kept``, ``case_69_status`` and
       ``case_69_result`` (two overflow results after the reset)
   * - 70
     - Register-side reset alone while a frame is in process. IRQ_ENABLE
       returns to 0, and ``irq`` falls at the ``clk`` edge after
       ``overflow_irq_enable`` clears (``clk`` edge E0 + 3 counted as in the
       testbench). IRQ_STATUS keeps 0x5, and a later overflow result leaves
       ``irq`` low.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_70_irq_falls``
       (``irq`` high at E0 + 2 and low at E0 + 3), ``case_70_flags_kept``,
       ``case_70_enable`` and ``case_70_irq_low``
   * - 71
     - Both resets together while a frame is in process. IRQ_STATUS and
       IRQ_ENABLE read 0 and ``irq`` is low. The first result afterwards
       sets pending and overflow pending but leaves ``irq`` low.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_71_status``,
       ``case_71_enable`` and ``case_71_result``
   * - 72
     - A W1C request for bit 2 in flight across a reset. When the core enters
       reset at its clear edge, the flag is 0 from the reset anyway. When the
       core leaves reset between the two ``clk`` cycles of the request,
       ``overflow_clear_seen`` is still 0 from the reset, so the request
       clears again at the first edge after the reset. The flag is already
       0 there, and a result that sets it at that edge wins. No result can
       reach the ports that soon after a core reset. A request that rose at
       the last ``axil_clk`` edge before a register-side reset acts still
       clears once, like the blink bit of release 1.1.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_72_reset_at_clear``,
       ``case_72_reset_ends`` (result at the first edge after the reset,
       IRQ_STATUS 0x5) and ``case_72_register_reset`` (flag cleared at the
       clear edge, a result at the next edge kept)
   * - 73
     - A W1C of bit 2 whose clear edge is the set edge of an overflow
       result. ``overflow_pending_next`` ORs the set term past the clear
       term, so the flag stays 1. A result one edge before the clear edge is
       cleared, and one in the second cycle of the request is kept.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_73_set_wins`` (the
       result placed from C - 3 to C + 3 around the clear edge C) and
       ``case_73_reached``. On a copy with
       ``tests/faults/csr_clear_wins.patch`` (clear wins over set)
       ``case_73_set_wins`` fails at C + 0, and so do ``case_72_reset_ends``
       and ``case_74_set_wins``, while the other 48 assertions pass
   * - 74
     - A write of 0x7 to IRQ_STATUS at the set edge of an overflow result.
       Each flag that the result sets at that edge stays 1, and the others
       are cleared.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_74_set_wins`` (0x7
       written with blink pending, the result from C - 1 to C + 1) and
       ``case_74_reached``
   * - 75
     - *Getxo-ETE Interface*, section Interrupt, still says "The two flags
       are cleared independently, so clearing one never changes the
       others", although release 1.4.1 has three flags.
     - low
     - Corrected to "The three flags are cleared independently." The
       behaviour is already right (a clear of 0x2 leaves overflow pending
       set).
     - Document change. ``make check-csr-interrupt``, assertion
       ``case_75_independent`` (each W1C value from 0x1 to 0x7 written with
       all three flags set)
   * - 76
     - An overflow frame with IRQ_ENABLE[2] low, then IRQ_ENABLE[2] set while
       the flag is 1. IRQ_STATUS reads 0x5 and ``irq`` stays low. ``irq``
       rises one ``clk`` edge after ``overflow_irq_enable`` changes, that is
       W + 3 after the ``axil_clk`` edge W that takes the write, as for bits
       0 and 1.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_76_flag_alone`` and
       ``case_76_irq_rises`` (``irq`` low at W + 2 and high at W + 3)
   * - 77
     - Overflow and blink in the same result. Both flags are set at the one
       edge with pending. With IRQ_ENABLE 0x2 and blink pending cleared,
       ``irq`` is low although overflow pending is 1. With 0x4 it is high.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_77_one_edge``,
       ``case_77_blink_enable`` and ``case_77_overflow_enable``
   * - 78
     - Scan shift and capture through the four used spare flops. Each keeps
       its ``CLK``, ``SE`` and ``SI`` nets and its ``QN`` net, which still
       drives the next flop's ``SI`` and now also one or two spare gates.
       The ``SE`` nets (``net2306``, ``net2311``, ``net2326``) reach
       ``scan_en`` through 4, 4 and 6 inverters, so shift mode selects
       ``SI``. With ``scan_en`` low the flop takes ``D``, which row 82 proves
       to be the new logic. The chains and the 1.4 chain order are
       unchanged. With the shift-mode constraints at FF, every path out of a
       used flop has at least 28.5 ps of hold and every path into its ``SI``
       at least 20.3 ps.
     - none
     - None needed.
     - ``make check-scan`` on the ECO netlist with the 1.4 chain file, which
       ``make checks-eco`` runs: PASS, 8,104 scan flops, 0 shift errors (run
       checks141). Sign-off timing of run eco141 in shift mode (check
       ``slack``): hold at FF into the ``SI`` pins of the four used flops
       +20.2 ps at least
   * - 79
     - Hold and setup through the used spares after routing, and the clock of
       each new flop. The worst hold at FF is 19.5 ps, from
       ``overflow_irq_clear`` (``spare_r0_flop_register_2``, ``axil_clk``)
       through ``spare_r0_nor2x1_0`` into ``overflow_clear_seen``
       (``spare_r0_flop_core_1``, ``clk``). 27.7 ps of clock skew counts
       against that path (``axil_clk`` at 127.9 ps, ``clk`` at 155.6 ps).
       The worst setup at SS is 83.2 ps, into ``irq`` through
       ``spare_g0302_ao22x1_0``, ``spare_g0203_aoi21x1_0`` and
       ``spare_g0103_invx2_0``. Before routing the figures were 17.9 and
       74.5 ps. The two register-side registers stand on
       ``clknet_leaf_5_axil_clk`` and ``clknet_leaf_4_axil_clk``, and the two
       core registers on ``clknet_leaf_42_clk`` and ``clknet_leaf_41_clk``.
       Each leaf is reached from its port through buffers only. No slew,
       capacitance or fanout limit is broken at either corner.
     - none
     - None needed while every figure is positive. The whole design has
       13.5 ps of setup at SS and 7.4 ps of hold at FF, both on paths that
       the change does not touch.
     - Sign-off timing of run eco141 (checks ``slack``, 36 of 36 items, and
       ``electrical``, 13 of 13). With the parasitics that sign-off
       extracts, the worst setup at SS into the seven registers of the
       change is +112.7 ps (``irq``) and the worst hold at FF +21.8 ps (the
       path above). The figures above come from the review's session with
       the router's extractor. Record of release 1.4.1, section Timing
       against 1.4
   * - 80
     - ID and IRQ_ENABLE. ID reads 0x4554_4503. A write of 0xFFFF_FFFF to
       IRQ_ENABLE reads back 0x7, and a write of 0 with strobes 0b1110
       leaves it at 0x7.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertions ``case_80_id``,
       ``case_80_enable_mask`` and ``case_80_enable_strobe``
   * - 81
     - An IRQ_STATUS read taken at ``axil_clk`` edge R while an overflow
       result sets the flags. A set at R + 1 or earlier is shown, and a set
       at R + 2 is not. No read showed overflow pending without pending.
     - none
     - None needed.
     - ``make check-csr-interrupt``, assertion ``case_81_read`` (set placed
       from R - 2 to R + 5)
   * - 82
     - Function of the new logic in the layout. The fan-in cones of the seven
       registers in the ECO netlist (141 cells, the spare flops named by the
       registers that they hold) against the same cones of the resynthesized
       patched netlist (106 cells). Both cones end on the same 62 register
       outputs and ports.
     - none
     - None needed.
     - Equivalence run on the two cones: equivalent. The same run fails on
       ``s_axil_rdata[2]`` when ``spare_g0302_aoi21x1_0`` is made an OAI21
   * - 83
     - Bounds of the change in the layout. All 118,767 components keep their
       cell, place and orientation. 41 nets are added and 72 change, and all
       113 are in the list of rerouted nets. The new wiring uses M2 to M7,
       and M1 only at 575 pin vias. No input of a used spare is left on a tie
       net, no tie net has more than 16 loads, and two tie nets now have no
       load.
     - none
     - None needed.
     - DEF and netlist of the ECO layout against those of release 1.4
   * - 84
     - The plan says that 10 gates of the old cones are left without a load.
       Only 3 have no load (``_072124_``, ``_089939_`` and ``_093492_``).
       The other 7 still drive one of those 3, so 10 gates no longer reach a
       register or a port.
     - low
     - Corrected in the plan: 10 gates no longer reach a register or port, 3
       of them without a load.
     - Document change. Netlist of the ECO layout against that of release
       1.4
   * - 85
     - The plan says that the cones draw on ten clusters. The assignment
       draws on eleven: ``spare_i0``, ``spare_r0``, ``spare_r2``,
       ``spare_r3`` and seven grid clusters (``g0001``, ``g0102``,
       ``g0103``, ``g0202``, ``g0203``, ``g0302``, ``g0303``).
     - low
     - Corrected in the plan: eleven clusters.
     - Document change. Spare assignment of the ECO (clusters drawn on)
   * - 86
     - The plan says that the last AO22 spares come from grid clusters up to
       17 um away and that every spare stands within 17 um of what it
       connects to. ``spare_g0202_ao22x1_0`` (the AO22 that drives
       ``s_axil_rdata[2]``) stands 17.5 um from the mean place of its
       connections.
     - low
     - Corrected in the plan: up to 17.5 um in both places.
     - Document change. Spare assignment of the ECO (distance of each spare)
   * - 87
     - Slew on the existing nets that the spares read. Several of them are
       driven by ``INVxp33`` cells, and the plan bounds only the slack. At SS
       the slew on ``_017395_`` (``_063200_``, an ``INVxp33``) rises from
       132.8 to 278.0 ps when ``spare_g0303_aoi21x1_0`` about 13 um away
       joins it (wire 1.14 to 3.46 fF). That is now the worst slew of the
       block, against the library's 320 ps and 189.8 ps in release 1.4.
       Nothing is broken, and the next worst read net is at 189.9 ps.
     - low
     - The plan's section Timing now gives the worst slew on the nets that
       gain a pin (278 ps of 320 ps at SS). The layout stays as it is while
       that margin holds, and sign-off's ``electrical`` check judges it
       (13 of 13 items in run eco141).
     - Timing session on the routed 1.4 and ECO databases at SS,
       ``report_check_types -max_slew``, slew on each of the 50 existing
       nets that the change wires again
   * - 88
     - The plan names no equivalence proof of the ECO netlist, and a run of
       the whole netlist does not conclude. Against the resynthesized
       patched netlist (functional mode, both resets held for eight cycles,
       1,500 s) the checker found no relation between the registers and
       ended INCONCLUSIVE. It left 128 registers without a partner, among
       them ``u_csr.overflow_irq_enable$_DFFE_PP_`` and
       ``u_csr.overflow_irq_clear$_DFF_P_``, the unused spare flops and the
       scan lockup latches. A run against the patched RTL (1,800 s) ended
       inconclusive as well, with 142 registers without a partner.
     - medium
     - The plan now names the proof, section Release 1.4.1, Equivalence:
       sign-off's ``equiv`` check against the resynthesized patched netlist
       and its ``frozen`` check against the 1.4 DEF. The checker's own
       whole-design run stays inconclusive without a map of spare flops to
       registers.
     - Sign-off checks ``equiv`` (6 of 6 items) and ``frozen`` (7 of 7) of
       the ECO configuration, run eco141. Equivalence run on the two cones
       (case 82)


Review of the release 1.5 plan
==============================

Cases 89 to 117 come from a review of the release 1.5 plan (*Getxo-ETE
Specification*, section Derivative W64 (1.5) with its section Buffer clock
gates, read against sections Frame flow, Scoring pipeline and stall, Clock
gates, Memories, Ownership by phase, Latency budget, SRAM accesses and Power,
and *Getxo-ETE Interface*, sections Point window, Conflicts, Resets and
Interrupt) and of the derivative's point buffer and SRAM wrapper in
``w64/rtl/`` (commit ``0a7075b``). Rows with severity "none" record a case
that the design handles, with the evidence. None of the fixes below is in the
plan or the RTL yet.

We worked each case in three ways:

* A directed testbench of the derivative's ``ete_point_buffer``
  (``tb/w64_point_buffer_tb.sv``), kept as the own check ``make
  check-w64-buffer``. It drives two instances, wired as the raw and the
  compacted buffer, with ``clk`` at 800 ps: ingest's beat writes and
  compaction's reads, compaction's survivor writes, the solver's sample reads,
  the pass controller's broadcast with stall bursts of one and five cycles,
  four-phase window reads, both resets, shift mode and 20,000 cycles of random
  traffic on all ports. A reference of each buffer, written from the plan,
  predicts at every edge the source of each read, each valid and grant, the
  returned word, the chip enable and clock edges of each macro and the edges
  of the held and pair gates. It also holds the plan's answer to the
  interface's, the old or the new value of the point. The cases that a unit
  can show are named checks (``case_98_stall_cover``, for example). With seed
  1 it passes 2,553,079 checks in 38 named groups.
* ``make check-w64-buffer-fault`` builds the same test on a copy of the buffer
  with ``tests/faults/w64_held_stale.patch`` and passes only when
  ``case_103_held_load_wait`` fails, as it does. Eleven other copies with one
  fault each (not kept) failed the test as well. A twelfth, which loads port
  A's source select only on a read, returns the same data at every edge and
  passed. The test also passed under the simulator in four-state mode.
* The twelve bench runs of the derivative's design file, on the release 1.4.1
  sources with the derivative's two memory files, built with Verilator in a
  scratch folder together with a monitor that counts each macro's clock edges
  and the reads that the held and pair registers serve (not kept). All twelve
  passed, and the workload's latency is 18,763 cycles, as in release 1.4.1.
  The four-state bench that ``make check-xprop`` runs passed on the same
  sources with no unknown output.

We also read the RTL, and synthesized each buffer alone at 800 ps with scratch
constraints to compare the paths into the macro pins. We did not run the
derivative's own checks as a whole (clock gates, SRAM reads, idle gates, pass
stalls, interrupt edges, stall reach, scan), its synthesis and layout, the
equivalence check, a gate-level simulation or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 89
     - Raw buffer, a frame of K beats. Ingest writes beat k at one edge as
       one word write to word k div 2 of macro k mod 2, with port 1's point
       high, and the held register takes point 2k. Compaction reads point 2j
       at edge e from its macro. The RTL sets the pair register's index and
       valid at e and takes the high half at e + 1, so the read of point
       2j + 1 at e + 1 is served from the pair register. Point 2K - 2 comes
       from the held register and point 2K - 1 from its macro. A frame takes
       K writes and K reads, and every raw read is valid at its first try.
       After the last read at edge e, ``raw_released`` rises at e + 1 and
       ``pt_tready`` at e + 2, and the next frame's first beat is written at
       e + 4, so raw writes and reads never meet.
     - none
     - None needed.
     - ``make check-w64-buffer``, checks ``case_89_raw_first_try`` (8,274
       raw reads in 22 frames of 1 to 512 beats, each valid with its point)
       and ``case_89_raw_accesses`` (2K macro accesses a frame). Bench run
       ``+test=workload`` on the derivative: 1,536 clock edges on each raw
       macro
   * - 90
     - Overflow frame of 1,026 points. Beats from 512 on are accepted but not
       written, so the held register keeps point 1,022 and the word of
       points 1,022 and 1,023 is the last write. Compaction reads 1,024
       points with 512 accesses.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_90_overflow`` (512 beats
       written and 9 dropped, 1,024 accesses, held point 1,022). Bench runs
       ``+test=overflow`` and ``+test=overflow_interrupts`` on the derivative
   * - 91
     - Raw frames back to back with the same length K. The previous frame's
       read of point 2K - 1 went to its macro and left that point in the
       pair register. The next frame's first beat is a word write, which
       clears ``pair_valid_q``, so the new point 2K - 1, read after point
       2K - 2 from the held register, comes from its macro again. Without the
       clear that read returns the previous frame's point.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_91_raw_pair_cleared`` (frames
       of 1 to 4 beats, each twice). A copy without the clear fails it
   * - 92
     - Survivor count 0, a blink frame. Compaction writes nothing, so the
       held register, the pair register and both macros keep what the
       previous frame left, and no buffer gate opens. The interface leaves
       every point of the frame undefined.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_92_no_survivor`` (no macro
       access and the held index unchanged)
   * - 93
     - Survivor count 1, a blink frame. Survivor 0 goes to the held register
       with no macro access, and a window read of point 0 is served there at
       once. The low half of word 0 of macro 0 keeps an older point, which
       no read reaches while point 0 is held.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_93_one_survivor`` (window
       dump)
   * - 94
     - Odd survivor count N (5, 7 and 1,023). Survivors 0 to N - 2 make
       (N - 1)/2 word writes, and survivor N - 1 stays in the held register
       only. A pass reads each pair with one macro access and point N - 1
       from the held register, (N - 1)/2 accesses in all, and a sample of
       point N - 1 needs no macro.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_94_odd_count`` (accesses of
       the writes and of a pass without stalls, window dump, sample reads).
       Bench run ``+test=window +window_set=odd`` on the derivative (1,
       1,023, 3, 381, 5, 9 and 1 survivors): 9 window reads and 97 sample
       reads served from the held register
   * - 95
     - Even survivor count N (6 and 8). The last pair is a word write, and
       the held register keeps point N - 2, which is then also in its macro.
       A pass reads point N - 2 from the held register and point N - 1 from
       its macro, N/2 accesses in all.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_95_even_count``
   * - 96
     - 1,024 survivors and the workload's accesses. Each frame makes 512
       word writes, 512 broadcast accesses a pass (511 pairs through the pair
       register, point 1,022 from the held register, point 1,023 from word
       255 of macro 1) and 320 sample reads. The plan's table counts 27,072
       compacted-buffer accesses with "the 960 sample reads as before", but
       a sample of the held point needs no macro. In the workload run 3 of
       the 960 samples fall on point 1,022, and the compacted macros are
       clocked 13,545 and 13,524 times, 27,069 in all. The raw macros are
       clocked 1,536 times each, as planned.
     - low
     - The table gives 27,069 for the workload and notes that a sample of
       the held point takes no access. The power estimate moves by less than
       0.01 mW.
     - ``make check-w64-buffer``, checks ``case_96_full``,
       ``case_96_workload_raw`` and ``case_96_workload_compacted`` (three
       workload frames with no sample on the held point: 3,072 and 27,072
       accesses). Bench run ``+test=workload`` on the derivative with the
       counting monitor
   * - 97
     - Blink frame with 2 or 3 survivors. Compaction writes one word and,
       with 3, leaves point 2 in the held register. No hypothesis or pass
       reads the buffer, the window dump returns every point, and the next
       frame's survivor 0 replaces the held point.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_97_blink``. Bench run
       ``+test=interrupts`` (blink frames) on the derivative
   * - 98
     - Stall after a broadcast read from a macro. At edge s port A reads
       point 2j from macro m and sets the pair register's index. In the
       stall cycle port A is idle, and its data is the low half of macro m's
       output. At edge s + 1 the sample read accesses macro m, the other
       macro or the held register, while the pair register takes the high
       half of macro m's output and the skid register the low half, both
       before that output changes. At edge s + 2 the read of point 2j + 1 is
       served from the pair register. A burst of five samples leaves the
       pair register as it is.
     - none
     - None needed.
     - ``make check-w64-buffer``, checks ``case_98_stall_macro`` and
       ``case_98_stall_cover`` (each port A source, macro, pair or held
       register, against a sample of macro 0, macro 1 or the held point,
       667 stalls with seed 1). Every step holds port A's word up to the
       edge that ends the stall. Bench runs ``+test=stalls +seed=1`` and
       ``+seed=2`` on the derivative
   * - 99
     - Stall after a broadcast read served by the pair register. Port A made
       no macro access at edge s, so the pair gate stays closed at s + 1,
       and ``pair_data_q`` is port A's data through the stall cycle,
       whichever macro the sample reads.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_99_stall_pair`` (410 stalls
       after a pair read with seed 1)
   * - 100
     - Stall after a broadcast read served by the held register (point N - 1
       of an odd count, N - 2 of an even one). No write reaches the
       compacted buffer during scoring, so ``held_data_q`` is port A's data
       through the stall cycle, and a sample of the same point at s + 1 is
       served by the held register as well.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_100_stall_held`` (10 stalls
       after a held read with seed 1, 3 of them sampling the held point)
   * - 101
     - Sample read of the held half-word (point N - 1 of an odd count), before
       scoring and in a stall. It is served from the held register, valid at
       the first try, with no macro access.
     - none
     - None needed.
     - ``make check-w64-buffer``, checks ``case_101_sample_held`` (121 reads)
       and ``case_101_sample_first_try``. Bench runs ``+test=stalls``: 252 of
       the 11,520 samples of each run come from the held register
   * - 102
     - Window read during scoring. It waits for a cycle in which its macro is
       read neither by the broadcast nor by a sample, is granted at once for
       the held point, and reads an odd point that is in the pair register
       from its macro, because only port A uses that register. The broadcast
       takes each macro at one edge in four, and scoring never waits for a
       window read.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_102_window_scoring`` (996
       window reads during passes, longest wait 6 cycles). Bench run
       ``+test=window`` on the derivative (latency 18,763 cycles with window
       reads)
   * - 103
     - Window read during compaction. At the edge that writes even survivor
       2j, a read of the old held point waits, because the held register
       takes a new point, and goes to no macro. A read of point 2j at that
       edge goes to its macro and returns the old point, which the interface
       allows. At the edge that writes odd survivor 2j + 1, a read of any
       point of that macro waits, and a read of point 2j is served from the
       held register.
     - none
     - None needed.
     - ``make check-w64-buffer``, checks ``case_103_held_load_wait``,
       ``case_103_macro_write_wait`` and ``case_103_window_compaction``.
       ``make check-w64-buffer-fault``: with
       ``tests/faults/w64_held_stale.patch`` the first fails 7 times, and so
       do the three reset cases, 2,513 valids and 859 grants
   * - 104
     - Frames back to back with frame f's result held by ``res_tready``
       while frame f + 1 compacts. Points 0 to N - 1 of frame f keep their
       values until survivor 0 of frame f + 1 is written. With N odd, point
       N - 1 lives only in the held register and is lost at that edge. A
       window read of it waits there and afterwards returns the low half of
       its macro word, which is a point of an older frame, or unknown when
       that half has not been written since power-up. *Getxo-ETE
       Interface*, section Point window, allows this, but the base returns
       frame f's point until frame f + 1 writes index N - 1. A dump taken
       during the next compaction therefore tells the derivative from the
       base, although the plan says that software cannot.
     - low
     - The plan states that point N - 1 of an odd count reads as undefined
       from the write of the next frame's survivor 0, as the interface
       already gives, and no window run compares a point after that write.
     - ``make check-w64-buffer``, checks ``case_104_frame_kept`` and
       ``case_104_lost_point`` (one loss after each odd count, at survivor 0
       of the next frame, and 48 window reads of the lost point after it)
   * - 105
     - Core reset alone in the middle of a pair. Survivor 10 is in the held
       register, and survivor 11 is written at the first reset edge E0 + 1
       together with a raw beat. Both word writes reach their macros, and
       the same edge clears ``held_valid_q``, ``pair_valid_q``, the pending
       pair load and the read valids, with the held and pair gates open
       while ``rst`` is high. The valids stay low up to E1 while reads go
       on. The macros keep their words, so point 10 is read from its macro
       after the reset. The interface leaves the contents undefined and
       discards the frame.
     - none
     - None needed.
     - ``make check-w64-buffer``, checks ``case_105_core_reset`` (both valid
       bits 0, point 10 from macro 1 with one access) and
       ``case_105_quiet_in_reset`` (no valid after any reset edge). Bench run
       ``+test=resets`` on the derivative
   * - 106
     - Register-side reset alone while a window read waits on the held
       point. The register block returns its window state to idle and drops
       ``pts_win_req`` without a grant. The buffer keeps no state for port
       C, so the held register, the pair register and compaction's next
       write are as without the read.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_106_register_reset``. Bench
       run ``+test=resets`` on the derivative
   * - 107
     - Both resets together in the middle of a pair. The buffer behaves as
       in case 105, and the window request ends at the same edge.
     - none
     - None needed.
     - ``make check-w64-buffer``, check ``case_107_both_resets``
   * - 108
     - Scan shift and capture with the held register. ``u_held_gate`` and
       ``u_pair_gate`` take ``scan_en`` on their test enable, so in shift
       mode the held data, index and valid flops, the pair data flops and
       both macros are clocked at every edge. At a capture edge with no
       write and no port A access both gates stay closed.
       ``held_valid_q`` takes ``~rst`` at every open edge, so it may read 1
       after shift, and a core reset must follow a test, as for every
       control register.
     - none
     - None needed. The shift through the new flops of the derivative's
       netlist is still to be shown.
     - ``make check-w64-buffer``, checks ``case_108_shift_open`` and
       ``case_108_capture`` (three shift bursts with capture edges, a reset
       and a scored frame). ``make check-scan`` on the derivative's final
       netlist, to be run
   * - 109
     - Random traffic on all ports of both buffers, 20,000 cycles with a core
       reset about every 1,000. On each macro a write wins, then port B,
       port A and port C. Each macro is clocked at exactly the edges with an
       access, and the held and pair gates at exactly their loads and the
       reset edges.
     - none
     - None needed.
     - ``make check-w64-buffer``, checks ``read_data`` (338,823 words),
       ``read_valid``, ``window_grant``, ``macro_access`` and
       ``macro_enable`` (410,256 edges), ``register_gates`` and
       ``interface_value`` over the whole run
   * - 110
     - The plan says that the pair register takes the high half "at the edge
       after the access" and serves the odd point "the next cycle", and
       section Buffer clock gates speaks of "the point in the pair
       register". At the edge of that odd read the word is not yet in the
       register. The RTL sets ``pair_index_q`` and ``pair_valid_q`` at the
       access (``w64/rtl/ete_point_buffer.sv`` lines 175 to 183) and loads
       ``pair_data_q`` one edge later through ``u_pair_gate`` (lines 197 to
       206), so the read is a hit. A buffer that compared only the loaded
       register would send every odd point to its macro and double the
       broadcast's accesses. A copy so made failed 16,529 access checks.
     - low
     - The plan states that the pair register's index is set at the access,
       and that an odd read at the next edge is served from it.
     - ``make check-w64-buffer``, checks ``case_89_raw_accesses`` and
       ``macro_access``
   * - 111
     - The plan says that any write clears ``pair_valid_q``. The RTL clears
       it only on a word write, and not when port A reads a macro at the
       same edge (lines 175 to 179). An even point written alone changes no
       odd point, and a word written at the edge of an access goes to the
       other macro, so the register never returns a stale point. Neither
       sequence occurs in the block, because no buffer is written within an
       edge of a port A read. The plan also leaves open the order of a load
       and a clear at one edge.
     - low
     - The plan gives the RTL's rule: a word write clears ``pair_valid_q``
       unless port A reads a macro at the same edge.
     - The testbench keeps port A off the pair register where the plan and
       the RTL differ (after a write that reaches no macro, and at a load
       edge with a write). Reading of the RTL
   * - 112
     - A read served by the pair register at an edge with a word write to
       its macro gets no valid in the RTL (line 111). The plan says that a
       read served by a register needs no macro, and that only a read that
       loses its macro gets no valid. The case does not occur in the block.
     - low
     - The plan gives the RTL's rule.
     - Kept out of the testbench's random traffic. Reading of the RTL
   * - 113
     - Section Where a point lives says that every even point on port 0 goes
       to the held register and that "such a write does not access a
       macro", but the raw buffer's even point comes with its partner on
       port 1 and is written to its macro at the same edge. The definition
       of a word write in section Buffer clock gates covers it.
     - low
     - "An even point written on port 0 alone does not access a macro."
     - Document change. ``make check-w64-buffer``, check
       ``case_89_raw_accesses``
   * - 114
     - The Sources table lists no monitor for the derivative, while section
       Checks runs the clock-gate and SRAM-read checks on it. The base's
       monitors name four banks per buffer (``tb/clock_gates_tb.sv`` lines
       74 to 89, ``tb/sram_reads_tb.sv`` lines 42 to 57) and do not build on
       the derivative. The derivative's own monitors now stand in
       ``w64/tb/``, and the source copy puts them in place of the base's,
       but the plan names neither them nor the check that runs them.
     - low
     - The Sources table lists ``w64/tb/clock_gates_tb.sv`` and
       ``w64/tb/sram_reads_tb.sv``, and each monitor is seen to fail once on
       a bad copy of the buffer.
     - ``make w64-checks`` (run checks15): the clock-gate and SRAM-read
       monitors of ``w64/tb/`` pass in 12 of 12 bench runs, and each fails on
       its fault patch (``tests/faults/w64_gate_held_read.patch``,
       ``tests/faults/w64_window_grant.patch``). The Sources table now lists
       them
   * - 115
     - The tag compares of the held and pair registers stand in the paths to
       each macro's address, chip enable and gate enable. The base's worst
       SRAM input slack was +20.4 ps (compacted bank 1, run trial13). A
       synthesis of each buffer alone at 800 ps puts the derivative's latest
       path from ``held_index_q`` through the compare to the enable of
       ``u_bank0``'s gate, where the base's ran from ``wr0_index``. The plan
       gives only the router's worst slack of the whole layout (+11.4 ps)
       and no figure per macro.
     - medium
     - The plan gives the table of section SRAM paths and the clock tree for
       the derivative's layout: enable and input setup slack of each macro
       at SS and input hold at FF.
     - ``scripts/macro_clocks.py`` on run final15
       (``runs/r15_macro_clocks_final15.rst``): input setup at SS +59.1 ps
       or more, gate-enable setup +87.5 ps or more, input hold at FF +18.2 ps
       or more. Section Derivative W64 gives the figures
   * - 116
     - The power step "29,184 macro clock edges fewer over 56,946 cycles at
       800 ps" gives 29,184 x 2.69 pJ over 45.56 us, that is 1.72 mW and not
       1.74 mW, so the estimate is 39.56 mW. The cap of 40.0 mW then keeps
       0.44 mW for the register row.
     - low
     - Corrected figures in the table.
     - Document change
   * - 117
     - ``pair_data_q`` is loaded from ``rd_a_word`` (line 205) before
       ``rd_a_word`` is declared (line 209). The simulator warns that it is
       used ahead of its declaration, and the language requires a
       declaration before use, so a stricter tool may refuse the file.
       Synthesis accepted it.
     - low
     - Declare ``rd_a_word``, ``rd_b_word`` and ``rd_c_word`` above the pair
       register.
     - Elaboration of ``w64/rtl/ete_point_buffer.sv`` by the simulator, in
       the four-state runs of ``tb/w64_point_buffer_tb.sv`` and of the
       bench that ``make check-xprop`` runs
   * - 118
     - A blink frame at five lanes. The solver raises no ``score_start``, so
       the pass controller stays idle and no lane gate opens, and the result
       is loaded from the frame information alone, as at four lanes. Nothing
       in the frame's path depends on the lane count.
     - none
     - None needed.
     - ``test=ordinary`` on the level (6 blink frames, run l5bench) and
       ``make l5-check-interrupt-edges`` (11 of 11 runs, 82 blink flags set at
       V + 1)
   * - 119
     - The smallest frame that reaches the passes (5 survivors) and a frame of
       1,024. The first takes 13 passes of 19 cycles that each wait for the
       solver, the second 13 passes of 1,038 cycles and more. The plan's
       1,038 cycles match the RTL (1,025 read cycles, 8 of drain and 5 write
       cycles). Section Latency budget still asked for five hypotheses
       "within one pass of about 1,061 cycles", which the plan's own pass
       with stalls does not give.
     - low
     - Section Latency budget gives at least 1,063 cycles while the solver
       runs.
     - the monitor of ``make l5-review-solver-lead``
       (``l5/tests/solver_lead_tb.sv``), run by hand with ``+test=ordinary``:
       36 frames scored from 5 to 1,024 survivors, each in 13 passes with 64
       results
   * - 120
     - A frame whose 64 hypotheses are all rejected (set extremes, frame 5).
       Every lane loads ``accepted_q`` = 0, no count moves, the selector
       takes nothing and found is 0. The solver ends each hypothesis after
       71 cycles, far ahead of the passes.
     - none
     - None needed.
     - ``test=ordinary`` and ``test=stalls`` on the level (run l5bench),
       ``make l5-check-solver`` (64 rejected at 71 cycles)
   * - 121
     - The last pass's slot 4. The slot is filled with zeros without a read,
       lane 4 counts nothing, ``slot_exists`` keeps the request off, and
       hypothesis 0's score word keeps the value of pass 0 in both parities.
       A directed test reads all 64 score words back through the window port
       after each of 63 frames, counts exactly one write of each and 64
       results in index order. The overflow flag still rises at V + 1.
     - none
     - None needed.
     - ``make l5-review-zero-slot``, which fails with
       ``tests/faults/l5_zero_slot_write.patch`` (hypothesis 0's word
       overwritten with 0); ``test=window`` (run l5bench) and
       ``make l5-check-interrupt-edges`` (45 overflow flags at V + 1)
   * - 122
     - A stall in each cycle of a pass's drain and swap at five lanes, also
       held through the whole drain and swap with one free cycle every 2 to
       16 cycles, and random stalls at 20% to 80%. Counts, score words and
       the order of results are those without stalls, and no lane gate is
       enabled in a stall cycle. The zero slot's own write cycle was stalled
       39 times.
     - none
     - None needed.
     - ``make l5-check-pass-stalls`` (pass) and ``make l5-review-zero-slot``
   * - 123
     - The solver at 198 cycles a hypothesis against five-lane passes of
       1,038 cycles and their sample-read stalls. On the workload the last
       hypothesis of pass 1 is written 81 cycles before its load and that of
       pass 11 826 cycles before, and no pass after the first waits. The
       plan's figures hold.
     - none
     - None needed.
     - ``make l5-review-solver-lead`` (81 and 826 cycles, 0 cycles waited,
       writes at most 198 cycles apart). ``make l5-review-solver-lead-fault``
       holds the short frames of ``test=ordinary`` to the same rule, and the
       monitor fails on passes that wait up to 814 cycles
   * - 124
     - Each reset alone in mid-pass. ``test=resets`` places the core reset 50
       to 450 cycles after a last beat and the register reset 20 to 220
       cycles after one, which in its set falls before scoring, so no bench
       run resets the core in a pass. A core reset of eight cycles in the
       reads, the drain or the score writes of a pass, in a wait for
       hypotheses or in the zero slot returns the controller to idle, holds
       every lane gate open and leaves the next frame exact. A score word may
       still be written at the edge that first sees ``rst``, with the count of
       the interrupted frame. The register reset reaches the core only
       through the window handshake, which ``register_in_reset`` returns to
       idle.
     - low
     - Section Derivative L5 (1.6) names the directed test that resets the
       core in mid-pass.
     - ``make l5-review-zero-slot``. The register reset alone in mid-pass
       was checked by reading of ``ete_csr.sv`` only
   * - 125
     - Scan shift through the fifth lane's gate. Lane 4's gate takes
       ``scan_en`` as its test enable in the RTL and in the synthesized
       netlist, and the 582 flops of lane 4 are in the placed chains. The
       plan says the chains stay within one flop of each other, but the
       stitch gives chains 0 to 6 the rounded-up eighth, so the placed level
       has seven chains of 1,098 flops and one of 1,092.
     - low
     - Section Derivative L5 (1.6) gives the chain lengths.
     - ``make l5-review-zero-slot`` (every lane and slot gate passes 40 of 40
       edges in shift mode), which fails with
       ``tests/faults/l5_lane_scan_enable.patch``. ``make l5-check-scan`` needs
       the clock-tree netlist and was not run
   * - 126
     - The outline table and the pins against the new edges. Every figure of
       the outline follows from 7,717.0 and 4,213.4 um² and matches
       ``l5/flow/config.mk`` and the floorplan DEF (449 rows, macro row ending
       at 142.048 um, hypothesis SRAM at 168.338, 2.160 um). The pins are
       198, 111 and 21 at steps of 0.912, 0.672 and 5.808 um. Two phrases did
       not match the DEF: "the row of pins spans 180.6 um" is 198 steps,
       while the pins stand from 2.46 to 182.12 um, and the south range ends
       4.95 um west of the hypothesis SRAM, not 8 um, because the script
       subtracts the SRAM width from the die edge.
     - low
     - Section Derivative L5 (1.6) gives the first and last pin of the north
       edge and the south range as the script computes it.
     - ``scripts/check_pin_order.py`` and ``scripts/check_utilization.py`` on
       the level's floorplan DEF (north 198 in order, west 111, south 21,
       start 54.06%)
