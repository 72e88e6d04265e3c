===================
Getxo-ETE Interface
===================

Getxo-ETE takes a frame of edge points on a 64-bit AXI4-Stream and returns one
two-beat result per frame on a 128-bit stream. Both streams, the result
holding register and the interrupt belong to the core clock ``clk``. An
AXI4-Lite slave on ``axil_clk`` holds the configuration and status registers
and two read-only windows onto the compacted buffer and the hypothesis SRAM.
The arithmetic behind each field is defined in *Getxo-ETE Specification*,
section Arithmetic.

This document describes release 1.4.1, which adds the overflow interrupt to
the blink interrupt of release 1.1. The ports, clocks, modes and timing are
those of release 1.3. Text that is new in 1.1 is marked (1.1), text new in
1.4.1 is marked (1.4.1), and section Releases lists the differences.


Ports
=====

The parameter ``NUM_LANES`` (default 4, legal 3 to 5) changes no port.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 ps (889 ps up to 1.2)
   * - ``axil_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, edge aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``axil_rst_n``
     - in
     - 1
     - ``axil_clk``
     - register-side reset, active low, synchronous
   * - ``pt_tdata``
     - in
     - 64
     - ``clk``
     - two points, the first in bits 31:0
   * - ``pt_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``pt_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``pt_tready``
     - out
     - 1
     - ``clk``
     - from a register
   * - ``res_tdata``
     - out
     - 128
     - ``clk``
     - from the result holding register
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - from a register
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - from a register, high on beat 1
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_awaddr``
     - in
     - 14
     - ``axil_clk``
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``axil_clk``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - byte strobes
   * - ``s_axil_araddr``
     - in
     - 14
     - ``axil_clk``
     - byte address
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``axil_clk``
     - from registers
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - from registers
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - from a register
   * - ``irq``
     - out
     - 1
     - ``clk``
     - frame-done, blink (1.1) and overflow (1.4.1) interrupt, from a core
       register
   * - ``scan_en``
     - in
     - 1
     -
     - test enable of all clock gates, 0 in function
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied to 0 in the RTL and driven by the stitched
       netlist


Clocks
======

``clk`` runs at 800 ps (1.25 GHz) from release 1.3, and at 889 ps up to
release 1.2. ``axil_clk`` is ``clk`` divided by two and edge
aligned, so each rising edge of ``axil_clk`` coincides with a rising edge of
``clk``, and one more ``clk`` rising edge falls between two ``axil_clk`` rising
edges. The two clocks are synchronous and all paths between them are timed. In
the ``shift`` mode both clocks run at 5.0 ns.


Point stream
============

Each beat carries two points, point 2b in bits 31:0 and point 2b + 1 in bits
63:32 of beat b. Points are numbered in arrival order from 0, and class 3
points take a number like any other.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 9:0
     - x (pixels, unsigned)
   * - 19:10
     - y (pixels, unsigned, growing downward)
   * - 21:20
     - class: 0 pupil, 1 upper lid, 2 lower lid, 3 no point
   * - 31:22
     - reserved, ignored

A frame is the run of beats up to and including the one with ``pt_tlast``. A
frame may be a single beat. A frame holds at most 1,024 points (512 beats) for
processing. Points with an index of 1,024 or more are dropped (not stored,
summed or counted in the pupil box) and set the frame's overflow flag. Beats
keep being accepted until ``pt_tlast``.

``pt_tready`` is a register, and each accepted beat is first held in a single
capture register. ``pt_tready`` is low after every ``clk`` edge at which one
of these holds:

* the core is in reset, or the edge samples ``rst_n`` low
* the raw buffer holds a frame that compaction has not finished reading, or
  the edge accepts a beat with ``pt_tlast``

Otherwise it depends on whether the previous frame's result is still waiting
outside the result holding register. That is the case from the end of the
previous frame's lid solves up to and including the edge H at which its result
enters the holding register.

* With no result waiting, ``pt_tready`` is high after every edge, whether a
  beat is offered or not.
