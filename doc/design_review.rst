=======================
Getxo-ETE Design Review
=======================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings 1 to 11 come from that review. Cases 12 to 15 are further
failing cases that the specification closes. Cases 25 to 27 come from the review of the
1.0 layout, and cases 28 to 34 from the review of the release 1.1 plan, which
worked resets, clears at the set edge and enables against pending through it. All fixes are part of *Getxo-ETE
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
       16,685.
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