* With a result waiting, ``pt_tready`` is high after an edge only when a beat
  without ``pt_tlast`` was waiting at that edge (``pt_tvalid`` high and not
  accepted). It is high for one cycle, in which that beat is accepted, and
  then falls again. Beats are therefore taken at most every other cycle, and
  with no beat offered ``pt_tready`` stays low. A waiting beat with
  ``pt_tlast`` keeps it low until the result has entered the holding
  register, and it is taken at H + 2.

The source must keep a waiting beat unchanged, as AXI4-Stream requires,
because the ready is raised for the beat that was seen waiting. The beats of
frame f + 1 can thus be taken while frame f is still being scored, but frame
f + 1 does not start until the result of frame f is ready to leave. The
latency target is given in *Getxo-ETE Specification*, section Latency
budget.


Result stream
=============

Each frame, a blink included, gives two beats in frame order. Beat 0 has
``res_tlast`` low and beat 1 has it high. A new result enters the holding
register only after both beats of the previous one have been taken.

Beat 0:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - M_A of the best hypothesis
   * - 31:16
     - M_B
   * - 47:32
     - M_C
   * - 63:48
     - M_D
   * - 79:64
     - M_E
   * - 95:80
     - M_F
   * - 103:96
     - X, 8 bits signed
   * - 114:104
     - inlier count
   * - 120:115
     - hypothesis index
   * - 123:121
     - s
   * - 124
     - found
   * - 127:125
     - 0

When found is 0 the coefficients, X, count and index are 0. The field s is
reported for each frame.

Beat 1:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 9:0
     - cx
   * - 19:10
     - cy
   * - 35:20
     - upper lid a_q
   * - 51:36
     - upper lid b_q
   * - 67:52
     - upper lid c_q
   * - 83:68
     - lower lid a_q
   * - 99:84
     - lower lid b_q
   * - 115:100
     - lower lid c_q
   * - 116
     - upper lid valid
   * - 117
     - lower lid valid
   * - 118
     - blink
   * - 119
     - overflow (more than 1,024 points in the frame)
   * - 127:120
     - frame number, 8 bits, wrapping

The frame number counts the frames processed since the last core reset, from
0. Its bit 0 is the frame parity used in the hypothesis SRAM address.


Register access
===============

The AXI4-Lite slave decodes a 14-bit byte address with 32-bit data. Address
bits 1:0 are ignored.

* Write address and write data may arrive in either order or together. The
  write takes place when both have been taken, and the register is written
  at the ``axil_clk`` edge at which ``s_axil_bvalid`` rises.
* A byte of a register is written only where its ``s_axil_wstrb`` bit is 1.
* Transactions are served one at a time. From the edge that takes a read
  address until the read response has been taken (and, for a window read,
  the core has dropped its acknowledge), ``s_axil_awready`` and
  ``s_axil_wready`` are low. From the edge that takes the first of a write's
  address and data until its response has been taken, ``s_axil_arready`` is
  low.
* When the slave is idle, all three readies are high. A read address and a
  write address offered in the same cycle are then both taken. With the
  write data in the same cycle as well, the write takes effect in the next
  ``axil_clk`` cycle, the read samples the register in that same cycle and
  returns the value from before the write, and both responses are raised at
  the same edge when the read is of a plain register. With a window read the
  write response comes first. Without it, the read is served first, and the write data is
  taken only after the read response has been taken.
* Responses are OKAY (0b00). The only error is SLVERR (0b10) with
  ``s_axil_rdata`` 0 on a window read that is accepted while the core is in
  reset, or that is still open when the core enters reset.
* Reads of unmapped addresses return 0. Writes to read-only, window and
  unmapped addresses are ignored. Both are answered with OKAY.
* Reserved register bits read 0 and ignore writes. Software must write them as
  0, because a later release can give them a function.
* Window reads take a varying number of cycles because they wait for a free
  memory cycle. ``s_axil_rvalid`` rises at most 8 ``axil_clk`` cycles after
  the edge that takes the address, and at most 9 in the five-lane level L5, as
  derived in *Getxo-ETE Specification*, section Memories.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 16 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4554_4503
     - [31:8] 0x455445 ("ETE"), [7:0] revision of this register map, 3 in
       release 1.4.1 (1.4.1), 2 in releases 1.1 to 1.4 and 1 in release 1.0
   * - 0x0004
     - CONFIG
     - RW
     - 0x0005_0004
     - [7:0] margin (px), [26:16] blink_threshold
   * - 0x0008
     - THRESHOLD
     - RW
     - 0x0000_0400
     - [15:0] thr_frac
   * - 0x000C
     - SEED
     - RW
     - 0x0000_ACE1
     - [15:0] LFSR seed
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - [0] frame done, [1] blink (1.1), [2] overflow (1.4.1)
   * - 0x0014
     - IRQ_STATUS
     - RO, W1C
     - 0x0000_0000
     - [0] frame done pending, [1] blink pending (1.1), [2] overflow
       pending (1.4.1), each cleared by writing 1
   * - 0x0018
     - STATUS
     - RO
     - see below
     - core status
   * - 0x2000 to 0x2FFF
     - HYP_WINDOW
     - RO
     -
     - hypothesis SRAM
   * - 0x3000 to 0x3FFF
     - PTS_WINDOW
     - RO
     -
     - compacted buffer

CONFIG, THRESHOLD and SEED are captured by the core at each frame start. With
the reset values the margin is 4 px, the blink threshold 5, thr_frac 1,024
(T is abs(M_F) / 4, rounded down) and the seed 0xACE1.

STATUS reflects the core. A core reset sets it to 0x0000_0000, apart from bit
9, which reads 1 while the core is in reset. A read takes bit 9 at the edge
that takes its address and the other bits after the next ``clk`` edge, so a
read taken at the edge that first samples ``rst_n`` low returns 0x0000_0000,
and one taken at the next ``axil_clk`` edge 0x0000_0200. Bits 7:0 and 10 to 12 change at
the ``clk`` edge after the one at which a result enters the holding register,
the edge that also sets pending.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - frames done, the frame number of the last result plus 1, wrapping
   * - 8
     - core busy, rises at the edge that accepts the frame's ``pt_tlast``
       beat and falls with the update of bits 7:0 for that frame's result
   * - 9
     - core in reset
   * - 10
     - blink of the last result
   * - 11
     - found of the last result
   * - 12
     - overflow of the last result
   * - 31:13
     - 0


Read windows
============

Hypothesis window
-----------------

HYP_WINDOW maps the 256 words of the hypothesis SRAM. A word address is
{frame parity, score flag, index}, and a word is read as four 32-bit parts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address bits
     - Meaning
   * - 11
     - frame parity (bit 0 of the frame number)
   * - 10
     - 0 for the hypothesis word, 1 for the score word
   * - 9:4
     - hypothesis index, 0 to 63
   * - 3:2
     - part, 0 for bits 31:0 up to 3 for bits 127:96

Hypothesis word:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - M_A
   * - 31:16
     - M_B
   * - 47:32
     - M_C
   * - 63:48
     - M_D
   * - 79:64
     - M_E
   * - 95:80
     - M_F
   * - 103:96
     - X, 8 bits signed
   * - 123:104
     - T, 20 bits unsigned
   * - 124
     - accepted
   * - 127:125
     - 0

The score word is written by the pass controller once the hypothesis has
been scored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 10:0
     - inlier count
   * - 11
     - accepted
   * - 127:12
     - 0

Frame f writes the words of parity f mod 2 and no others. They hold their
values from the moment frame f's result enters the holding register until
frame f + 2 writes its first hypothesis. A blink frame writes no word. A word
that has not been written since power-up is undefined.

Point window
------------

PTS_WINDOW maps compacted point i to offset 0x3000 + 4i, for i from 0 to
1,023.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 10:0
     - u = x - cx, 11 bits signed
   * - 15:11
     - 0
   * - 26:16
     - v = y - cy, 11 bits signed
   * - 31:27
     - 0

A frame's compaction writes its N survivors (the pupil points between the
valid lid curves) as points 0 to N - 1 in arrival order. Points 0 to N - 1 of frame f hold their values from the moment frame f's
result enters the holding register until the compaction of frame f + 1 writes
its first survivor. Points from N on are undefined, except that a frame without
survivors writes no point and leaves the window as it was.


Interrupt
=========

Three core registers hold the interrupt causes. Frame-done pending (pending) is
set by every result. Blink pending (1.1) is set by a result whose blink flag is
1, and overflow pending (1.4.1) by a result whose overflow flag is 1 (a frame
of more than 1,024 points), both at the same edge as pending. All three are set
at the ``clk`` edge after the one at which the result enters the holding
register, that is, one ``clk`` cycle after beat 0 of that result is first on
``res_tdata`` with ``res_tvalid`` high. This is the edge that also updates
STATUS. They read in IRQ_STATUS bits 0, 1 and 2.

``irq`` is a single core register holding the OR, over the three flags, of the
flag AND its IRQ_ENABLE bit: pending with bit 0, blink pending with bit 1
(1.1) and overflow pending with bit 2 (1.4.1). It changes at the same edge as
the pending flags, and one ``clk`` cycle after a change of IRQ_ENABLE. A blink
or overflow frame whose enable bit is 0 still sets its flag, so ``irq`` rises
one ``clk`` cycle after the enable bit is set while the flag is 1.

A write to IRQ_STATUS with ``s_axil_wstrb[0]`` set clears each flag whose data
bit is 1 (bit 0 pending, bit 1 blink pending, bit 2 overflow pending) at one
``clk`` edge, the clear edge, which is the first ``clk`` edge after
``s_axil_bvalid`` rises for that write. A write of 0x7 clears all three flags
at the same edge. A write with
``s_axil_wstrb[0]`` low clears nothing. The clear acts once,
although the request behind it is held for a whole ``axil_clk`` cycle. When a
result sets a flag at its clear edge, the set wins and the flag stays 1. A
result that sets it at any later edge is kept, and one that set it before the
clear edge is cleared. The three flags are cleared independently, so clearing
one never changes the others.

A core reset clears all three flags. A register-side reset returns the three
bits of IRQ_ENABLE to 0, so ``irq`` falls, but keeps the flags, which can be
read in IRQ_STATUS once the register side is out of reset.


Resets
======

Each reset input is active low and sampled by a register at entry, so it acts
one cycle after the edge that first samples it low. The ready outputs also take
the reset input itself, so they fall at that first edge. ``rst_n`` must be sampled
low at eight consecutive ``clk`` rising edges, and ``axil_rst_n`` at four
consecutive ``axil_clk`` rising edges. Both lengths are four ``axil_clk``
cycles, which lets the other domain see the registered reset and clears all
handshakes between the clocks. Shorter resets are not supported.

Cycles that accept transfers
----------------------------

Edges are counted in the clock of the domain being reset. E0 is the first edge
that samples the reset input low, and E1 the first later edge that samples it
high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Behaviour
   * - up to E0
     - Transfers complete normally. A transfer that completes at E0 is then
       cleared by the reset together with the state it went into.
   * - E0
     - The domain's ready outputs are low after this edge: ``pt_tready`` in
       the core, and ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready`` on the register side. No input transfer completes
       at E0 + 1.
   * - E0 + 1
     - The registered reset acts. An output transfer (result beat or AXI
       response) that completes at this edge delivers the data it presented.
   * - E0 + 1 to E1
     - The domain's ready and valid outputs are low after each of these
       edges: ``pt_tready`` and ``res_tvalid`` in the core, and
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` on the register side.
   * - E1 + 2
     - The first edge at which a transfer can complete. Ready and valid
       outputs can rise at E1 + 1 at the earliest.

A beat, address or write data that the master offers from the cycle after E0
on is therefore not taken during the reset. The master keeps it offered, as the
protocol requires, and it is taken after the reset, at E1 + 2 at the earliest.
A result whose second beat has not completed by E0 + 1 is abandoned, and the
receiver must discard a lone beat 0.

Core reset alone
----------------

* The frame being received, the frame in process and all results not yet sent
  are discarded. The frame number and the frame parity restart at 0.
* pending, blink pending (1.1) and overflow pending (1.4.1) are cleared and
  ``irq`` falls. STATUS
  reads 0 apart from bit 9.
* The register side keeps working and the registers keep their values. A frame
  that starts after the reset captures them.
* A window read accepted while the core is in reset, or open when it enters
  reset, ends with SLVERR and ``s_axil_rdata`` 0. So does one accepted up to
  two ``clk`` edges after the reset ends, as given under First reads after a
  reset. After the reset the window contents are undefined until rewritten.

Register-side reset alone
-------------------------

* CONFIG, THRESHOLD, SEED and IRQ_ENABLE return to their reset values, and
  ``irq`` falls. pending, blink pending (1.1) and overflow pending (1.4.1)
  are kept.
* Open AXI4-Lite transactions end without a response. The core drops a window
  request that it was serving.
* The core keeps running. A frame in process keeps the configuration it
  captured. A frame that starts during the reset or later captures the reset
  values unless they are written again first.

When both resets are asserted together, each domain behaves as above, and the
two may be released in either order.

First reads after a reset
-------------------------

The register side sees the core reset through a register of its own, which
STATUS bit 9 shows, and samples that view again when it takes a read address.
Because ``axil_clk`` is edge aligned with ``clk``, the outcome of the first
reads after a reset is fixed edge by edge. A read is taken at the edge at which
``s_axil_arvalid`` and ``s_axil_arready`` are both high.

After a core reset, edges are counted in ``clk``. E1 is the first edge that
samples ``rst_n`` high, as above, and A1 is the first ``axil_clk`` edge at or
after it. A1 is E1 when E1 is an ``axil_clk`` edge, and E1 + 1 when E1 falls
between two ``axil_clk`` edges. A1 + 2 is then the next ``axil_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Read taken at
     - Window register, A1 = E1
     - Window register, A1 = E1 + 1
     - Plain register
   * - A1
     - SLVERR, data 0
     - SLVERR, data 0
     - OKAY, STATUS reads 0x0000_0200 when A1 = E1 and 0 when A1 = E1 + 1
   * - A1 + 2
     - SLVERR, data 0
     - OKAY, window word
     - OKAY, STATUS reads 0
   * - A1 + 4
     - OKAY, window word
     - OKAY, window word
     - OKAY, STATUS reads 0
   * - A1 + 6
     - OKAY, window word
     - OKAY, window word
     - OKAY, STATUS reads 0

In short, a window read taken at or before E1 + 2 ends with SLVERR, and
STATUS bit 9 reads 1 in a read taken at or before E1. The other plain
registers read as usual, with IRQ_STATUS at 0 and the configuration kept.

After a register-side reset, edges are counted in ``axil_clk``. B1 is the first
edge that samples ``axil_rst_n`` high. ``s_axil_arready`` is low at B1 and
B1 + 1, so a read whose address is first offered at either edge waits.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Offered at
     - Taken at
     - Window register
     - Plain register
   * - B1
     - B1 + 2
     - OKAY, window word
     - OKAY, CONFIG, THRESHOLD, SEED and IRQ_ENABLE at their reset values
   * - B1 + 1
     - B1 + 2
     - OKAY, window word
     - as above
   * - B1 + 2
     - B1 + 2
     - OKAY, window word
     - as above
   * - B1 + 3
     - B1 + 3
     - OKAY, window word
     - as above


Conflicts
=========

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Point-window read against the broadcast, solver sample reads or
       compaction writes on the compacted buffer
     - The window read waits for a cycle in which its bank is neither read by
       the broadcast or the solver nor written by compaction. It never stalls
       scoring or compaction. It returns the word stored in the cycle it is
       served, so a point that compaction writes around that time reads as
       old or new (order free).
   * - Hypothesis-window read against solver writes and the pass controller
     - The window read has the lowest priority and waits behind solver
       writes, prefetch reads and score writes. A word written around the
       time it is served reads as old or new (order free).
   * - Register write in mid-frame
     - A frame uses the configuration it captured at its start. A write whose
       response (``s_axil_bvalid`` and ``s_axil_bready``) completed before the
       edge that accepts the frame's ``pt_tlast`` beat applies to that frame.
       A write whose address and data are both taken at or after the ninth
       ``clk`` edge after that edge applies only to later frames. Between the
       two, the frame takes either value.
   * - Interrupt set and clear at one edge
     - Set wins, for each flag on its own, as described under Interrupt.
   * - STATUS read as a result enters the holding register
     - Old or new value (order free).
   * - IRQ_STATUS read as a result sets the flags (1.1)
     - A read taken at ``axil_clk`` edge R returns the flags as set up to the
       ``clk`` edge after R, and not those set at the next ``axil_clk`` edge.
       The flags of one result are set at one edge, so a read never shows
       blink or overflow pending (1.4.1) from a result without its pending.
   * - A read and a write on AXI4-Lite offered in the same cycle
     - Both are taken when the slave is idle, and the read returns the value
       from before the write, as described under Register access. Offered in
       different cycles, the one taken first completes before the other is
       taken.
   * - Beat or AXI request offered in the cycle after a reset input is first
       seen low
     - Not taken, because the domain's readies are low after that edge. It is
       taken after the reset, as given under Resets.
   * - Window read accepted within two ``axil_clk`` cycles after the core
       leaves reset
     - SLVERR up to two ``clk`` edges after the reset ends, then OKAY, exactly
       as given under First reads after a reset.
   * - Frame of more than 1,024 points
     - Points from index 1,024 on are dropped and the frame is processed with
       its first 1,024. Beats are accepted until ``pt_tlast``. Beat 1 and
       STATUS report overflow.
   * - Frame with ``pt_tlast`` on its first beat
     - A legal frame of two points, processed like any other.
   * - Frames back to back
     - The beats of frame f + 1 are accepted once compaction of frame f has
       read the raw buffer, at most one every other cycle until the result of
       frame f has entered the holding register. Its ``pt_tlast`` beat waits
       until then. Frames never overlap in processing, and the latency of each
       counts from its own ``pt_tlast`` beat.
   * - ``res_tready`` held low
     - Beat 0 of frame f stays in the holding register. Frame f + 1 is still
       processed, and its result waits in the selector. The ``pt_tlast`` beat
       of frame f + 2 is then held, so the point stream stops. No result is
       lost or reordered.


Releases
========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Release
     - Changes seen at the ports and registers
   * - 1.0
     - First release. ID reads 0x4554_4501.
   * - 1.1
     - Blink interrupt: IRQ_ENABLE[1], IRQ_STATUS[1] and the blink term of
       ``irq``. ID reads 0x4554_4502. No port, clock, mode, reset rule or
       timing budget changes.
   * - 1.2
     - Power recovery: the SRAM clocks are gated by access, and three
       register groups get gates of their own. The ports, registers, timing
       budgets and behaviour are those of 1.1, so 1.2 shares the 1.1 register
       map and ID 0x4554_4502.
   * - 1.3
     - Speed grade: ``clk`` at 800 ps and ``axil_clk`` at 1,600 ps, with the
       port budgets of 1.2 in picoseconds and each reset budget at half of
       its clock's period. The lanes and the solver stop their clocks between
       frames. Ports, registers, behaviour, register map and ID 0x4554_4502
       are those of 1.2.
   * - 1.4
     - Spare cells in the base layers. Ports, registers, behaviour, timing,
       register map and ID 0x4554_4502 are those of 1.3.
   * - 1.4.1
     - Overflow interrupt: IRQ_ENABLE[2], IRQ_STATUS[2] and the overflow
       term of ``irq``. ID reads 0x4554_4503. No port, clock, mode, reset
       rule or timing budget changes.
   * - 1.4.2
     - The ready outputs fall at the edge that first samples their domain's
       reset input low, so no beat or AXI request is taken in the cycle after
       it (Resets). The derivatives W64 (1.5.2) and L5 (1.6) have the same
       rule. Register map and ID 0x4554_4503 are those of 1.4.1, and no
       port, clock, mode or timing budget changes.

Software written for 1.0 runs on 1.1 if it wrote 0 to the reserved bits, as
it should. Bit 1 of IRQ_ENABLE and IRQ_STATUS was reserved in 1.0 and now acts,
so 1.0 software that wrote 1 there enables the blink interrupt, and then it
must clear IRQ_STATUS by writing back the value it read, or ``irq`` stays high
after the first blink frame. ID[31:8] identifies the block in every release,
and ID[7:0] gives the revision of the register map, so software should compare
the two parts separately. In the same way, bit 2 of IRQ_ENABLE and IRQ_STATUS
was reserved up to 1.4 and acts in 1.4.1.
