=======================
Getxo-ETE Specification
=======================

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It first fits
the upper and lower eyelids as parabolas, keeps the pupil points that lie
between them by a set margin, and then scores 64 random five-point conics
against those points. The best conic, both eyelid curves and a blink flag leave
as one two-beat result per frame.

The block is hardened flat in ASAP7 at 1.25 GHz (800 ps, release 1.3; 889 ps
up to release 1.2) at the SS corner (0.63 V, 100 C). It holds 50,253 synthesized cells (53,585 after placement,
clock tree and repair, run full5) and nine SRAM macros. The headset processor places two
instances, one per eye camera. What is seen at the ports and registers,
including the result and memory word formats, is given in *Getxo-ETE
Interface*.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 800 ps at SS, 0.63 V, 100 C (889 ps up to release 1.2)
   * - Setup and hold
     - met in ``func`` and ``shift`` at SS with 5% OCV, hold also at FF
   * - Starting utilization
     - 54%, which fixed the outline at RTL freeze
   * - Outline
     - die 182.28 x 121.53 um, an area between 22,100 and 22,200 um²
   * - Size
     - about 50,000 placed cells, with a ceiling of 100,000 synthesized
       cells
   * - SLVT cells
     - at most 28% of all cells
   * - Static IR drop
     - at most 3% of the supply on each rail
   * - Frame latency
     - 3,424 + 66,304/L cycles, rounded down
   * - Point read to inlier decision
     - at most 9 cycles without stalls
   * - Stall
     - one register, reaching every lane and pipeline enable in the next
       cycle, with no timing exception
   * - Stalled runs
     - results identical to an unstalled run

L is the lane count, the parameter ``NUM_LANES`` (default 4, legal 3 to 5).


Frame flow
==========

A frame is a run of point-stream beats ending with ``pt_tlast``. Frames never
overlap in processing, so each frame starts on an idle solver and scoring
array.

#. Ingest accepts two points per beat and numbers them in arrival order.
   Points with an index below 1,024 are written to the raw buffer. Class 3
   points take a buffer entry but count in no sum or box. Ingest accumulates
   the least-squares sums of both eyelids and the bounding box of the pupil
   points. Points from index 1,024 on are dropped and set the frame's overflow
   flag.
#. Ingest raises ``sum_valid`` four cycles after the edge that accepts the
   ``pt_tlast`` beat, and the idle solver takes the sums at the next edge.
   This is the frame start, and the configuration (margin, blink threshold,
   inlier threshold fraction, LFSR seed) is captured at this edge.
#. The solver solves the upper lid, then the lower lid, and derives the frame
   centre and scale from the box.
#. Compaction reads the raw points in order, one per cycle, and writes the
   pupil points that lie between the valid lid curves to the compacted buffer.
   Once the last raw point has been read, the raw buffer is free and ingest
   may take the next frame's beats.
#. With N survivors, the frame is a blink when N < max(blink_threshold, 5). A
   blink frame skips hypotheses and scoring.
#. The solver builds hypotheses 0 to 63 in order and writes each to the
   hypothesis SRAM.
#. Scoring runs ceil(64/L) passes. Pass p holds hypotheses pL to pL + L - 1,
   and lanes whose index would be 64 or more stay empty. In each pass each
   compacted point is broadcast once to all lanes.
#. The selector picks the best accepted hypothesis and sends the result as two
   beats.

Ingest holds the ``pt_tlast`` beat of frame f + 1 until the result of frame f
has entered the result holding register. A long hold on ``res_tready``
therefore reaches the point stream instead of overwriting a result.


Units
=====

The plan estimates are set beside the cell counts of the first synthesis
(run synth1, SS corner, RVT and LVT), in which each unit was also synthesized
alone. The top and the register block were not synthesized alone.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 12 12

   * - Unit
     - Module
     - Content
     - Plan
     - Synthesized
   * - Top
     - ``getxo_ete``
     - port registers, reset registers, wiring
     - 500
     - not alone
   * - Ingest
     - ``ete_ingest``
     - stream ready and beat register, raw buffer writes, 2 x 5 multipliers
       (u², u³, u⁴, uv, u²v), 16 accumulators, column flags, pupil box
     - 10,000
     - 8,747
   * - Point buffer (x2)
     - ``ete_point_buffer``
     - four SRAM wrappers, bank decode, read mux, port arbitration
     - 700 each
     - 636 each
   * - Compaction
     - ``ete_compact``
     - lid evaluation in Horner form, margin compare, survivor count
     - 5,000
     - 2,995
   * - Solver
     - ``ete_solver``, ``ete_solver_seq``
     - sequencer, matrix registers, one pipelined multiplier, one radix-4
       divider, LFSR, normalizers
     - 11,000
     - 14,606
   * - Pass controller
     - ``ete_pass_ctrl``
     - passes, drain count, hypothesis prefetch, ``stall_q``, hypothesis SRAM
       arbiter
     - 800
     - 18,942 with four lanes
   * - Scoring lane (x L)
     - ``ete_lane``
     - coefficient registers, five multipliers, compare, inlier counter
     - 5,000 each
     - 4,146 each
   * - Selector
     - ``ete_select``
     - best count, result holding register, two-beat output
     - 1,500
     - 1,739
   * - Registers
     - ``ete_csr``
     - AXI4-Lite slave, configuration, status, interrupt, read windows
     - 1,500
     - not alone
   * - Wrappers
     - ``ete_sram_256x32``, ``ete_sram_256x128``, ``ete_clock_gate``
     - SRAM macros and clock gates
     -
     -

The flat synthesis at four lanes now gives 50,253 cells by sign-off's count
(run full5), 7,973 of them registers, against a plan of about 51,000. The flat count of synth1 exceeds
the sum of the units by about 1,700 cells, which is left for the top and the
register block.

The solver is a third above its estimate. Its 5x6 matrix of sfloat entries
alone takes 1,080 flip-flops, and each entry needs its own read and write
multiplexers. Later every read by a 3-bit row index was routed through a view
padded to eight entries with zeros, so that no read can fall outside the
arrays. This added 606 cells to the flat count (49,996 in synth1) and changes
no result.

The lane count moves the size by about 4,500 cells a lane. Four lanes come
nearest to 50,000, and all three legal counts close their latency limit
(section Latency budget), so ``NUM_LANES`` stays at 4.


Number formats
==============

Points carry 10-bit x and y. The eyelid fits use image-centred coordinates.
The conic fits use frame-centred coordinates scaled by 2^-s, because a pupil
far from the image centre otherwise leaves the quadratic coefficients with one
or two bits after normalization. The result carries cx, cy and s so that a
consumer can map the conic back to image pixels.

Integers in the definitions below are unbounded. The RTL picks widths that
cannot overflow for the stated input ranges and matches the reference model
bit for bit. ``>>`` on a signed integer is an arithmetic shift (floor toward
minus infinity), and ``trunc_div(a, b)`` truncates toward zero.

The solver works in a float format called sfloat. A value is m x 2^e with m a
24-bit and e a 12-bit two's complement integer. A normalized sfloat is either
(0, 0) or has m in [2^22, 2^23) or in [-2^23, -2^22).


Arithmetic
==========

Float operations
----------------

Float results are normalized by ``norm``. ``from_int(M, E)`` is
``norm(M, E)``, and ``from_int(M)`` means an exponent of 0.

::

    def nbits(M):
        return (M if M >= 0 else ~M).bit_length() + 1

    def norm(M, E):
        if M == 0:
            return (0, 0)
        k = nbits(M) - 24
        m = M >> k if k >= 0 else M << -k
        return (m, E + k)

    def fmul(a, b):
        return norm(a.m * b.m, a.e + b.e)

    def fsub(a, b):                         # a - b
        if b.m == 0:
            return a
        if a.m == 0:
            return norm(-b.m, b.e)
        if a.e >= b.e:
            d = min(a.e - b.e, 31)
            return norm((a.m << 3) - ((b.m << 3) >> d), a.e - 3)
        d = min(b.e - a.e, 31)
        return norm(((a.m << 3) >> d) - (b.m << 3), b.e - 3)

    def frecip(a):
        if a.m == 0:
            return (0, 0)
        q = trunc_div(2**46, a.m)           # |q| in (2^23, 2^24]
        return norm(q, -46 - a.e)

    def mag_gt(a, b):                       # |a| > |b|
        if a.m == 0:
            return False
        if b.m == 0:
            return True
        if a.e != b.e:
            return a.e > b.e
        return abs(a.m) > abs(b.m)

``fsub`` aligns with three guard bits and caps the alignment shift at 31. The
exponent from ``norm`` stays in [-2048, 2047] for all inputs the design
accepts, and the model asserts this. ``frecip`` of zero returns zero because
the solver has already marked such a system singular.

Linear solve
------------

A system of size n (3 for a lid, 5 for a conic) is an augmented matrix
``a[0..n-1][0..n]`` of sfloats, with rows addressed through a permutation. The
elimination is division-free with partial pivoting, and the back substitution
uses one reciprocal per pivot.

::

    singular = False
    for k in range(n):
        p = k
        for i in range(k + 1, n):
            if mag_gt(a[i][k], a[p][k]):    # strict, so the first largest wins
                p = i
        if a[p][k].m == 0:
            singular = True
            break
        swap rows k and p
        r[k] = frecip(a[k][k])
        for i in range(k + 1, n):
            for j in range(k + 1, n + 1):
                a[i][j] = fsub(fmul(a[k][k], a[i][j]), fmul(a[i][k], a[k][j]))

    if not singular:
        for k in range(n - 1, -1, -1):
            acc = a[k][n]
            for j in range(k + 1, n):       # increasing j
                acc = fsub(acc, fmul(a[k][j], x[j]))
            x[k] = fmul(acc, r[k])

Eyelid fits
-----------

Each lid is fitted as v = a u² + b u + c in image-centred coordinates
u = x - 512 and v = y - 512, both in [-512, 511]. Class 1 points form the
upper lid and class 2 points the lower lid, counting only points with an index
below 1,024. Image y grows downward, so the upper lid has the smaller y.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Sum
     - Definition
     - Width
   * - S0
     - number of points
     - 11 bits unsigned
   * - S1
     - sum of u
     - 21 bits signed
   * - S2
     - sum of u²
     - 29 bits unsigned
   * - S3
     - sum of u³
     - 38 bits signed
   * - S4
     - sum of u⁴
     - 47 bits unsigned
   * - T0
     - sum of v
     - 21 bits signed
   * - T1
     - sum of u v
     - 30 bits signed
   * - T2
     - sum of u² v
     - 39 bits signed

The system below is solved with each entry taken as ``from_int(value)``, and
gives x = [a, b, c].

::

    [ S4  S3  S2 | T2 ]
    [ S3  S2  S1 | T1 ]
    [ S2  S1  S0 | T0 ]

Each lid also has a ``cols3`` flag. Ingest keeps the first two distinct x
values among the lid's points and sets ``cols3`` when a point with a third
value arrives. Three points in two columns give a singular system that
rounding can leave with a pivot of one LSB, so the zero-pivot test alone is not
enough. With ``cols3`` set, a system that reaches the solver is always regular
in exact arithmetic.

The solution is converted to 16-bit signed fixed point::

    def to_fixed(f, F):
        t = f.e + F
        q = f.m << t if t >= 0 else f.m >> -t
        return q, not (-32768 <= q <= 32767)    # value, saturated

    a_q, a_saturated = to_fixed(a, 20)
    b_q, b_saturated = to_fixed(b, 12)
    c_q, c_saturated = to_fixed(c, 5)

A right shift of more than 63 gives 0 or -1, as the floor does. A lid is valid
when ``cols3`` is set, the system is not singular and none of a_q, b_q and c_q
saturated. An invalid lid reports a_q = b_q = c_q = 0 and bounds nothing.

Compaction
----------

The lid curve at a pupil point is evaluated in Horner form, with u and v
image-centred as above::

    lid(u) = (((a_q * u) + (b_q << 8)) * u + (c_q << 15)) >> 20

A pupil point among the first 1,024 survives when both tests hold:

* the upper lid is invalid, or v - lid_up(u) >= margin
* the lower lid is invalid, or lid_lo(u) - v >= margin

The margin is an 8-bit unsigned configuration value in pixels. Compaction reads
every stored raw point in index order and writes survivors to compacted indices
0 to N - 1 in raw order. A survivor is stored in frame-centred coordinates u =
x - cx and v = y - cy, which are used from here on.

Frame centre and scale
----------------------

The box is taken over class 0 points with an index below 1,024.

* cx = (xmin + xmax) >> 1 and cy = (ymin + ymax) >> 1
* ext = max(xmax - cx, cx - xmin, ymax - cy, cy - ymin)
* s is the smallest integer s >= 0 with ext < 2^(s+4), so s is in 0 to 6

A frame without pupil points has cx = cy = 512 and s = 0. Its N is 0, so it is
a blink. A compacted point has abs(u) and abs(v) at most ext, which is
below 2^(s+4), and u and v fit 11 bits signed.

LFSR sampling
-------------

The sampler is a 16-bit Galois LFSR with the tap mask 0xB400::

    step(r) = (r >> 1) ^ (0xB400 if r & 1 else 0)

It is loaded with the configured seed at each frame start, and a seed of 0 is
replaced by 0xACE1. The state never carries over from one frame to the next.
Each draw advances the state by 16 steps and then takes
idx = (state * N) >> 16. Hypothesis h uses draws 5h to 5h + 4, in order, as
its points P0 to P4. Duplicate points are allowed. They make the system
singular, and the hypothesis is rejected.

Conic hypotheses
----------------

For each sampled point (u, v), us = ``from_int(u, -s)`` and
vs = ``from_int(v, -s)``. Row i of the 5x5 system is::

    [ fmul(us, us)  fmul(us, vs)  fmul(vs, vs)  us  vs | one ]

with one = ``from_int(1)``. The solve gives [A, B, C, D, E], and
F = ``from_int(-1)``. The conic is A u'² + B u'v' + C v'² + D u' + E v' + F = 0
in the scaled coordinates u' = u / 2^s and v' = v / 2^s.

The six coefficients are normalized to one exponent. F is never zero, so X is
always defined::

    X = max(c.e for c in (A, B, C, D, E, F) if c.m != 0) + 8
    M_c = c.m >> (X - c.e) if c.m != 0 else 0     # shift of 8 or more

Right shifts above 63 give 0 or -1, and each M_c fits 16 bits signed. A
hypothesis is rejected (accepted = 0) when the system is singular, when X is
outside [-128, 127], or when M_B * M_B - 4 * M_A * M_C >= 0, computed on the
integer mantissas. The inlier threshold of an accepted hypothesis is::

    T = (abs(M_F) * thr_frac) >> 12

where thr_frac is the 16-bit configuration value. M_F is F = -1 shifted right
by 8 or more, so it is always negative and abs(M_F) is at most 2^15. T is then
below 2^19 and fits its 20-bit field with no limit applied. A rejected hypothesis is
still written, with all fields other than accepted set to 0.

Scoring
-------

Each lane evaluates the algebraic distance of each compacted point in Horner
form::

    t1 = ((M_A * u + M_B * v) >> s) + M_D
    t2 = ((M_C * v) >> s) + M_E
    d  = ((t1 * u + t2 * v) >> s) + M_F
    inlier = accepted and abs(d) <= T

With abs(u) and abs(v) below 2^(s+4) and abs(M_c) at most 2^15, abs(t1) and
abs(t2) stay below 2^21 and abs(d) below 2^27. The inlier count of a
hypothesis fits 11 bits.

Selection
---------

The best hypothesis has the highest count among the accepted ones, and the
lower index wins a tie. An accepted hypothesis with a count of 0 can still be
the best. The frame has found = 1 when it is not a blink and at least one
hypothesis was accepted. The result beats are laid out in *Getxo-ETE
Interface*, section Result stream.


Solver cycle schedule
=====================

The solver has one pipelined multiplier and one divider. No solver product is
wider than 24 x 24 bits (``fmul``). The divider computes ``r[k]`` as
soon as pivot k is chosen and runs while the multiplier does the stage k
updates, which hides most of the divider time of a conic solve. The
multiplier work of one hypothesis is about 118 products.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step
     - Products
     - Reciprocals
   * - sample indices, (state * N) >> 16
     - 5
     -
   * - row products us², us vs, vs²
     - 15
     -
   * - elimination stages 0 to 4
     - 40 + 24 + 12 + 4 + 0
     - 5
   * - back substitution
     - 10 + 5
     -
   * - ellipse test, M_B² and M_A M_C
     - 2
     -
   * - threshold, abs(M_F) * thr_frac
     - 1
     -
   * - total
     - 118
     - 5

The budget is 200 cycles for a hypothesis and 300 cycles for both lid solves,
which take 22 products and three reciprocals each. Stage 3 has only four
products and stage 4 none, so ``r[3]`` and ``r[4]`` have little multiplier
work to hide behind. The back substitution is also a chain of dependent
``fsub`` steps. These two places set the length of the schedule.

Measured schedule
-----------------

The step breakdown below was taken with an earlier unit bench of the solver,
which is not in the repository. It follows one hypothesis whose system is not
singular and counts cycles from the first sample read. The multiplier is a
24 x 24 product in three stages, the subtractor has three stages, and the
divider takes 14 cycles a reciprocal. Of its rows, only the first sample read
and the hypothesis write were measured again (``make check-solver``, below).
The read comes 5 cycles after the engine takes its start, and the write comes
193 cycles after the read, as in the last row.

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - Step
     - Work
     - Cycles
     - Unit
   * - sample indices, before the first read
     - 5 products
     - -3 to 0
     - multiplier
   * - sample reads and conversion to us, vs
     - 5 reads
     - 0 to 6
     - read port B, two small normalizers
   * - row products us², us vs, vs²
     - 15 products
     - 3 to 19
     - multiplier
   * - elimination stage 0
     - 40 products
     - 19 to 60
     - multiplier
   * - elimination stage 1
     - 24 products
     - 60 to 85
     - multiplier
   * - elimination stage 2
     - 12 products
     - 85 to 98
     - multiplier
   * - elimination stage 3
     - 4 products
     - 98 to 109
     - multiplier
   * - reciprocals r0 to r3, hidden behind the stages
     - 4 reciprocals
     - 19 to 111
     - divider
   * - reciprocal r4, on the critical path
     - 1 reciprocal
     - 111 to 124
     - divider
   * - back substitution
     - 15 products, 10 chained subtractions
     - 125 to 183
     - multiplier, subtractor
   * - shared exponent, mantissa shifts, M_B², M_A M_C, abs(M_F) thr_frac,
       tests
     -
     - 185 to 192
     -
   * - hypothesis word written
     -
     - 193
     - hypothesis SRAM

``make check-solver`` measures the cycles per hypothesis. It runs the top
level through all ten generated case sets, compares every result beat with the
reference model's, and counts each hypothesis from the ``clk`` edge at which
the solver's engine takes ``start_hyp`` to the edge that takes its
``hyp_wr_en``. The engine takes the next start at that same edge, so the count
is the spacing of the hypothesis writes, which the budget of 200 cycles
limits. The check fails when any hypothesis takes more than 200 cycles. The
figures below are from that run, which covers 2,816 hypotheses in 44 frames.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Case
     - Hypotheses
     - Cycles
   * - singular system, stopped at a zero pivot
     - 507
     - 71, 96, 109 or 118
   * - system solved, then accepted or rejected by the range and ellipse tests
     - 2,309
     - 198
   * - worst set (1,024 survivors, 3 frames), mean
     - 192
     - 196.8
   * - ordinary set (8 frames), mean
     - 512
     - 191.8
   * - largest
     - 2,816
     - 198

Every solved hypothesis takes the same 198 cycles whatever its data, so the
schedule leaves 2 cycles of the budget. Counted from the first sample read
instead, it takes 193 cycles. The lid solves were not measured again. The
earlier unit bench gave 163 cycles for both, from ``sum_valid`` to
``compact_start``, and 35 cycles for both without lid points.

Reciprocal r4 and the chain of dependent subtractions in the back
substitution set the length, as the plan expected. The lid solves fit well
inside their budget of 300 cycles.


Scoring pipeline and stall
==========================

A pass p starts only when the solver has written all its hypotheses
(``hyp_written`` is at least min(64, (p + 1)L)) and the pass controller has
prefetched them. With few survivors a pass is much shorter than
a hypothesis, and without this rule scoring would load words that the solver
has not yet written.

The pipeline counts edges from the read-address register at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Register
     - Content
   * - 0
     - read address
     - compacted-buffer bank and word, chip enable
   * - 1
     - SRAM
     - macro access (218 ps)
   * - 2
     - broadcast
     - bank mux output, one copy per lane placed at that lane
   * - 3, 4
     - P1, P2
     - M_A u, M_B v, M_C v
   * - 5
     - S1
     - t1 and t2
   * - 6, 7
     - P3, P4
     - t1 u, t2 v
   * - 8
     - decision
     - d compared with T, inlier bit registered

A point's inlier decision is registered eight cycles after its read, inside the
limit of nine. Synthesis must keep the per-lane broadcast copies, so that no
single register drives the multipliers of every lane.

The stall is one register, ``stall_q``, in the pass controller. The solver
raises ``sample_next`` in the cycle before its registered sample request, and
while scoring runs the pass controller registers it into ``stall_q``. The stall
and the solver's read therefore fall in the same cycle. In the
stall cycle the solver's read takes the bank, and every pipeline register of
the broadcast path and the lanes, the inlier counters, the drain counter and
the broadcast chip enables hold. The word read for the broadcast at the edge
that starts a stall is on the bank mux only during the stall cycle: at the next
edge the solver's sample read may access the same bank, whose macro output
then changes to the sample word, and port A's bank select follows the read
index. A one-word skid register after the bank mux therefore catches that word
in the stall cycle, and the broadcast takes it from there. Release 1.1 gave the
kit model's unknown output at edges without ``ce_in`` as the reason. Since
release 1.2 a macro sees no edge without an access, so that no longer applies.

The lane registers sit behind clock gates whose enables include ``~stall_q``.
Each gate is forced open while its domain is in reset, so the synchronous
reset reaches the registers behind it. The pass controller counts its fixed
drain only in cycles without a stall and then swaps in the next hypotheses
from the prefetch registers, so the latency cannot grow.


Clock gates
===========

Every clock gate is an ``ete_clock_gate``, a latch-based ASAP7 cell that
latches its enable while ``clk`` is low. A gated clock therefore rises only
together with a rising edge of ``clk``, and only when the enable was high in
the low phase before that edge. We say that a gate is open at an edge when its
gated clock rises there.

The table gives, for each gate, the registers behind it and the edges at which
it is open. At every other edge the gate must stay closed, because its
registers must hold. The open conditions are stated from handshakes and stage
valids outside the gate, so they can be computed without the gate's own enable.
An edge k below is a rising edge of ``clk``, and a value at edge k is the value
that edge samples.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Gate
     - Registers
     - Open at edge k when
     - Closed (registers hold)
   * - ``u_ingest.u_beat_gate``
     - beat register (``beat_data_q``, ``beat_index_q``)
     - edge k accepts a beat (``pt_tvalid`` and ``pt_tready`` high)
     - every edge without a beat transfer, also while the source waits
   * - ``u_ingest.u_sum_gate``
     - product stages 1 and 2, pair sums, the 16 lid accumulators, column
       flags, pupil box
     - a beat was accepted at one of the edges k - 1 to k - 4, or edge k is
       the frame start (``sum_valid`` and ``sum_take`` high), which clears the
       sums
     - between frames and while no accepted beat is in the sum pipeline
   * - ``u_compact.u_param_gate``
     - frame parameters (last index, centre, margin, lid valids and
       coefficients)
     - ``compact_start`` is high
     - through the whole compaction and until the next start
   * - ``u_compact.u_pipe_gate``
     - compaction stages 0 to 2, compacted-buffer write index and data
     - a raw read was issued (``raw_rd_en`` high) at one of the edges k - 1
       to k - 4
     - while no raw read is in the compaction pipeline
   * - ``u_pass_ctrl.g_lane[n].u_lane.u_clock_gate``, n from 0 to L - 1
     - every lane register: hypothesis, broadcast copy, P1 to P4, S1,
       decision, inlier count
     - ``stall_q`` is low and the pass controller reads or drains a pass
       (``state_q`` is ``RUN`` or ``DRAIN``) or loads the lanes
       (``lane_load`` high); release 1.2 opened it whenever ``stall_q`` was
       low
     - in every stall cycle (``stall_q`` high), and from the end of a
       pass's drain through its score writes, the wait for the next
       hypotheses and the time between frames (release 1.3)
   * - ``u_solver.u_seq.g_row[r].g_col[c].u_gate``, r from 0 to 4, c from 0
       to 5
     - matrix entry (r, c)
     - the entry is written at edge k: a multiplier or subtractor result or a
       reciprocal addressed to it, a sample into columns 3 and 4 of row r, or,
       in column 5 only, the start of a system, which loads one
     - while the entry is not written
   * - ``u_solver.u_frame_gate`` (release 1.3)
     - the solver's frame registers: frame state, lid and hypothesis
       counters, frame settings, pupil box, centre and extent, survivors,
       lid results, the pulses ``compact_start``, ``sum_take``,
       ``frame_info_valid`` and ``score_start``, ``hyp_written``
     - the solver's frame state is not ``FRAME_IDLE``, or ``sum_valid`` is
       high
     - between frames: from the edge that returns the frame state to
       ``FRAME_IDLE`` until sums wait for the next frame
   * - ``u_solver.u_seq.u_engine_gate`` (release 1.3)
     - every register of the linear-solve engine outside the matrix
       entries: engine state, op generator and op register, scoreboard,
       permutation, pivot tracking, multiplier, subtractor and divider,
       LFSR, sample request and data, solution and check registers
     - the solver accepts a frame's sums (frame state ``FRAME_IDLE`` and
       ``sum_valid`` high), or the frame state is ``FRAME_LID``,
       ``FRAME_DECIDE`` or ``FRAME_HYPOTHESES``
     - through compaction, in ``FRAME_END`` and between frames
   * - ``u_pass_ctrl.g_prefetch[s].u_clock_gate``, s from 0 to L - 1
       (release 1.2)
     - prefetch slot s (``g_prefetch[s].word_q``, one hypothesis word)
     - the hypothesis SRAM returns the prefetch read of slot s
       (``fetch_pending_q`` high with ``fetch_pending_slot_q`` = s), or slot s
       is filled with zeros past hypothesis 63 (``fetch_skip`` high with
       ``fetch_slot_q`` = s)
     - for the rest of the pass, while the lanes score with the slot loaded
       before
   * - ``u_select.u_best_gate`` (release 1.2)
     - best hypothesis (``best_count_q``, ``best_index_q``, ``best_word_q``)
     - a pass result beats the best so far (``take`` high)
     - between improvements
   * - ``u_select.u_result_gate`` (release 1.2)
     - result holding register (``res_tvalid_q``, ``res_tlast_q``,
       ``res_tdata_q``, ``beat1_q``)
     - a result is loaded (``load`` high) or a beat is transferred
       (``res_tvalid`` and ``res_tready`` high)
     - while no result waits, and while a beat waits for ``res_tready``
   * - ``u_raw_buffer.u_bank<b>.u_clock_gate`` and
       ``u_compact_buffer.u_bank<b>.u_clock_gate``, b from 0 to 3
       (release 1.2)
     - none; the gated clock is the clock pin of the bank's macro
     - a port of the buffer requests bank b at edge k: a write on port 0 or
       1, or a read on port A, B or C, whose index is b modulo 4, whether or
       not the read wins the bank
     - every edge without a request to bank b, also while ``rst`` is high
   * - ``u_pass_ctrl.u_hyp_sram.u_clock_gate`` (release 1.2)
     - none; the gated clock is the clock pin of the hypothesis macro
     - a solver write, a prefetch read, a score write or a window read
       request (``hyp_wr_en``, ``write_request``, ``fetch_read`` or
       ``hyp_win_req`` high) at edge k
     - every edge without one of these

Each register gate is also open at every edge at which the registered reset
``rst`` is high, so the synchronous reset reaches the registers behind it. The
SRAM gates are not: a macro has no reset, and its gate opens only with an
access, because its enable is the macro's chip enable ``ce_in``. A reset edge
empties the ingest and compaction pipelines, so a beat or raw read from before
it no longer holds the sum or pipe gate open. In ``shift`` mode every gate is
held open, because ``scan_en`` drives the test enable of the cell.

The raw reads of compaction always return data, because no ingest write
reaches the raw buffer during compaction (section Ownership by phase). The
solver's matrix entries are not named elsewhere in this document, so their
rule is the one by which the scoreboard marks an entry written.

``make check-clock-gates`` runs every top-level testbench run with a monitor
that holds each gate to this table and to the edge and enable rules above.


Memories
========

All nine SRAMs are single-port kit macros behind wrappers. Point i of a buffer
lives in bank i mod 4 at word i div 4. Each read is captured on the edge right
after its access, and nothing relies on ``rd_out`` holding.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``u_raw_buffer/u_bank0..3/u_macro``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - raw points of the frame being received
   * - ``u_compact_buffer/u_bank0..3/u_macro``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - survivors in frame-centred form
   * - ``u_pass_ctrl/u_hyp_sram/u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - hypothesis and score words, two frames

The hypothesis SRAM address is {frame parity, score flag, index}, so the read
window can show the last finished frame while the next one runs. The macros
have only a typical Liberty view (218 ps access). Sign-off derates them by 10%,
and figures that rest on them are estimates.

The compacted buffer has one write port and three read ports. The solver's
sample reads have priority over the broadcast, and the stall covers the lost
cycle. Window reads come last. The hypothesis SRAM is arbitrated by the pass
controller with solver writes first, then its own prefetch reads and score
writes, then window reads.

A window read is bounded by the longest run of cycles in which its memory is
busy. With the bank free, ``s_axil_rvalid`` rises 6 ``clk`` cycles after the
``axil_clk`` edge that takes the address: the request is raised at the next
``axil_clk`` edge, the core side takes it one ``clk`` edge later, the access
is granted at the next edge, the word is captured one edge after that and the
acknowledge is seen at the following ``axil_clk`` edge. Each busy cycle adds
one ``clk`` cycle, rounded up to ``axil_clk`` edges.

* A bank of the compacted buffer takes at most one access a cycle besides the
  window, because compaction writes and the broadcast advance one point a
  cycle and a sample read takes a stall cycle from the broadcast. The bank is
  busy for at most six cycles in a row: a broadcast read and the five sample
  reads of one hypothesis in the stall after it. A window read of a point
  therefore ends within 12 ``clk`` cycles (6 ``axil_clk`` cycles).
* The hypothesis SRAM is busy for at most 2L + 1 cycles in a row with L lanes:
  the L score writes at the end of a pass, the L prefetch reads for the next
  pass that follow them, and one solver write, which comes at most once in 198
  cycles. A hypothesis-window read therefore ends within 6 + 2L + 1 ``clk``
  cycles, rounded up: 16 ``clk`` cycles (8 ``axil_clk`` cycles) at four lanes
  and 18 (9) at five.

Ownership by phase
------------------

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Phase of frame f
     - Raw buffer
     - Compacted buffer
     - Hypothesis SRAM
   * - receiving
     - ingest writes frame f
     - frame f - 1 survivors, window only
     - window only
   * - lid solves
     - held for compaction
     - window only
     - window only
   * - compaction
     - compaction reads, then free
     - compaction writes
     - window only
   * - hypotheses
     - ingest may write frame f + 1
     - solver reads samples
     - solver writes parity f mod 2
   * - scoring
     - ingest may write frame f + 1
     - broadcast reads, solver reads samples
     - solver writes, pass controller prefetches and writes scores
   * - selection and output
     - ingest may write frame f + 1
     - window only
     - window only

Window reads may happen in every phase and never stall scoring. The outcome of
each conflict is listed in *Getxo-ETE Interface*, section Conflicts.


Latency budget
==============

Latency is counted in ``clk`` cycles from the edge that accepts the
``pt_tlast`` beat to the edge that completes the second result beat, with
``res_tready`` held high. The plan budget for 1,024 points that all survive,
64 hypotheses and four lanes is below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Cycles
   * - ingest drain
     - 8
   * - two eyelid solves
     - 300
   * - compaction
     - 1,040
   * - first four hypotheses, 200 each
     - 800
   * - 16 passes of 1,024 points, drain and swap (1,036 each)
     - 16,576
   * - stalls for sample reads, 5 x 60
     - 300
   * - selection and two result beats
     - 6
   * - total
     - 19,030

The scoring share of 16,576 cycles scales with 4/L and the other 3,424 cycles
do not, which gives the latency target. The passes themselves take
ceil(64/L) x 1,036 cycles, and at three lanes the rounding up is absorbed by
the fixed share.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - L
     - Passes
     - Plan total
     - Limit
   * - 3
     - 22
     - 25,051
     - 25,525
   * - 4
     - 16
     - 19,030
     - 20,000
   * - 5
     - 13
     - 16,117
     - 16,684

The solver must stay ahead of the passes, so a hypothesis must take 200 cycles
or fewer at all lane counts. At five lanes the next five hypotheses (1,000
cycles) must be ready within one pass, which takes at least 1,063 cycles
while the solver runs (1,038 cycles and 25 stall cycles, section Derivative L5
(1.6)). A lane count is accepted only when the workload run measures a
latency within that lane count's limit. If the budget runs short, compaction
at two points per cycle is the first fallback.

The workload's measured latencies are below. The four-lane figure is the
testbench's ``test=workload`` run in sign-off run full1, and the five-lane
figure that of the level L5 (run rec16). The three-lane figure comes from run
synth1, where a scratch bench set ``NUM_LANES``, because the top-level
testbench overrides no parameter.

The workload is not the worst case. A frame whose lids are both valid takes
longer: 1,018 pupil points that all survive and three points on each lid (x
300, 512 and 700, upper lid at y 100, 80 and 110, lower lid at y 950, 990 and
940) took 18,794 cycles at four lanes and 15,907 at five, 31 and 50 cycles
more than the workload (run lidlat). This frame is the worst case that we
name, and both figures are within their limits.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - L
     - Workload
     - Frame with both lids valid
     - Limit
   * - 3
     - 24,770
     - not measured
     - 25,525
   * - 4
     - 18,763
     - 18,794
     - 20,000
   * - 5
     - 15,857
     - 15,907
     - 16,684


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 0.8 ns (0.889 ns up to release 1.2)
     - 5.0 ns
     - 27 ps
     - 8 ps
   * - ``axil_clk``
     - 1.6 ns (1.778 ns up to release 1.2)
     - 5.0 ns
     - 53 ps
     - 8 ps

``axil_clk`` is ``clk`` divided by two in the SoC clock controller, and its
rising edges coincide with every other rising edge of ``clk``. Paths between
the clocks are synchronous and fully timed. A signal from ``ete_csr`` into the
core is held for at least one ``axil_clk`` cycle. A core event that the
register side must see is held as a level until it is acknowledged, because
``axil_clk`` samples only every other core edge. Window reads use a
four-phase request and acknowledge.

Each clock has its own active-low synchronous reset, ``rst_n`` for the core
and ``axil_rst_n`` for the register side. Each is registered at entry, and the
registered ``rst`` and ``axil_rst`` are active high. The registers behind the
ready outputs (``tready_q`` in ``ete_ingest``, ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` in ``ete_csr``) also take the
inverted reset input, the next state of the registered reset, into their next
state, so every ready falls at the edge that first samples its reset input
low and no transfer is taken at the edge at which the registered reset begins
to act. There is no asynchronous
reset in the design. Only control registers are reset, and no output depends
on a datapath register before it has been written. Each side sees the other's
reset as a registered level, so a reset of one domain alone leaves the other
working. The reset lengths, the cycles that accept transfers and the effect of
each reset alone are specified in *Getxo-ETE Interface*, section Resets.

The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1,
both clocks at 200 MHz). Scan is full, in eight chains stitched by location
after global placement and ordered again once the clock tree is built, with
the flops of each leaf of the tree together and the latest arrival first, so
that few shift paths need hold buffers. The chain that holds the ``axil_clk`` registers passes into core
registers through a lockup latch. Clock gates take ``scan_en`` on their test
enable.


Floorplan
=========

The core was sized from the synthesized netlist of the RTL freeze, with a
utilization of 54% and a height-to-width ratio of 0.6667. Macro areas are
those of the LEF. Since the freeze the outline is fixed, and ``flow/config.mk``
gives the die and the core as ``DIE_AREA`` and ``CORE_AREA`` on whole sites
and rows, so that a later netlist of a slightly different size keeps it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - eight ``fakeram7_256x32``
     - 8 x 8.36 x 42.0 = 2,809.0 um²
   * - one ``fakeram_256x128``
     - 16.72 x 84.0 = 1,404.5 um²
   * - macros
     - 4,213.4 um²
   * - synthesized cells
     - 6,973.7 um²
   * - core area wanted
     - (6,973.7 + 4,213.4) / 0.54 = 20,716.9 um²
   * - width
     - sqrt(20,716.9 / 0.6667) = 176.28 um
   * - height
     - 0.6667 x 176.28 = 117.52 um
   * - core on the 0.054 um site and 0.27 um row grid
     - 176.20 x 117.18 um (3,263 sites, 434 rows), 20,647.4 um²
   * - die, with margins of 3 um west and east and 2 um south and north
     - 182.28 x 121.53 um
   * - starting utilization
     - 11,187.1 / 20,647.4 = 54.2%

The core's lower-left corner is snapped from (3.0, 2.0) to (3.024, 2.160),
which trims the core to whole sites and rows. After placement, clock tree,
repair, taps and spare cells the cells, taps and macros take 12,242 um², a
final utilization of 59.29% (run final14).

Macro placement follows the data flow from the north pins down to the solver.
``flow/floorplan.tcl`` sets every macro origin on the 48 nm pitch of the M4
pins, so that placement cannot push a macro out of the core.

* The eight 256x32 macros form one row along the north core edge, starting
  at the west core edge (x = 3.024 um). Their tops are at 119.328 um, 0.012 um
  below the core edge because of the pin pitch. They make four facing pairs,
  with the west macro of each pair mirrored (MY) so that the pins of both face
  the channel between them.
* From west to east the pairs are raw banks 0 and 1, raw banks 2 and 3,
  compacted banks 0 and 1, and compacted banks 2 and 3. Neighbouring pairs
  abut back to back.
* Each channel is 18.036 um between macro edges (18 um rounded up to whole
  sites). Rows are cut 2 um around every macro, so the rows in a channel are
  14.036 um long, enough for taps and for the hold buffers of the macro pins.
* One pair is 8.36 + 18.036 + 8.36 = 34.756 um wide, and the row ends at
  x = 142.048 um, 139.0 um long. This leaves 37.2 um of the north edge east of
  the row.
* The hypothesis SRAM is flush with the east and south core edges, at
  (162.506, 2.160) um in R0, so its pins face west towards the lanes and the
  solver. It spans 84 um of the 117.18 um core height, and its west edge lies
  20.5 um east of the end of the macro row.

No placement region or guide is set for the standard cells. Global placement
is timing- and routability-driven. Global routing ended without overflow in
every recorded layout run, so no blockage was needed at the channel mouths. The
north pins are on M5 and route over the macros, which block only M1 to M4.

Placement as built
------------------

The picture below shows the placement of run final14 (release 1.4) with every
standard cell coloured by its unit (``make floorplan-images RUN=final14``).
Cells that synthesis left without a unit name take the unit of the nearest
register that they feed. Of the 1,543 grey cells, 972 are the spare cells of
section Spare cells. The register medians below are taken over the flip-flops
of each unit in the final DEF of run final14, with the units named by the
final netlist.

.. image:: floorplan_units.png
   :width: 100%

The placement follows the data flow from the north pins down in its main
lines, although no region or guide was set:

* Ingest sits under raw banks 0 and 1 and in their channel, below the
  point-stream pins at the west end of the north edge (register median at
  25, 64 um). Some of it reaches into the channel of raw banks 2 and 3.
* The bank logic of each point buffer stays in the channels beside its own
  macros. Every raw-buffer cell is in the two raw channels, and 325 of the 353
  compacted-buffer cells are in the two compacted channels.
* Compaction fills the channel of compacted banks 0 and 1 and the area below
  it (register median at 86, 79 um), at the west end of the compacted pairs.
  The channel of raw banks 2 and 3 is shared by the solver, ingest and
  compaction.
* The solver takes the south-west and the south centre (register median at
  57, 28 um), and the pass controller and the four lanes take the east half,
  beside the west pins of the hypothesis SRAM, up to the north edge east of
  the macro row.

Three groups sit elsewhere than the plan of the first floorplan put them, and
timing closes with them where they are, so no region was added:

* The lanes are not placed one to a column. Lanes 1 and 3 sit in the south
  (register medians at 115, 36 and 143, 18 um) and lanes 2 and 0 in the
  north-east, around compacted bank 3 and east of the macro row (134, 87 and
  158, 83 um). The registers of the pass controller, most of them its prefetch
  registers, lie between the two pairs (median at 134, 51 um). Each lane
  connects mostly to the pass controller's prefetch registers and to the point
  broadcast, and nothing ties it to one column of the macro row.
* The selector sits in the centre (register median at 106, 62 um), below the
  compacted banks and between the compaction, the lanes and the solver, not
  east of the macro row. The lanes and the pass controller fill that corner,
  and the result pins spread over most of the north edge.
* The register block is split. Its write-capture registers stand at the
  AXI4-Lite pins on the west edge, and its configuration, interrupt and window
  registers lie just west of the die centre (about 70, 58 um), between the
  solver and the selector, because they are drawn towards the units that they
  feed. The median of all 229 registers is at 68, 56 um.

The north edge was expected to be the congestion risk, where 198 pins meet the
macro row and its channels. The global route of run final14 shows no hot spot
there. The table gives the share of each layer's tracks that the router used
in the top gcell rows, without M2 to M4 over the macros, where they are
blocked. An empty gcell reads about 25%, the share that
``ROUTING_LAYER_ADJUSTMENT`` (0.25) holds back.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 24

   * - Gcell rows (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Busiest gcell
   * - 120.84 to 121.53
     - 41%
     - 26%
     - 43%
     - 27%
     - 44%
     - 35%
     - 60%
   * - 118.56 to 119.13
     - 53%
     - 32%
     - 45%
     - 34%
     - 58%
     - 35%
     - 73%
   * - 115.71 to 116.28
     - 47%
     - 39%
     - 38%
     - 37%
     - 87%
     - 42%
     - 90%
   * - rest of the die, mean
     - 57%
     - 46%
     - 49%
     - 42%
     - 58%
     - 48%
     - 93%

M5, which carries the north pins, is at 27% to 38% in the top rows against
42% over the die. The rows at 87% on M6 are those of a power strap. The full
table of the twelve top rows is written to
``build/getxo_ete/reports/north_edge_usage.rst``, and the picture below gives
the usage over the whole die with its profile by row.

.. image:: north_edge_usage.png
   :width: 100%


RTL freeze
----------

The RTL is frozen at commit ``3ca69ac``, and with it the outline above: a core of
176.20 x 117.18 um in a die of 182.28 x 121.53 um. The first layout of the frozen RTL
passed sign-off (run full3). From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, named in its commit message. One change followed, for the review of
the full4 layout: the solver sequencer lost its dead threshold saturation and M_F sign arm
(commit ``5cebc6b``). Its layout, on the same outline, passed sign-off in run full5.

Release 1.1: blink interrupt
----------------------------

Release 1.1 adds the blink interrupt of *Getxo-ETE Interface*, section
Interrupt. It changes no port, clock, mode, outline or budget, and it is made as
an ECO on the routed database of release 1.0, so the 1.0 RTL and scripts stay as
they are and ``make`` still rebuilds the 1.0 layout bit for bit. The RTL change
is a patch to ``ete_csr`` that the build applies to a copy of the sources.

New registers, all in ``ete_csr``:

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 28 20

   * - Register
     - Clock
     - Reset
     - Function
     - Scan chain
   * - ``blink_irq_enable``
     - ``axil_clk``
     - register side, 0
     - IRQ_ENABLE[1]
     - 0, after ``irq_enable``
   * - ``blink_irq_clear``
     - ``axil_clk``
     - register side, 0
     - one-cycle W1C request for IRQ_STATUS[1]
     - 0, after ``irq_clear``
   * - ``blink_clear_seen``
     - ``clk``
     - core, 0
     - previous request, so that a request clears once
     - 3, after ``clear_seen``
   * - ``blink_pending``
     - ``clk``
     - core, 0
     - IRQ_STATUS[1]
     - 3, after ``irq_pending``

The new bit mirrors bit 0 register for register, so it inherits its crossings:
the request and the enable cross from ``axil_clk`` into ``clk`` and blink
pending crosses back into the read data, all between the two related clocks and
fully timed. ``blink_pending`` is set by ``result_event`` AND ``result_blink``,
the same signals that set pending and STATUS bit 10 at that edge.

Three existing registers change their next state: ``irq`` (the blink term),
``s_axil_rdata[1]`` (the two new fields and bit 1 of the ID) and
``s_axil_rdata[0]`` (bit 0 of the ID). No other register, macro pin or output
changes. Synthesis of the patched sources gives 50,306 standard cells against
50,253 for 1.0 (both without the nine SRAMs), but most of the difference is
restructuring elsewhere, which the ECO does not take.
It copies only the fan-in cones of the seven registers above from the new
netlist, and takes every net of those cones that the layout already has with the
same function from the layout. A net is taken only when an exhaustive
simulation over the inputs of both cones shows the same function, because
random patterns miss a difference in a wide address decode. That leaves 34
gates and the 4 scan flops to add, 42 existing nets to reuse, and 12 cells of
the old cones of ``irq``, ``s_axil_rdata[0]`` and ``s_axil_rdata[1]`` (11 gates
and one hold buffer) to remove. Sign-off's frozen figures are bounded by these
counts: 38 cells added, 12 removed, none resized or moved. The edit changes the
pins of 117 nets, and the detailed router may move some neighbouring wires as
well, so nets rerouted are bounded at 150.

The new cells go into free sites next to the cells they connect to. In the first
trial most of them landed in the register block (x 35 to 46 um, y 37 to 60 um,
around its centre at 43, 52 um), and five near the west edge, where the write
decode sits beside the AXI4-Lite pins. Fill is taken out only around
those sites, every 1.0 cell is locked while the legalizer places the new ones,
and fill is put back afterwards. Timing repair may size and buffer only the new
cells and the nets whose pins changed. Only those nets are routed again: the
cone nets, the nets that gain or lose a pin, the three clock leaves and three
scan enable nets that gain a flop, and the scan hops into and out of the new
flops.
The clock tree keeps its buffers and places. Each of chains 0 and 3 grows by
two flops, to 999.

Power
=====

Release 1.2 recovers power without changing the function, the ports, the
register map or the outline of release 1.1. Sign-off's power check runs the
final netlist on the workload run (``+test=workload``, the locked ``worst``
case set, 56,946 ``clk`` cycles) at the typical corner. The figures below for
release 1.1 are those of run eco2 (66.45 mW), split by ``scripts/power_table.py``
from sign-off's instance report.

Release 1.1 by group
--------------------

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Group
     - Cells
     - Liberty mW
     - Locked mW
     - Total mW
   * - SRAM macros (9), clock energy and leakage
     - 9
     - 28.45
     - 20.00
     - 48.45
   * - Clock tree, ``clk`` and ``axil_clk``, with the 38 gates
     - 459
     - 3.53
     -
     - 3.53
   * - Registers behind the 38 gates
     - 5,011
     - 4.66
     -
     - 4.66
   * - Registers on the ungated trees
     - 2,967
     - 4.04
     -
     - 4.04
   * - Hold buffers
     - 824
     - 0.04
     -
     - 0.04
   * - Other repair and port buffers
     - 2,547
     - 0.45
     -
     - 0.45
   * - Combinational cells
     - 41,803
     - 5.28
     -
     - 5.28
   * - Total
     -
     - 46.45
     - 20.00
     - 66.45

The locked column is the requirements' per-macro power (2 mW for each 256x32
macro, 4 mW for the 256x128 macro), which sign-off adds to every instance
whatever it does. No design change moves it. Each macro also burns about
3.03 mW of Liberty clock energy, because its ``clk`` rises at every edge whether
or not ``ce_in`` is high, and 0.13 mW of leakage. Leakage is 1.23 mW in all, of
which the macros hold 1.16 mW, so swapping standard cells to a higher threshold
voltage buys little.

By unit, the raw and compacted buffers take 20.6 and 20.7 mW (their macros),
the pass controller 16.2 mW (the hypothesis macro, the four lanes and the
prefetch slots), the solver 4.1 mW and everything else under 1 mW each.

SRAM accesses
-------------

The own clock-gate check counts, for each macro, the edges at which a port
requests it (section Clock gates). In the workload run:

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Macros
     - Edges with an access
     - Share
     - Accesses
   * - raw buffer, each bank
     - 1,536
     - 2.7 %
     - ingest writes and compaction reads of the three frames, 768 each
   * - compacted buffer, each bank
     - 13,287 to 13,302
     - 23.4 %
     - compaction writes, one broadcast read every cycle over four banks, solver
       sample reads, window reads
   * - hypothesis SRAM
     - 576
     - 1.0 %
     - solver writes, prefetch reads, score writes, window reads

A macro clock that rises only at those edges saves its clock energy at every
other edge: 11.8 mW over the raw banks, 9.3 mW over the compacted banks and
3.0 mW on the hypothesis SRAM, 24.0 mW in all, which takes the workload power
to about 42.4 mW.

SRAM clock gates
----------------

Each wrapper (``ete_sram_256x32``, ``ete_sram_256x128``) puts its macro behind
an ``ete_clock_gate`` (``u_clock_gate``) whose enable is the macro's own chip
enable. The gate therefore opens at exactly the edges with an access: every
write, every read port and the window reads, because all of them raise
``ce_in``. A gate that missed an access would lose the access itself, so the
locked testbench sees such a fault through the function, and the own
clock-gate check sees a gate that opens without an access. The test enable is
``scan_en``, so in shift mode the macros are clocked at every edge, as in
release 1.1.

The gate's latch closes at the rising edge of its own clock input, which comes
earlier than the macro pin's edge by the gate's delay. The enable therefore has
that delay, and the difference between the gate's setup time and the macro's
``ce_in`` setup (50 ps), less time than ``ce_in`` has. In eco2 the worst
``ce_in`` path had 220 ps of setup slack at SS with 5 % OCV. We expected about
150 ps to spare at the gate. The layout of run p2 gave 96 ps at the gate of raw
bank 0, against 219 ps at that macro's ``ce_in``, because the large gate's
setup at SS is 134 ps and because the hold buffers that the later macro clock
needs sit on the enable net before it reaches the gate (design review,
case 42).

The macro clock pin is 25 fF, and a 1x gate drives it with about 200 ps of
slew at TT against the kit's 60 ps. The flow therefore gives each SRAM gate the
kit's strongest gate cell, ``ICGx8DC_ASAP7_75t_R``, placed 4 um from the pin on
the side facing the core, so that the gate alone drives the pin. Into 28 fF
(the pin and its short wire) its Liberty tables give:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Delay
     - Slew
     - Clock pin slew limit
   * - SS
     - 50.5 ps
     - 54.9 ps
     -
   * - TT
     - 35.1 ps
     - 34.5 ps
     - 60 ps
   * - FF
     - 25.2 ps
     - 24.0 ps
     -

The gate's own clock pin is 5.6 fF, five times a leaf buffer's input. Hung
straight on the tree next to the register leaves, as first tried in run p1,
four gates loaded one branch so much that a register leaf behind it came 47 ps
late and failed sign-off's port skew. Each gate is therefore fed by a buffer
of its own, a copy of the leaf buffer of the nearest ungated register, on the
same net as that leaf buffer and placed beside the gate. This is the buffer
that fed the macro pin directly in releases 1.0 and 1.1, so the tree's loads
stay as they were. The gated branch arrives about one gate delay after a
register leaf: by design, a macro sees its clock later than the registers that
launch its address and capture ``rd_out``. That helps the setup of the macro
inputs, costs the read paths the same time (their worst slack was 250 ps in
eco2) and takes from the hold slack at the macro inputs (+21 ps at FF in eco2),
which hold repair restores. The run record lists each gated branch's arrival
at SS and FF against its launching and capturing registers.

Register gates
--------------

The instance report ranks the ungated registers by the clock energy they burn
against the toggle rate of their data. Three groups hold for most of a frame
and are worth a gate each:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 16 26

   * - Registers
     - Bits
     - Clock mW
     - Data toggles
     - Gate
   * - ``u_pass_ctrl.prefetch_q``, four slots (``g_prefetch[s].word_q``)
     - 500
     - 0.645
     - 0.02 %
     - ``g_prefetch[s].u_clock_gate``
   * - ``u_select`` holding register (``res_tdata_q``, ``beat1_q``,
       ``res_tvalid_q``, ``res_tlast_q``)
     - 258
     - 0.35
     - under 0.01 %
     - ``u_result_gate``
   * - ``u_select`` best hypothesis (``best_word_q``, ``best_count_q``,
       ``best_index_q``)
     - 121
     - 0.16
     - under 0.01 %
     - ``u_best_gate``

Together they save about 1.1 mW less their gates and branch buffers, some
0.1 mW. Their open conditions are in section Clock gates. The next groups
(``u_solver.u_seq.coef_q`` at 0.23 mW and ``mantissa_q`` at 0.12 mW) are loaded
at every solver step and are left as they are. The four lane gates are open at
98.3 % of the edges, so the lanes offer nothing more.

The 824 hold buffers burn 0.04 mW, so hold repair is not a power item. The
clock tree takes 3.5 mW, most of it in the leaf buffers of registers that run
every cycle. On full5's worst setup path the capturing register sits behind a
gate whose branch comes 54 ps late. That skew helps the path and costs no
power, so the tree is left as it is.

Expected power and goal
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Change
     - Workload power
   * - Release 1.1, run eco2
     -
     - 66.45 mW
   * - SRAM clock gates
     - -24.05 mW
     - 42.40 mW
   * - Register gates, less their gates and buffers
     - -1.0 mW
     - 41.4 mW

The project's own sign-off configuration holds ``power_mw`` to at most
41.9 mW: the plan's 41.4 mW with 0.5 mW for the estimate of the register gates,
whose savings come from the Liberty clock-pin energy at an assumed slew. It is
below the 45 mW that release 1.2 must reach. ``macro_power_mw`` falls from
48.4 to about 24.4 mW, ``clock_power_mw`` stays near 3.5 mW and
``sequential_power_mw`` falls from 8.7 to about 7.6 mW.

Idle power, with both clocks running and no frame, is measured by the same
power check on a window of a testbench run in which no frame is processed.


Speed grade
===========

Release 1.3 runs ``clk`` at 1.25 GHz (800 ps) and ``axil_clk`` at 625 MHz
(1,600 ps), still synchronous and edge-aligned. The corner, the 5% OCV, the
uncertainties (setup 27 ps on ``clk`` and 53 ps on ``axil_clk``, hold 8 ps)
and the port budgets in picoseconds stay as in release 1.2, because the front
end and the fabric keep their delays: streams 311 ps in and 356 ps out,
AXI4-Lite 978 ps, interrupt 445 ps. Each reset keeps half of its clock's
period (400 ps for ``rst_n``, 800 ps for ``axil_rst_n``). Function, ports, pin
order, register map and ID (revision 2) do not change, and every result stays
bit for bit.

Power must stay within release 1.2's budget: at most 45 mW on the workload at
1.25 GHz, and idle power no higher than the 30.6 mW that 1.2 measured. A result
leaves about 15 us after a frame's last point, far less than a camera frame
period, so the block idles most of the time and idle power counts as much as
workload power.

Trial at 800 ps
---------------

Run trial13 took the 1.2 RTL and flow unchanged, with only the constraints set to
800 and 1,600 ps, through the whole flow, and sign-off judged its timing and
power. No endpoint failed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage (run trial13)
     - Setup slack
     - Hold slack
   * - synthesis estimate
     - -9 ps
     -
   * - placement, ideal clocks
     - +27.8 ps
     - +19.3 ps
   * - after the clock tree and repair
     - +9.2 ps
     - +30.3 ps
   * - global route (flow)
     - +10.7 ps
     -
   * - sign-off, SS and FF
     - +18.6 ps
     - +10.4 ps

The worst path of each unit at sign-off (``scripts/unit_slack.py``, setup at
SS with 5% OCV) lies within 6 ps of the others, as in 1.2:

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 12 50

   * - Unit
     - Endpoints
     - Within 30 ps
     - Worst
     - Worst path
   * - compaction
     - 1,032
     - 3
     - +18.6 ps
     - ``up_a_q`` to ``p1_up_inner_q`` (14 cells), the lid term
   * - compacted buffer
     - 186
     - 1
     - +20.4 ps
     - ``u_compact.cmp_wr_index`` to bank 1's ``addr_in`` (16 cells)
   * - lanes
     - 4,660
     - 22
     - +20.9 ps
     - ``t2_stage5_q`` to ``t2v_high_stage6_q`` (16 cells), the 22 x 5 product
   * - solver frame
     - 526
     - 2
     - +21.9 ps
     - ``xmax_q`` to ``extent_q`` (24 cells), the span compare
   * - ingest
     - 2,276
     - 7
     - +23.0 ps
     - ``s1_v`` to ``s2_u2v`` (18 cells), a sum product
   * - solver engine
     - 2,586
     - 4
     - +24.9 ps
     - ``best_row_q`` to ``op_q`` (20 cells), the op generator
   * - other units
     - 3,159
     - 0
     - +47.0 ps or more
     -

Every path closed with sizing and the flow's choice of threshold voltage, at
9.7% SLVT cells against the limit of 28%. The path that bound full12
(``hypothesis_q`` to ``lid_saturated_q``, 23 cells) no longer leads. No unit
needs an RTL change for timing, so release 1.3 adds no pipeline stage:

* The lanes keep 9 of 9 cycles from point read to inlier count
  (``make check-latency``), with the decision at edge 8 and the count at edge 9.
* The solver keeps 198 cycles a hypothesis against the budget of 200
  (``make check-solver``), so lane counts 3 to 5 keep their latency limits.
  The workload run of the 1.3 RTL measures 18,763 cycles at four lanes, and
  builds with ``NUM_LANES`` set gave 24,770 at three and 15,857 at five lanes,
  against limits of 25,525, 20,000 and 16,684, the figures of release 1.0. The budget of section Latency budget is
  counted in cycles and does not change.
* The stall stays one register. ``stall_q`` reaches the 50 broadcast and
  pass-control registers through their enables and the lane registers through
  the enables of the four lane gates, in the next cycle and with no timing
  exception. Its worst path in trial13, through the hypothesis SRAM arbitration into the
  register block's window state, had +88.5 ps of setup slack.

The margins are thin, so the flow keeps its repair and hold margins and any
last violation is mended by a scripted ECO stage on the routed database.

Synthesis at 800 ps sizes the logic up before placement. The first layout of
the 1.3 RTL built so (run full13) started at 55.3% utilization, above the 54%
that sized the outline (``make check-util`` allows 54.5%). Synthesis therefore
keeps release 1.2's clock of 889 ps, which starts the netlist at 54.4%, and the
repair after placement and after the clock tree takes it to 800 ps (run
t13b).

SRAM paths and the clock tree
-----------------------------

The macro access stays at 218 ps in the typical-only view with its 10%
derate. ``scripts/macro_clocks.py`` on run trial13 gave the figures below at SS.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - SRAM (run trial13)
     - Macro clock, SS
     - Input setup slack
     - Read setup slack
     - Enable setup slack
     - Input hold slack, FF
   * - raw bank 0
     - 294.4 ps
     - +101.9 ps
     - +254.6 ps
     - +226.6 ps
     - +25.7 ps
   * - raw bank 1
     - 289.4 ps
     - +133.6 ps
     - +260.7 ps
     - +232.8 ps
     - +26.3 ps
   * - raw bank 2
     - 287.3 ps
     - +50.6 ps
     - +334.2 ps
     - +153.4 ps
     - +27.7 ps
   * - raw bank 3
     - 286.7 ps
     - +259.5 ps
     - +329.9 ps
     - +150.6 ps
     - +28.9 ps
   * - compacted bank 0
     - 281.2 ps
     - +131.0 ps
     - +181.5 ps
     - +175.8 ps
     - +32.4 ps
   * - compacted bank 1
     - 280.9 ps
     - +20.4 ps
     - +183.6 ps
     - +189.3 ps
     - +33.0 ps
   * - compacted bank 2
     - 305.7 ps
     - +92.7 ps
     - +181.7 ps
     - +202.3 ps
     - +30.6 ps
   * - compacted bank 3
     - 306.0 ps
     - +58.0 ps
     - +188.5 ps
     - +155.6 ps
     - +24.2 ps
   * - hypothesis SRAM
     - 304.8 ps
     - +57.9 ps
     - +148.3 ps
     - +162.8 ps
     - +29.3 ps

The worst input slack moved from +94.2 ps in full12 to +20.4 ps at compacted bank 1, in
line with the 89 ps of period taken away, and the hold buffers on the macro
inputs (912 in full12) stay, because at FF the gated macro clock arrives after
the launching registers. The tree keeps its insertion-delay target of 270 ps,
and trial13 measured 261 ps at the port registers. The port skew bar falls to 5% of
800 ps (40 ps), and trial13 measured 14.7 ps. Each SRAM's gated branch stays a copy
of the nearest register leaf buffer followed by its gate, so the macro clock
arrives with the registers that launch and capture it (table above).

The port paths keep their budgets in picoseconds, so each loses the 89 ps of
period on the inside of the block. Run trial13 gave these worst setup slacks at SS
(``scripts/unit_slack.py``), with every hold slack at FF at +10.5 ps or more:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports (run trial13)
     - Budget
     - Setup slack
   * - point stream in
     - 311 ps
     - +62.7 ps
   * - result stream in (``res_tready``)
     - 311 ps
     - +91.3 ps
   * - point stream out (``pt_tready``)
     - 356 ps
     - +260.4 ps
   * - result stream out
     - 356 ps
     - +175.8 ps
   * - interrupt
     - 445 ps
     - +170.4 ps
   * - AXI4-Lite in and out, at 1,600 ps
     - 978 ps
     - +219.2 ps
   * - ``rst_n`` and ``axil_rst_n``
     - 400 and 800 ps
     - +148.0 ps

Idle clock gates
----------------

Run idle1 measured 30.59 mW at 889 ps with no frame in progress. Of the
10.6 mW above the locked macro power, the lanes' registers took 3.18 mW, the
solver engine's 1.77 mW, the solver's frame registers 0.36 mW and the clock
tree 2.94 mW, because all of them were clocked at every edge. Release 1.3 adds
three gates, each an ``ete_clock_gate`` with ``scan_en`` as test enable:

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Gate
     - Registers
     - Enable
     - Open on the workload
   * - lane gates ``u_pass_ctrl.g_lane[n].u_lane.u_clock_gate`` (changed)
     - 2,328
     - ``~stall_q`` and (pass controller in ``RUN`` or ``DRAIN``, or
       ``lane_load``), or ``rst``
     - 87.2% of edges
   * - ``u_solver.u_seq.u_engine_gate`` (new)
     - 1,293
     - frame state ``FRAME_LID``, ``FRAME_DECIDE`` or ``FRAME_HYPOTHESES``,
       or sums accepted, or ``rst``
     - 66.5% of edges
   * - ``u_solver.u_frame_gate`` (new)
     - 263
     - frame state not ``FRAME_IDLE``, or ``sum_valid``, or ``rst``
     - 72.0% of edges

The open fractions are counted on the 1.2 RTL's workload run from the states
that form each enable. None of the gates costs a cycle. The lanes hold from
the end of a pass's drain, when the last count has landed and every stage valid
is low, through the score writes and the wait for the next hypotheses. The
engine is idle with its pipelines drained through compaction, in
``FRAME_END`` and between frames, and nothing starts it there. Between frames
all three gates are closed.

The ingest and compaction control registers (0.10 and 0.07 mW idle) and the
selection and pass-control registers (0.20 and 0.15 mW) stay ungated, since a
gate there would save less than 0.3 mW in all. The register block runs on
``axil_clk`` and must answer accesses at any time.

Power at 1.25 GHz
-----------------

The estimate starts from run trial13's power report at 800 ps, which already
carries the faster layout, and takes away each gate's share: the register
clock energy of its registers times the fraction of edges at which it is
closed, and the clock tree's power in proportion to its share of the 7,978
registers, for the leaf buffers behind it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Workload
     - Idle
     - Note
   * - 1.2 at 889 ps (full12, idle1)
     - 40.61 mW
     - 30.59 mW
     - measured
   * - 1.2 scaled to 800 ps, locked macro power and leakage held
     - 42.8 mW
     - 31.6 mW
     - estimate
   * - 1.2 RTL laid out at 800 ps (run trial13)
     - 43.53 mW
     - 31.99 mW
     - measured
   * - lane gates
     - -0.76 mW
     - -4.62 mW
     - estimate
   * - engine gate
     - -0.92 mW
     - -2.57 mW
     - estimate
   * - frame gate
     - -0.14 mW
     - -0.52 mW
     - estimate
   * - release 1.3, plan
     - 41.7 mW
     - 24.3 mW
     -

The project's own sign-off configuration holds ``power_mw`` on the workload to
at most 42.2 mW and idle power to at most 24.8 mW, the plan's figures with
0.5 mW each for the estimate of the leaf buffers and the gates' own power. Both
lie within the release's caps of 45 and 30.6 mW. The idle window is given in
cycles, from cycle 23 to cycle 855 of the register run after its reset, which
ends before the run's first beat at any period; at 800 ps that is 18.4 to
684 ns.

Tests of the changes
--------------------

* The locked testbench sees each gate through the function. A lane gate that
  closed too early loses counts, and an engine gate that missed a start or a
  draw hangs the solver or changes a result.
* ``make check-clock-gates`` holds the changed lane gates and both new gates to
  section Clock gates, open at exactly the stated edges, in every testbench
  run. It is seen to fail on a fault patch for each gate.
* ``make check-latency`` and ``make check-solver`` hold the 9 cycles and the
  198 cycles, and the workload run the latency limit.
* The scan shift check and the four-state run cover the new gates in shift
  mode and after reset.


Spare cells
===========

Release 1.4 implements the frozen 1.3 RTL again with spare cells in the base
layers, so that a later fix needs new metal and via masks only. Function,
ports, pins, outline, clocks and targets are those of release 1.3. The spares
are made by the flow (``flow/spares.tcl``), not by the RTL.

What a late change needs
------------------------

The cluster mix follows the changes that this block has needed or is likely to
need.

* A register-map or interrupt change. The blink interrupt of release 1.1 took
  34 gates and 4 scan flops, two on each clock, mostly 2-input NAND, NOR and
  AND-OR terms of a write decode and a read select, and sign-off counted 138
  nets rerouted, added or removed.
* A changed compare or select in a control path. The kit has no mux cell, so a
  2-to-1 select is an ``AO22`` or an ``AOI22`` with an inverter, and an
  equality bit is an ``XOR2``.
* A hold or setup fix on a single path: a buffer for delay or for drive.

Cluster contents
----------------

A cluster holds 13 gates and its flops. Grid clusters stand among the core's
800 ps paths, so their logic is LVT. The register clusters serve ``axil_clk``
logic at 1,600 ps and the short interrupt paths, so RVT is enough there. The
``BUFx2`` is RVT everywhere, because a hold fix wants its delay.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Cell
     - Per cluster
     - Vt, grid
     - Vt, register
     - Use
   * - ``NAND2x1``
     - 2
     - L
     - R
     - decode terms, AND with an inverter
   * - ``NOR2x1``
     - 2
     - L
     - R
     - OR terms, enables
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - L
     - R
     - set and clear terms of a pending bit
   * - ``AOI22x1``, ``AO22x1``
     - 1 each
     - L
     - R
     - 2-to-1 select of read data or a next state
   * - ``XOR2x1``
     - 1
     - L
     - R
     - compare bit, polarity change
   * - ``INVx2``
     - 2
     - L
     - R
     - polarity
   * - ``BUFx2``
     - 1
     - R
     - R
     - hold delay
   * - ``BUFx4``
     - 1
     - L
     - R
     - drive on a long net
   * - ``SDFHx1``, on ``clk``
     - 2
     - R
     - R
     - new register
   * - ``SDFHx1``, on ``axil_clk``
     - none
     - 
     - 3
     - new register-block register
   * - ``TIELOx1``
     - 2
     - R
     - R
     - ties the cluster's inputs

How many and where
------------------

Grid clusters stand on an 18 um grid over the core, starting 9 um in from its
corner. A grid point that falls in a keep-out moves to the nearest free point
within 8 um, and is dropped if there is none. The keep-outs are each macro
with 3 um around it (its 2 um halo has no rows) and, beside each SRAM clock
pin, 12 um to either side and 3 um above and below, where the SRAM clock gate
and its feed buffer stand (4 and 7 um out from the pin).

The register block is the only ``axil_clk`` logic, and it lies in several
groups, the AXI4-Lite port registers along the west edge among them. A
register cluster goes to the mean place of each of the four 10 um squares that
hold most ``axil_clk`` flops after global placement, and one more to the
interrupt register (``u_csr.irq_pending``). A grid cluster is added at the
selector's mean place. Spare flops on ``axil_clk`` stand only in the register
clusters, so that its tree does not spread over the die.

The figures below are from the layout of run final14 (``scripts/spare_report.py``).

.. include:: ../runs/r14_spares_table.rst

That is 56 clusters, 1.65% of the cell area. The largest distance from any
register to the nearest spare of each gate kind is 18.7 to 20.5 um. The
interrupt register has two register clusters within 10 um (``spare_i0`` and
``spare_r0``), with 13 gates, 2 ``clk`` flops and 3 ``axil_clk`` flops each.
The 34 gates of the 1.1 change would have needed those two and a few grid
clusters beside them. The eighth spare ``axil_clk`` flop is 29.9 um from the
register block's mean place, but 83 um from the AXI4-Lite port registers on
the west edge, the smallest of its four groups. Spare cells cost 0.53 mW on
the workload at TT, nearly all of it the clock pins of the 127 spare flops
and the tree that reaches them (run record of release 1.4).

How they stand in the base
--------------------------

* Every gate input and every flop ``D`` is tied low by a ``TIELOx1`` of its
  own cluster, with at most 16 inputs on one tie, so that a metal change can
  free any single input. Outputs are left open.
* Gates and ties are marked dont_touch when they are created, right after
  global placement. Repair and the scan-order clean-up, which removes buffers
  and inverters with open outputs, then keep them. The tie nets are dont_touch
  too. An ECO clears the flag on the spares it uses.
* Spare flops are ``SDFHx1_ASAP7_75t_R`` on the clock port's net before the
  tree is built, so the tree builder puts them on ungated leaves and balances
  the tree with them. Their scan enable is the net of the nearest scan flop.
  They are stitched into the eight chains with the other flops, by place and
  then by leaf, and the chain lengths stay balanced.
* A spare flop is not marked dont_touch, because the tree builder stops on a
  sink that may not be touched (sign-off command help, section closing, ECOs).
* The starting utilization stays at 54.35%, because the spares enter after
  global placement. The final utilization is 59.29% (run final14).


Release 1.4.1: overflow interrupt
---------------------------------

Release 1.4.1 adds the overflow interrupt of *Getxo-ETE Interface*, section
Interrupt, and raises the ID revision to 3. It changes no port, clock, mode,
outline or budget. It is made as a metal-only ECO on the routed database of
release 1.4: only spare cells are used, no cell is added, removed, moved or
resized, the fill stays, and every base layer is that of 1.4. The 1.4 RTL and
scripts stay as they are, so ``make`` still rebuilds the 1.4 layout. The RTL
and testbench changes are the patch ``eco/overflow_interrupt.patch``, which
the build applies to a copy of the sources.

New registers, all in ``ete_csr``:

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 42

   * - Register
     - Clock
     - Reset
     - Function
   * - ``overflow_irq_enable``
     - ``axil_clk``
     - register side, 0
     - IRQ_ENABLE[2]
   * - ``overflow_irq_clear``
     - ``axil_clk``
     - register side, 0
     - one-cycle W1C request for IRQ_STATUS[2]
   * - ``overflow_clear_seen``
     - ``clk``
     - core, 0
     - previous request, so that a request clears once
   * - ``overflow_pending``
     - ``clk``
     - core, 0
     - IRQ_STATUS[2], set by ``result_event`` AND ``result_overflow``

The new bit mirrors the blink bit register for register, so it inherits its
crossings: the request and the enable cross from ``axil_clk`` into ``clk``
and overflow pending crosses back into the read data, all between the two
related clocks and fully timed. Three existing registers change their next
state: ``irq`` (the overflow term), ``s_axil_rdata[2]`` (the two new fields)
and ``s_axil_rdata[0]`` (bit 0 of the ID).

Cones and spares
~~~~~~~~~~~~~~~~

The ECO stage synthesizes the patched sources and compares the new netlist
with the 1.4 netlist by random simulation, which must show exactly the seven
registers above as changed or new. It copies the fan-in cones of those
registers and takes every net that the layout already has with the same
function, proved by an exhaustive run over both supports. That leaves 25 gates
to build and 41 existing nets to read. 10 gates of the old cones of ``irq``,
``s_axil_rdata[0]`` and ``s_axil_rdata[2]`` no longer reach a register or a
port, 3 of them without a load. They stay in place, unused, because no cell
may be removed.

The 25 gates are the synthesis netlist's choice of cells, most of which no
spare has. Synthesis maps the cones again with only the spare kinds allowed
(NAND2, NOR2, AOI21, OAI21, AOI22, AO22, XOR2, INV, BUF), which gives 41 gates:
11 NOR2, 8 AO22, 8 INV, 7 NAND2 and 7 AOI21. Each gate and new flop then takes
the nearest free spare of its kind, flops first, at the mean place of what it
connects to, and each is moved again to the free spare nearest to its
connections once all stand. A violation that the router leaves is charged to
the spares in use within 1 um of it, and the assignment is made again without
them, up to three times. In run eco141 the first attempt left three
violations between two cone inputs at the pins of ``spare_g0203_ao22x1_0``,
and the second, without that AO22 and the inverter beside it, routed clean.
The table gives the spares that the second attempt took and the distance of
each from the mean place of its connections.

.. include:: ../runs/r141_spares_table.rst

The cones draw on eleven clusters, those beside the interrupt register
(``spare_i0``) and the register block (``spare_r0``, ``spare_r2``,
``spare_r3``) first. The AO22 and AOI21 spares, one of each per cluster, run
out first, so the last of them come from grid clusters up to 17.5 um from
their connections. The next base should hold two AO22 and two AOI21 in each
register cluster.

Wiring
~~~~~~

Each connection frees one input of a spare from its cluster's tie net, so the
tie nets that lose a pin are routed again with the rest. The change touches
113 nets: 41 new nets (the outputs of the spares in use), 46 existing nets
that gain or lose a pin (cone inputs read by spares, and the data inputs of the
three changed registers), 22 tie nets and the 4 scan nets that leave the used
spare flops, which now also drive logic. Only these nets lose their wires.
They are routed in a scratch session in which every other net is special
wiring with its shapes as they are, so the router can neither move nor rip up
a neighbour or a clock trunk. The routed nets are then spliced into the
edited database. The new wiring lies on M2 to M7 with vias V1 to V6, and uses
M1 only under the pin vias, so the base layers, M8, M9 and their vias do not
change. The goals bound the nets rerouted at 130, which is the 113 of run
eco141 with room for another assignment after a router violation.

Scan and clock
~~~~~~~~~~~~~~

The used spare flops are already on ungated leaves of their clocks and in the
scan chains, so the trees and the chains do not change. In shift mode a used
flop still takes its scan input. Its ``QN`` now drives logic as well as the
next flop's scan input.

Timing
~~~~~~

Before routing, with placement parasitics on the new nets, every path
through a used spare has at least 74 ps of setup slack at SS and 17.9 ps of
hold slack at FF. The new paths are short, since all their spares stand within
17.5 um of what they connect to. Sign-off judges the routed result. Several of
the existing nets that a spare now reads are driven by small inverters, so the
slew on them must also be read after routing: the worst is ``_017395_``, whose
slew at SS rises from 133 to 278 ps, against the library's 320 ps (design
review, case 87).

Equivalence
~~~~~~~~~~~

Sign-off's equivalence check of the ECO configuration compares the ECO
netlist with the synthesized patched sources, register by register. The check
handles renamed registers, so the used spare flops keep their spare names. The base layers are compared with the 1.4 DEF by
the frozen check, which must find no cell added, removed, moved or resized.

Release 1.4.2: ready outputs at reset entry
-------------------------------------------

Release 1.4.2 makes every ready output fall at the edge that first samples its
domain's reset input low (*Getxo-ETE Interface*, section Resets). Up to 1.4.1
the ready registers were cleared only by the registered reset, one edge later,
so a beat or AXI4-Lite request offered in that cycle was taken and then lost.
The change is the patch ``eco/ready_reset.patch``, applied after the 1.4.1
patch. The top passes the inverted reset inputs, the next states of ``rst``
and ``axil_rst``, to ``ete_ingest`` and ``ete_csr``, where they clear the next
state of four registers:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Register
     - Clock
     - Next state
   * - ``tready_q`` (``pt_tready``)
     - ``clk``
     - as before, AND ``rst_n``
   * - ``s_axil_awready``
     - ``axil_clk``
     - as before, AND ``axil_rst_n``
   * - ``s_axil_wready``
     - ``axil_clk``
     - as before, AND ``axil_rst_n``
   * - ``s_axil_arready``
     - ``axil_clk``
     - as before, AND ``axil_rst_n``

No register, port, clock, mode, outline or budget is added, and the ID stays
0x4554_4503, because the register map does not change. The reset inputs now
also reach these four registers within their clock's cycle, inside the reset
budgets of half a period (section Speed grade).

The release is a metal-only ECO on the routed database of release 1.4, made
with both patches, as section Release 1.4.1 describes. The change lists are
``eco/overflow_interrupt.txt`` and ``eco/ready_reset.txt``. Synthesis names
the three AXI4-Lite ready registers after another cell kind than in the 1.4
netlist, and the list gives their layout names. The cone stage tries each
changed register's next state as the layout's own next state behind one AND
or OR gate with a net that the layout has, proved by an exhaustive run over
the union of the supports (at most 22 inputs). All four ready registers pass
that test, with the buffered reset inputs as the second input, so each takes a
NAND2 and an INV from the spares and its old cone stays in use. An input port
is read through the layout's net of equal function, here its port buffer's
output. The overflow cones are mapped again together with the ready gates, and
they take 29 of the 45 spares that release 1.4.1 used.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change size (runs eco141, eco142)
     - 1.4.1
     - 1.4.2
   * - gates to build before mapping, overflow cones and ready gates
     - 25
     - 25 and 4
   * - spare gates and flops in use
     - 41 and 4
     - 50 and 4
   * - nets touched: new, existing, tie, scan
     - 41, 46, 22, 4
     - 50, 55, 25, 4
   * - nets touched in all
     - 113
     - 134

The table gives the spares of run eco142 and the distance of each from the
mean place of its connections. The ready gates take grid spares up to 11.6 um
away, because the register clusters' NAND2 and INV spares go to the overflow
cones first.

.. include:: ../runs/r142_spares_table.rst

The goals bound the nets touched at 155, the 134 of run eco142 with room for
another assignment after a router violation.


Power grid and clock tree
=========================

Signals route on M2 to M7, and M1 is used only for pin access. The grid is
built by ``flow/pdn.tcl`` as below. M8 and M9 carry only power, and the M9
straps are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Note
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - on the cell rows
   * - M5
     - core straps
     - 0.12
     - 5.4
     - joined to M2 directly
   * - M6
     - core straps
     - 0.288
     - 5.4
     -
   * - M7
     - core straps
     - 0.544
     - 21.6
     - via cuts spread to 0.078 um
   * - M8
     - core straps
     - 1.6
     - 20.0
     -
   * - M9
     - core straps, supply pins
     - 1.6
     - 20.0
     - via cuts spread to 0.114 um
   * - M5 over each SRAM
     - SRAM straps
     - 0.12
     - 2.7
     - across the macro's M4 supply bars, joined to M6

The stock via arrays from M6 to M7 and from M8 to M9 break the kit's spacing
rules, so their cuts are spread out. The platform gives M8 and M9 no
resistance, and the final report sets them from the extraction rules so that
the drop analysis can run.

Static IR drop is judged at the typical corner with all SRAMs read in each
cycle, at 2 mW for a 256x32 and 4 mW for the 256x128. The limit of 3% applies
to each rail.

Both clocks enter at the south edge. The tree is built by the flow's stock
clock-tree step, with two changes.

* Before the tree is built, ``flow/cts_pre.tcl`` takes the nine SRAM clock
  gates off the tree, makes each an ``ICGx8DC_ASAP7_75t_R`` and places it 4 um
  from its macro's clock pin (release 1.2; in 1.0 and 1.1 the macro clock pins
  themselves came off). The tree builder would otherwise give the SRAMs a tree
  of their own, clocked well ahead of the registers.
* After the tree is built, ``flow/cts_post.tcl`` finds for each SRAM the
  nearest register on its old clock and copies that register's leaf buffer.
  The copy drives only the SRAM's gate, so the gate's 5.6 fF clock pin loads
  no tree net (section Power). Up to release 1.3 the copy was fed from the net
  of the leaf buffer and placed beside the gate. Release 1.4 schedules each
  branch against the registers that launch into its SRAM, as given below, and
  places the copy beside the driver of the net it taps. The same script then
  reads the constraints again, because the port budgets count from the mean
  clock arrival, and repairs setup and then hold (10 ps margin).

Before the SRAM branches are tapped, the same script holds ``clk`` to an insertion-delay
target of 270 ps (mean arrival at the registers at the slow corner), which is
what the register tree reaches unaided, and stops the stage if ``clk`` is more
than 20 ps over it. It then pads the ``axil_clk`` root with BUFx4 buffers,
measuring after each, until ``axil_clk`` arrives within half a buffer delay of
``clk``. Four buffers were needed in run full5. The paths between the two
edge-aligned clocks then need little hold repair (run record "Insertion-delay
target and axil_clk balance"). Sign-off measured the tree as follows in run
full5.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - ``clk`` latency, mean at the port registers, SS
     - 254.9 ps
   * - ``axil_clk`` latency, mean at the port registers, SS
     - 263.2 ps
   * - clock skew
     - 41.0 ps
   * - port skew, ``clk`` at SS
     - 31.7 ps
   * - worst slew at a clock pin, TT
     - 31.1 ps

Synthesis maps to RVT and LVT cells, and repair may use SLVT within the 28%
limit. The final layout has 10.3% SLVT cells (run checks5).


SRAM branches (1.4)
-------------------

The SRAM views give one hold requirement, a flat 50 ps on every input in the
typical view, and the cell derate scales only delays, so the 50 ps holds in
full at the fast corner. With the gate fed from a register leaf, the SRAM clock
arrived 24 to 32 ps after its launch registers at FF, so an SRAM input needed
95 to 115 ps of data delay, and hold repair put 1,190 of its 1,619 buffers on
SRAM inputs (run final13). The worst setup path, into compacted bank 1, had 11
of them among its 17 cells.

Release 1.4 therefore walks, for each SRAM, from the net above its register
leaf up through the tree's buffers to the clock root. The launch registers are
the registers and macros that reach the SRAM's inputs through logic alone. At
each step all branches that are still late are tapped one net higher, and a
branch stays at the first net from which its SRAM clock arrives at FF no later
than the mean arrival of its launch registers. A tap is kept only when setup
into the SRAM inputs keeps 30 ps and the gate's enable keeps its setup at the
slow corner, before any repair; otherwise the branch steps one net down. All
figures come from placement parasitics at this stage.

The four raw-bank buffers hung on a BUFx2 branch net that the tree builder had
sized for three leaves of 29 registers. Placed beside their gates, they added
four pins and about 70 um of wire to that net, and its registers, the ingest
port registers among them, arrived 27 to 31 ps late (port skew 30.5 ps at SS
in run final13, against 40). The buffers now stand beside the tap's driver
and carry the long wire themselves.


Derivative W64 (1.5)
====================

Release 1.5 is a derivative of release 1.4.1, named ``getxo_ete_w64``, whose
raw and compacted point buffers are built from two ``fakeram_256x64`` macros
each (16.72 x 42.0 um, the family of the hypothesis SRAM, no write mask) in
place of four ``fakeram7_256x32`` macros. A 64-bit word holds the two points of
one stream beat. The block then has five macros instead of nine, four SRAM
clock gates and branches fewer, and fewer macro clock edges for the same work.

Function, ports, register map, ID, clocks, modes, latency bound and budgets are
those of release 1.4.1, and software cannot tell the two apart, except in the
window contents that the interface leaves undefined (case 104 of the design
review). The outline,
the pins and every pin position are those of release 1.4, so the derivative is
a drop-in for the base in the chip. The RTL top stays ``getxo_ete``, so the
testbench of release 1.4.1 runs on it unchanged. Its views name the cell
``getxo_ete_w64``, so that a chip library can hold both.

Sources
-------

The derivative is built from the RTL of release 1.4.1 (the 1.4 RTL with the
overflow-interrupt patch applied) with the files below replaced. Nothing in
the base's sources, constraints or layout scripts changes behaviour, so
releases 1.4 and 1.4.1 still rebuild byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Derivative file
     - Reason
   * - ``w64/rtl/ete_point_buffer.sv``
     - same ports as the base's point buffer, two 64-bit macros, the held
       and pair registers below
   * - ``w64/rtl/ete_sram_256x64.sv``
     - wrapper of ``fakeram_256x64`` behind its own clock gate, in place of
       ``ete_sram_256x32``
   * - ``w64/constraints/getxo_ete_func.sdc``, ``..._shift.sdc``
     - the 10% derate names the macros, so it names ``fakeram_256x64``
   * - ``w64/flow/config.mk``, ``w64/flow/floorplan.tcl``
     - the macro list for the flow and the new macro row
   * - ``w64/design.json``
     - its own files, the macros ``fakeram_256x64`` and ``fakeram_256x128``,
       and the added window run
   * - ``tests/models/fakeram_256x64.sv``
     - behavioural model of the new macro, with the rules of the locked models
   * - ``w64/cases/``
     - a window set with odd survivor counts, written by the reference model
   * - ``w64/tb/clock_gates_tb.sv``, ``w64/tb/sram_reads_tb.sv``
     - the own monitors of the clock gates and SRAM reads, which name the
       banks, with the derivative's gate table and read sources

The layout scripts that read the macros' views take the macro list from the
flow configuration. The base keeps its own list, and its scripts give it the
same commands as before.

Where a point lives
-------------------

Point i of a buffer lives in macro (i div 2) mod 2, at word i div 4, in the low
half (bits 31:0) when i is even and in the high half (bits 63:32) when i is
odd. The macros are the instances ``u_bank0`` and ``u_bank1`` of the buffer.
Consecutive pairs alternate between the macros, as the banks of the base
alternate between points, so a sequential reader touches each macro every
other pair.

The kit macro writes all 64 bits, so a point can only be written together
with its partner. The buffer keeps two registers of its own for that:

* The held register (``held_data_q``, with ``held_index_q`` and
  ``held_valid_q``) takes every point written on port 0 with an even index.
  Written alone, such a point does not access a macro. The next write of the
  odd partner writes both halves, its own data high and the held point low. The held
  register keeps its point after that, until the next even write.
* The pair register (``pair_data_q``, with ``pair_index_q`` and
  ``pair_valid_q``) takes the high half of every word that port A reads from a
  macro. The index and the valid bit are set at the edge of the access, and
  the data is taken at the edge after it, while the macro output still holds
  the word. A read on port A of the odd point of that word, from the cycle
  after the access on, is served from the pair register without a macro
  access, and its data is there when it returns. A word write clears
  ``pair_valid_q``, unless port A accesses a macro at the same edge, which then
  sets it for its own word.

The core reset clears both valid bits. The macros keep their words, and the
contents of both buffers are undefined after a reset, as the interface says.
A read on any port of the point in the held register is served from the held
register. Served from either register, a read returns its data in the cycle
after the read, exactly as a macro read, so no reader can tell the sources
apart. A read is never served from the held register in a cycle in which that
register takes a new point, and a read on port A is never served from the pair
register in a cycle in which the macro of that word is written. It then waits
or loses as it would against a write to its macro.

Writes per buffer:

* Raw buffer. Ingest writes both points of a beat in one cycle, on ports 0 and
  1, at indices 2k and 2k + 1. This is one write of word k div 2 of macro
  k mod 2, with port 1's point high. The held register takes the even point as
  well, so a raw read of it is served there.
* Compacted buffer. Compaction writes one survivor per cycle at most on port
  0, in index order from 0. An even survivor goes to the held register, and
  the odd survivor after it writes the pair. The last survivor of an odd count
  N stays in the held register only. It is served to every read from there
  until compaction of the next frame writes its survivor 0, which is the time
  at which the interface lets point N - 1 change. A frame with no survivor
  writes nothing and leaves the held register as it was.

A single write of an odd point must follow the write of its even partner, as
both writers do. The buffer does not check it.

Port arbitration
----------------

Each macro is arbitrated on its own. A write wins, then port B (solver
samples), then port A (broadcast or compaction reads), then port C (point
window). A read that the held or pair register serves needs no macro. A read on
port A or B that loses its macro gets no valid, as in the base, and port C is
granted only when it is served. The gate of each macro is open at exactly the
edges at which that macro is accessed.

The cases of section Ownership by phase and of the stall, worked through the
new buffer:

* Receiving, lid solves and compaction. Ingest writes only after compaction
  has read the raw buffer, and compaction reads only a filled buffer, so raw
  writes and reads never meet. Compaction reads every point in order. The even
  point of each pair accesses its macro and loads the pair register, and the
  odd point is served from the pair register the next cycle. Every raw read is
  valid, as before.
* Compaction writes while the window reads the compacted buffer. The window
  read waits for a cycle in which its macro is not written, or, for the held
  point, in which the held register takes no new point. It returns the old or
  the new point, as the interface allows.
* Hypotheses and scoring. The compacted buffer is not written. The broadcast
  reads the points of each pass in order, one macro access per pair. In a
  stall cycle port A reads nothing, and the solver's sample read takes its
  macro or the held register. The word that the broadcast read at the edge
  that starts the stall is on port A's data during the stall cycle, from the
  macro or from one of the two registers, and the skid register in the pass
  controller catches it there as before. The pair register loads at the edge
  after the broadcast's access, before the sample read can change the macro's
  output, so the odd point after a stall is still served from it.
* A sample read of the held point (the last survivor of an odd count) is
  served from the held register and needs no macro.
* Selection and output. Only the window reads the compacted buffer.

Accesses and power
------------------

The workload run (three frames of 1,024 survivors) requests the macros as
below. The base's figures are those of section SRAM accesses.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Macros
     - Base (all banks)
     - W64 (both macros)
     - Change
   * - raw buffer
     - 6,144
     - 3,072
     - one write per beat, one read per pair
   * - compacted buffer
     - 53,184
     - 27,072
     - one write and one broadcast read per pair, the 960 sample reads as
       before
   * - hypothesis SRAM
     - 576
     - 576
     - none
   * - all
     - 59,904
     - 30,720
     - 29,184 fewer edges, each macro open about 24% of the cycles or less

Three of the workload's sample reads fall on point 1,022 while it is in the
held register and need no macro, so the compacted buffer's count comes out at
27,069 (design review, case 96).

Every macro of the kit burns 2.69 pJ of Liberty clock energy for each clock
edge and 0.129 mW of leakage, and the locked figure of the four new macros
(4 mW each) equals that of the eight that they replace. The estimate against
release 1.4.1 (run eco141, 41.73 mW on the workload) is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Workload
     - Idle
   * - Release 1.4.1 (runs eco141 and idle141)
     - 41.73 mW
     - 23.98 mW
   * - 29,184 macro clock edges fewer over 56,946 cycles at 800 ps
     - -1.72 mW
     - 0
   * - leakage of four macros
     - -0.52 mW
     - -0.52 mW
   * - four SRAM gates and branch buffers fewer
     - -0.03 mW
     - -0.02 mW
   * - held and pair registers, tags and read selects
     - +0.10 mW
     - +0.06 mW
   * - estimate
     - 39.56 mW
     - 23.50 mW

The held and pair registers stand behind gates of their own
(``u_held_gate``, ``u_pair_gate``), so their 32-bit data costs clock energy
only when it loads. The row for them is the least certain, so the
configuration holds ``power_mw`` to 40.0 mW on the workload and the idle
configuration to 23.78 mW, the estimates' upper ends with 0.44 and 0.28 mW for
that row. Both are below release 1.4.1's figures.

Latency and the broadcast
-------------------------

The broadcast pipeline keeps its nine stages. Port A's data comes from a
macro, the held register or the pair register through one select, which
replaces the base's 4-to-1 bank select, so no register is added between the
read and the inlier count (9 of 9 cycles, as before). Every raw read and every
sample read is still valid at its first try, so compaction, the solver and the
passes keep their cycle counts. The workload latency stays at 18,763 cycles
(limit 20,000). The solver reads its five samples from two macros instead of
four. A sample read and the broadcast never fall in one cycle, because the
stall takes that cycle, so the count of stalls does not change.

A window read waits about as long as in the base. The broadcast takes each
macro one cycle in four, as it took each bank.

Floorplan
---------

The outline is the base's (182.28 x 121.53 um, core 176.20 x 117.18 um), and
every pin stands at its 1.4 position, by the same pin script. The LEF view then
differs from 1.4's only in its obstructions. The macros take 4 x 16.72 x 42.0 +
1,404.5 = 4,213.4 um², exactly the base's area. The starting utilization
therefore moves only with the synthesized cell area, and must stay at 54.5% or
below, by the same check: the cells may take up to 7,039 um², 31 um² above the
base's 54.35%.

The first synthesis of the derivative at the base's 889 ps gave 7,084 um² of
cells (54.71%), because the held and pair registers, their indices and the read
selects add 176 flip-flops. The derivative is therefore synthesized at 920 ps,
which gives 54.30%. Placement and the clock-tree stage repair the netlist to
800 ps, as they do the base's (section Speed grade). The same layout flow built
from both netlists ended at +13.2 ps (889 ps) and +11.4 ps (920 ps) of setup
slack by the router's own timing, so the slower synthesis costs no closure.

* The raw pair stands at the west end of the north edge, under the point
  stream pins, as raw banks 0 and 1 stood: bank 0 mirrored at x = 3.024 um,
  the 18.036 um channel, bank 1 in R0, ending at x = 54.50 um.
* The compacted pair ends where the base's macro row ended (x = 142.05 um), so
  its broadcast stays as close to the lanes and the hypothesis SRAM:
  compacted bank 0 mirrored at x = 90.57 um, the channel, bank 1 in R0.
* Compaction takes the 36 um between the pairs, ingest stands under the raw
  pair, the lanes under the compacted pair towards the hypothesis SRAM, which
  stays flush with the south-east corner, and the selector beside them.
* Each macro has its own gate, the kit's strongest, placed 4 um from its
  clock pin. Release 1.5 scheduled its branch as in section SRAM branches
  (1.4), and release 1.5.1 as in section SRAM branches (1.5.1).

No placement region is set, as in the base. The picture below shows the
placement of run final15 by unit (``make w64-floorplan-images``). Ingest stands
under the raw pair and compaction between the pairs. The pass controller and
the lanes take the east half, from the compacted pair down to the hypothesis
SRAM, with the selector between them and compaction. The solver takes the
south-west and the south centre, as in the base.

.. image:: floorplan_units_w64.png
   :width: 100%

The held and pair index compares stand in the paths into each macro's address,
chip enable and gate enable. In run final15 the worst input setup at SS is
+70.1 ps at the compacted buffer's second macro and +59.1 ps at the hypothesis
SRAM, the worst gate-enable setup +87.5 ps, and the worst input hold at FF
+18.2 ps (``runs/r15_macro_clocks_final15.rst``).

SRAM branches (1.5.1)
---------------------

The rule of section SRAM branches (1.4) settles each branch where its macro
clock arrives at FF no later than the mean of its launching registers. Hold
asks more. The data must reach a macro input 50 ps (the macro's hold, which
the derates do not scale) plus 8 ps (hold uncertainty) after the macro's late
clock, and the flow repairs to a 10 ps margin. The 5% derates add about 5% of
each clock path below the common point, less the common path's credit, which
came to 19 ps at the worst register of compacted bank 0 in release 1.5. At a
lead of zero such a path needs about 87 ps of data delay, and a write-data
flop with its inverter gives 64 ps. Release 1.5's compacted banks therefore
needed leads of 23 and 21 ps over their worst launching registers and had 5.8
and 8.7 ps (0.8 and 3.6 ps over the mean), and hold repair put 113
buffers on the point-buffer macros' inputs and 77 one logic cell behind them
(run final15, traced in the record of release 1.5.1).

Release 1.5.1 schedules each branch for hold, in the clock-tree stage, with
placement parasitics and both corners loaded, before any repair:

* A branch may tap any net from the one above its nearest register leaf up
  to the clock port, through a branch buffer of ``BUFx4``, ``BUFx6f``,
  ``BUFx8``, ``BUFx12f`` or ``BUFx16f`` (RVT). Every setting is timed once,
  and the settings are sorted by the macro clock's late arrival at FF.
* Hold rule, at FF: a branch takes the latest setting at which every register
  that launches into its macro meets hold with 12 ps of slack. That is the
  flow's 10 ps margin and an allowance of 2 ps, the largest loss of a
  macro's lead over its launching registers from this estimate to sign-off's
  extraction in release 1.5. The timer gives the slack, so the macro's hold,
  the uncertainty, the derates and the common path's credit all count, and the
  lead that each macro needs follows from its own shortest data paths.
* Setup rule, at SS after the stage's setup repair: setup into the macro, its
  gate's enable and the read out of it keep 30 ps. A branch that misses at its
  inputs or enable takes the first later setting whose SS arrival makes up the
  shortfall, and setup repair runs again. Where the two rules conflict the
  setup margin wins and hold repair covers the rest. A miss on the read stops
  the stage, because only an earlier clock helps it.

The setup rule is judged after repair because the address paths, which bind
at SS, gained 5 to 45 ps from that repair to sign-off in release 1.5
(compacted bank 0's address setup from 80.8 to 125.9 ps). The
old rule judged them before repair and stepped the hypothesis SRAM down to a
branch 11.9 ps behind its launching registers.

The rule is the derivative's own. It runs where the flow configuration names
``SRAM_HOLD_ALLOWANCE``, and the base keeps the rule of section SRAM branches
(1.4), so its layouts rebuild byte for byte.

Spares
------

The spare plan is that of section Spare cells, with the correction that
release 1.4.1 showed: every register cluster holds two ``AO22x1`` and two
``AOI21x1`` in place of one, so a change near the interrupt register finds
four of each within its two register clusters. The distances are recomputed
on the derivative's layout by the same report.

Buffer clock gates
------------------

The gate table of section Clock gates holds for the derivative, with the rows
of the buffer banks replaced by those below. A word write is a write on port
0 of an odd index, or on ports 0 and 1 together. A read on port A, B or C of
the point in the held register, or on port A of the point in the pair
register, never goes to a macro, also at an edge at which it waits because
the held register takes a new point.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Gate
     - Registers
     - Open at edge k when
     - Closed (registers hold)
   * - ``u_raw_buffer.u_bank<m>.u_clock_gate`` and
       ``u_compact_buffer.u_bank<m>.u_clock_gate``, m from 0 to 1
     - none (the gated clock is the clock pin of macro m)
     - macro m is accessed at edge k: a word write to it, or a read on port
       A, B or C of a point in it that goes to a macro, whether or not the
       read wins the macro
     - every edge without an access to macro m, also while ``rst`` is high
   * - ``u_raw_buffer.u_held_gate`` and ``u_compact_buffer.u_held_gate``
     - held register (``held_data_q``, ``held_index_q``, ``held_valid_q``)
     - edge k writes an even index on port 0
     - every edge without such a write
   * - ``u_raw_buffer.u_pair_gate`` and ``u_compact_buffer.u_pair_gate``
     - pair data (``pair_data_q``)
     - port A read a word from a macro at edge k - 1 and ``rst`` was low
       there
     - every other edge

The held and pair gates are also open at every edge at which ``rst`` is high,
as every register gate.

Checks
------

The own checks run on the derivative with its memories: the clock-gate check
with its own gate table (five SRAM gates, and the held and pair gates, which
open at exactly the edges at which their data loads and, as every register
gate, at every edge with ``rst`` high), the SRAM-read check (a
read's data taken at the edge after its read, from a macro or from one of the
two registers), macro clocks (5 of 5), the idle gates, pass stalls, interrupt
edges, stall reach, the point read to inlier count (at most 9 cycles), the
solver (at most 200 cycles), the four-state run, the eight scan chains, SLVT
share (at most 28%), floorplan, pin order and utilization. An own check
compares the derivative's LEF pins with those of 1.4 and fails on a moved pin.


Derivative L5 (1.6)
===================

Release 1.6 is a derivative of release 1.4.1, named ``getxo_ete_l5``, with
five scoring lanes in place of four (``NUM_LANES`` at 5, within the range of 3
to 5 that section Targets allows). The fifth lane shortens the passes over
the hypotheses from 16 to 13, and the bench's workload from 18,763 to 15,857
cycles, that is from 15.0 to 12.7 us at 800 ps, so that the result is ready
sooner after a frame's last point.

Function, ports, register map, ID, clocks, modes, budgets and the nine SRAMs
are those of release 1.4.1, and software cannot tell the two apart. The
fifth lane and its share of the pass controller add about 4,900 cells, so the
level has an outline of its own, sized by the rule of section Floorplan from
its own synthesis. The RTL top stays ``getxo_ete``, and the views will name
the cell ``getxo_ete_l5``. The base, its 1.4.1 ECO and the derivative W64 are
built as before.

Sources
-------

The level is built from the RTL of release 1.4.1 (the 1.4 RTL with the
overflow-interrupt patch applied) with the files below added. The RTL differs
from 1.4.1 only in the package, whose ``NUM_LANES`` sets the lane count of the
top, the pass controller and the selector. The RTL top stays ``getxo_ete``,
and the views will name the cell ``getxo_ete_l5`` so that a chip library can
hold it beside the base. ID, register map, ports, result formats and results
are those of release 1.4.1, so software cannot tell the two levels apart.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Level file
     - Reason
   * - ``l5/rtl/ete_pkg.sv``
     - the base's package with ``NUM_LANES`` set to 5, which is the
       definition of the level
   * - ``l5/tb/lanes5.patch``
     - sets the testbench's ``LANES`` to 5, so its ``LATENCY_LIMIT`` is
       3,424 + 66,304/5 = 16,684 cycles in every run of the bench, the window
       runs, mutant runs and gate-level runs included
   * - ``l5/design.json``
     - the 1.4.1 file list and bench runs, with the level's flow
       configuration
   * - ``l5/flow/config.mk``
     - includes the base's flow configuration and sets the level's outline,
       spare clusters and SRAM branch rule
   * - ``flow/spares.tcl``
     - takes a level's own grid clusters (``SPARE_UNIT_CLUSTERS``) and grid
       flops (``SPARE_GRID_FLOPS``); unset for the base and W64, which place
       as before
   * - ``signoff/getxo_ete_l5.toml``, ``signoff/getxo_ete_l5_idle.toml``
     - sign-off of the level on the workload and on idle, with the locked
       latency goal of at most 16,684 cycles
   * - ``l5/l5.mk``
     - ``make l5-src`` writes the patched sources with both changes into the
       level's build folder, and ``make l5-<target>`` runs any target of the
       base there

Five lanes
----------

The pass controller takes ceil(64/5) = 13 passes. Passes 0 to 11 score
hypotheses 5p to 5p + 4, and the last pass scores hypotheses 60 to 63 in
slots 0 to 3. Its slot 4 points past the last hypothesis, at index 64, and
the RTL handles it as below:

* Prefetch. The fetch end is 13 x 5 = 65. At index 64 (bit 6 set) the slot
  is skipped. Its gate opens once and its word register loads zeros, with no
  read of the hypothesis SRAM.
* Scoring. Lane 4 loads ``accepted_q`` = 0 from the zero word. Its inlier
  decision is the AND of the stage valid, ``accepted_q`` and the distance
  window, so it never counts, and its count stays 0 for the whole pass. The
  lane is still clocked through the pass like the others, on zero
  coefficients.
* Score write. In the write phase the slot index is 60 + 4 = 64. Its low six
  bits alias to 0, so its score address would be {parity, 1, 0}, the score
  word of hypothesis 0. The write request is gated by ``slot_exists``, which
  is bit 6 of the slot index inverted, so no request is raised. The slot
  takes its one write cycle with no score write, and ``result_valid`` stays
  low, so the selector never sees lane 4 in that pass. Hypothesis 0's score
  word, written in pass 0, is not touched.

A monitor around the unchanged bench of the level (run l5mon, scratch
testbench, Verilator) followed every scored frame of the 11 bench runs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item (run l5mon, 11 bench runs)
     - Result
   * - frames scored
     - 155, each in 13 passes
   * - results passed to the selector
     - 64 in every frame, in index order
   * - writes of each score word
     - exactly 1 in every frame
   * - slot 4 of the last pass
     - loaded with zeros, count 0, no write request, in 155 of 155 frames
   * - lane gate enables high in a stall cycle
     - 0

The window run also compares score words read through the hypothesis window
with the reference model's, and passes (run l5bench).

Passes and the solver
---------------------

With 1,024 survivors a pass without stalls takes 1,025 cycles of reads (1,024
points and the cycle that ends the run), 8 of drain and one write cycle per slot, which is 1,038
cycles at five lanes and 1,037 at four. Each solved hypothesis adds five
stall cycles for its sample reads, and a score write waits for a cycle
without a solver write. The solver does not depend on the lane count. It
writes a hypothesis every 198 cycles when solved, and it never waits on the
passes.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Workload, per frame (run l5mon)
     - 1.4.1, four lanes
     - L5, five lanes
   * - pass without stalls (cycles)
     - 1,037
     - 1,038
   * - pass while the solver runs (cycles)
     - 1,062 to 1,067
     - 1,063 to 1,068
   * - stall cycles
     - 320
     - 320
   * - first pass loaded, after ``score_start``
     - 794
     - 992
   * - hypothesis 63 written, after ``score_start``
     - 12,511 to 12,671
     - 12,511 to 12,671
   * - scoring done, after ``score_start``
     - 17,687 to 17,688
     - 14,782

The first pass waits for its hypotheses at both lane counts, and it is loaded
3 cycles after the last of them is written. Every later pass must find its
five hypotheses written when the previous pass ends. The solver needs
5 x 198 = 990 cycles for them (1,000 at the budget of 200). A pass in which
it solves five hypotheses takes at least 1,038 + 25 = 1,063 cycles, and the
solver gains 73 cycles a pass on it (63 at the budget). In the workload the
last hypothesis of pass 1 was written 81 cycles before its load and that of
pass 11 826 cycles before, and no pass after the first waited in its load
state (run l5mon). With few survivors a pass is shorter than the solver's
time for five hypotheses, and scoring waits for the solver as it does at
four lanes.

Broadcast and stall
-------------------

Each lane keeps its nine stages. A point read at edge 0 gives its inlier
decision at edge 8 and its count at edge 9 in every one of the five lanes
(9 of 9 cycles, the probe of ``make check-latency`` with its lane count set
to five, run l5lat).

The stall stays one register, ``u_pass_ctrl.stall_q``, in both netlists. It
holds the broadcast registers through ``advance`` and closes every lane gate
through ``gate_enable`` in the next cycle. No timing exception names it. The
stall-reach check of the level's synthesized netlist (``--lanes 5``) passes.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stall reach, synthesized netlist
     - 1.4.1
     - L5
   * - copies of ``stall_q``
     - 1
     - 1
   * - lane registers behind a lane gate that sees it
     - 2,328 (4 x 582)
     - 2,910 (5 x 582)
   * - broadcast registers through the D input
     - 50
     - 50
   * - other pass-control registers through the D input
     - 26
     - 26
   * - clock gates whose enable sees it
     - 10
     - 11
   * - compacted-bank chip enables that see it
     - 4 of 4
     - 4 of 4
   * - cells on the register's output net
     - 9
     - 1 (an ``INVx1`` that drives 6)

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Passes
     - Workload (cycles)
     - At 800 ps
     - Bound
     - Run
   * - 1.4.1, four lanes
     - 16
     - 18,763
     - 15.0 us
     - 20,000
     - eco141
   * - L5, five lanes
     - 13
     - 15,857
     - 12.7 us
     - 16,684
     - l5bench

The bench reports only the worst frame. Per frame, the workload's three
frames take 15,857 cycles each at five lanes and 18,762, 18,762 and 18,763 at
four (run l5mon, counted from the edge that accepts ``pt_tlast`` to the edge
of the second result beat). The 1,075 cycles outside scoring are the same at
both lane counts. The level keeps 827 cycles under its bound. The figure is
that of the five-lane build of run synth1 (section Latency budget).

Size
----

The first synthesis of the level at 889 ps (``make l5-synth``) is compared
below with that of release 1.4.1 (the netlist of run eco141). Cells that carry
no unit name take the unit of the nearest register that they feed, as in the
floorplan pictures. Areas are the synthesis areas in um².

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit (cells / registers / area)
     - 1.4.1
     - L5
     - Difference
   * - ingest
     - 8,851 / 1,139 / 1,195.3
     - 8,965 / 1,139 / 1,207.5
     - +114 / 0 / +12.2
   * - compaction
     - 3,176 / 520 / 461.0
     - 3,215 / 520 / 462.1
     - +39 / 0 / +1.1
   * - raw buffer
     - 187 / 3 / 17.6
     - 183 / 3 / 17.4
     - -4 / 0 / -0.2
   * - compacted buffer
     - 286 / 7 / 28.4
     - 283 / 7 / 28.0
     - -3 / 0 / -0.4
   * - solver
     - 15,253 / 2,636 / 2,147.9
     - 15,274 / 2,636 / 2,150.5
     - +21 / 0 / +2.6
   * - lanes 0 to 3
     - 18,193 / 2,328 / 2,459.9
     - 18,057 / 2,328 / 2,457.1
     - -136 / 0 / -2.8
   * - lane 4
     - none
     - 4,577 / 582 / 620.4
     - +4,577 / +582 / +620.4
   * - pass controller without lanes
     - 1,759 / 595 / 286.6
     - 2,079 / 720 / 343.9
     - +320 / +125 / +57.3
   * - selector
     - 1,884 / 518 / 283.8
     - 1,906 / 518 / 290.3
     - +22 / 0 / +6.6
   * - register block
     - 993 / 233 / 139.9
     - 983 / 233 / 139.2
     - -10 / 0 / -0.7
   * - top-level reset registers
     - 4 / 2 / 0.7
     - 4 / 2 / 0.7
     - 0
   * - nine SRAMs
     - 9 / 0 / 4,127.8
     - 9 / 0 / 4,127.8
     - 0
   * - all
     - 50,595 / 7,981 / 11,148.9
     - 55,535 / 8,688 / 11,844.9
     - +4,940 / +707 / +696.0

The 125 registers added to the pass controller are the fifth prefetch slot
(125 bits). Lane 4 and the growth of the pass controller add 4,897 cells, against the step of
4,924 that the pass controller gave from four to five lanes in run synth1.
The other units move by a few tens of cells, because synthesis optimizes the
flat netlist differently and the attribution follows.

The synthesis log counts the nine SRAMs as cells, and sign-off's cell count
does not. Run eco141 reports 50,586 synthesized cells, which is the
synthesis log's 50,595 less the nine macros. Counted in the same way the
level has 55,526 cells and 7,717.0 um² of cells, against the estimate of
50,586 + 4,924 = 55,510 cells. ``NUM_LANES`` is the definition of the level,
so the count replaces the estimate and nothing is tuned to meet it.

Outline
-------

The outline is sized by the rule of section Floorplan from the level's own
synthesized netlist (run synth16, ``make l5-synth``), with the cell areas of
the LEF as ``make check-util`` counts them. The macros are the base's nine.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - eight ``fakeram7_256x32`` and one ``fakeram_256x128``
     - 4,213.4 um²
   * - synthesized cells (LEF areas)
     - 7,717.0 um² (release 1.4.1: 7,008.1 um² for the 1.4 netlist)
   * - core area wanted
     - (7,717.0 + 4,213.4) / 0.54 = 22,093.3 um²
   * - width
     - sqrt(22,093.3 / 0.6667) = 182.04 um
   * - height
     - 0.6667 x 182.04 = 121.37 um
   * - core on the 0.054 um site and 0.27 um row grid
     - 182.034 x 121.230 um (3,371 sites, 449 rows), 22,068.0 um²
   * - core corners
     - (3.024, 2.160) and (185.058, 123.390) um
   * - die, with the base's margins (3.024 west, 3.052 east, 2.160 south,
       2.185 north)
     - 188.110 x 125.575 um, 23,621.9 um²
   * - starting utilization
     - 11,930.4 / 22,068.0 = 54.06% (``make l5-check-util``, at most 54.5%)

The die is 5.83 um wider and 4.05 um taller than the base's 182.278 x
121.525 um (22,151.3 um²), 6.6% more area. Sizing from the synthesis log's
own area (11,844.9 um² with macros) would have given a core of 21,885.0 um²,
on which the check counts 54.51%, so the rule takes the LEF areas that the
check reads.

The outline is frozen with the level's first full pass (run rec16). The flow
settings (``l5/flow/config.mk``) give it as ``DIE_AREA`` = 0 0 188.110
125.575 and ``CORE_AREA`` = 3.024 2.160 185.058 123.390 (um), a die of
23,621.9 um², and the level's floorplan check (``make l5-floorplan-check``)
fails on any other.

Pins
----

The pin script of the base places every pin from the die's edges, so the
level takes it unchanged, and the LEF is new.

* North: the 198 pins of both wide streams in the recorded front-end order
  (``flow/north_pin_order.txt``), on M5 from 2 um inside each corner. On the
  wider edge the step grows from 0.864 um (18 tracks) to 0.912 um (19 tracks).
  The pins stand from x = 2.46 to 182.12 um (base 2.43 to 172.64 um), so the
  row ends 6.0 um from the north-east corner, because the step is rounded
  down to whole tracks.
* West: the 110 AXI4-Lite pins and the interrupt, on M4 from 2 um above the
  south-west corner up to 4 um below the macro row (77.39 um), at a step of
  0.672 um (base 0.624 um).
* South: the scan ports, the clocks and both resets, on M5 between a quarter
  of the edge and a point one SRAM width and 8 um west of the die's east edge
  (40.85 to 163.39 um), at a step of 5.808 um (base 5.616 um). The last pin
  (``scan_out[7]``) stands at 159.90 um, 8.4 um west of the hypothesis SRAM.

Every pin keeps its name, direction, layer and order along its edge, and only
the positions move with the edges. The integration notes will give the new
positions against the base's.

Floorplan
---------

The macro plan of the base is kept, because the level adds logic only to the
lanes and the pass controller, which the base already places in the east half
of the die, and the wider die gives that half the extra width. The same
``flow/floorplan.tcl`` places the macros from the core's corners:

* The eight 256x32 macros form one row along the north core edge from the
  west core edge, in facing pairs with 18.036 um channels, and end at
  x = 142.048 um, as in the base. The strip of the north edge east of the row
  grows from 37.2 um to 43.0 um (to the core edge at 185.058 um).
* The hypothesis SRAM stands flush with the south-east core corner at
  (168.338, 2.160) um, pins facing west. Its west edge lies 26.3 um east of
  the end of the macro row (base 20.5 um), and it spans 84 um of the 121.23 um
  core height.

Broadcast in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

No register sends a point to the lanes. The point leaves a compacted-buffer
macro (edge 1), passes the port A bank select (``rd_a_bank_q``) and the skid
select (``skid_full_q``, ``data_valid_q``, ``skid_u_q`` and ``skid_v_q``), and
each lane registers its own copy (``u_stage2_q`` and ``v_stage2_q``) at edge
2. Synthesis kept one select for all lanes, so each of the 22 broadcast bits
is one net from an ``AO32x1`` to four lane copies, with one repair buffer
beside the select. For two bits (``u[0]`` and ``u[1]``) lane 2's copy is
connected ahead of the buffer. The selects stand together at a median of
(117.9, 71.6) um, below the channel of compacted banks 2 and 3, and the skid
registers at (117.7, 71.8) um.

The figures below come from run final14 (sign-off output
``build/signoff/getxo_ete``). Wire lengths are the routed wires of
``layout/final.def``, and delays and slack come from a timing session on
``layout/final.odb`` with ``parasitics/SS.spef`` and the functional
constraints at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Per broadcast bit
     - 22 bits
     - Worst bit (``v[9]``)
   * - lane copies driven
     - 4
     - 4
   * - buffers
     - one ``BUFx3`` (18 bits) or ``BUFx2`` (4 bits)
     - ``BUFx2``
   * - routed wire
     - 89.0 to 119.8 um (median 101.0)
     - 93.2 um
   * - bounding box, half perimeter
     - 70.5 to 107.6 um
     - 77.1 um
   * - select to farthest copy, Manhattan
     - 56.1 to 70.7 um
     - 64.4 um
   * - load on the buffer
     - 15.0 to 22.5 fF
     - 19.4 fF
   * - select output to farthest copy
     - 68.4 to 101.5 ps
     - 101.5 ps (92.0 buffer, 9.4 wire)
   * - skid register clock to farthest copy
     - 271.4 to 312.4 ps
     - 302.9 ps
   * - macro clock to farthest copy (estimate)
     - 457.9 to 484.0 ps
     - 484.0 ps
   * - worst setup slack at SS
     - +216.2 to +254.9 ps
     - +216.2 ps

The worst path of every bit starts at the bank select ``rd_a_bank_q[1]`` at
(118.6, 101.0) um, which drives the selects of all 22 bits through an
inverter and a buffer with a fanout of 23. Paths from the macros keep at
least +255.4 ps and paths from the skid registers at least +386.6 ps. The
macro figures rest on the typical-only SRAM view with its 10% derate, so they
are estimates. Of the 2,248 um of broadcast wire, 39% is on M4 and M5,
54% on M6 and M7 and 8% on M2 and M3.

Stall in release 1.4
~~~~~~~~~~~~~~~~~~~~

``stall_q`` is placed at (112.9, 66.6) um, 10 um from the broadcast selects.
Its own output tree is small. Synthesis merged the lane logic behind it, so
two nets carry it to the lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 12 24

   * - Net (run final14)
     - Loads
     - Buffers
     - Routed
     - Farthest load from ``stall_q``
   * - ``stall_q`` output
     - 15 logic inputs
     - 3 inverters
     - 97.3 um
     - 65.8 um (read enables beside compacted banks 0 and 1)
   * - gate enable of all four lanes, one ``AO331x2``
     - 4 lane gates
     - none
     - 128.5 um
     - 71.3 um (lane 3 gate)
   * - lane load enable
     - 518 logic inputs
     - 20
     - 895.3 um
     - 71.4 um

In one cycle the stall reaches 909 timing endpoints: 164 in each lane, 123 in
the selector, 88 in the pass controller, 40 in the compacted buffer and 2 in
the register block. The lane registers behind the gates are reached through
the four gate enables. The worst setup slack at SS through ``stall_q`` is
+129.4 ps, at the gate enable of the hypothesis SRAM. Into the lanes it is
+130.9 ps (lane 0, a load-enabled hypothesis register) and +140.0 to +142.9 ps
at the four lane gates, which the stall reaches 395.3 to 397.0 ps after the
clock at ``stall_q``.

Wire delay
~~~~~~~~~~

We took the delay of a buffered wire from the layout itself. The worst paths
to 12,389 endpoints of run final14 at SS contain 2,724 stages
in which a repair or port buffer drives a wire to the next cell, without
hold, clock and spare buffers. The table keeps the 221 stages of 20 um and
more with at least half of their wire on M4 and M5.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Buffer to load, Manhattan
     - Stages
     - Median stage delay
     - Delay per um
   * - 20 to 40 um
     - 136
     - 56.2 ps
     - 2.05 ps
   * - 40 to 60 um
     - 55
     - 64.3 ps
     - 1.32 ps
   * - 60 to 82 um
     - 30
     - 76.6 ps
     - 1.20 ps

A straight line through these stages gives 46.1 ps + 0.434 ps/um (residual
standard deviation 12.8 ps), so a buffer every 80 um costs 1.01 ps/um. We
budget 1.2 ps/um, the median of the longest stages, because no stage in the
layout is longer than 82 um. The broadcast nets run mostly on M6 and M7,
whose lower resistance makes the figure conservative for them.

The wire that each net may add at 800 ps is its slack divided by 1.2 ps/um.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - Path
     - Slack at SS
     - Wire it may add
     - Farthest load allowed
   * - broadcast, worst bit ``v[9]``
     - +216.2 ps
     - 180 um
     - 244 um from the select
   * - stall to the hypothesis SRAM gate
     - +129.4 ps
     - 108 um
     - 173 um from ``stall_q``
   * - stall to the lane registers
     - +130.9 ps
     - 109 um
     - 180 um from ``stall_q``
   * - stall to the lane gates
     - +140.0 ps
     - 117 um
     - 188 um from ``stall_q``

Register medians
~~~~~~~~~~~~~~~~

The medians are taken over the flip-flops of each unit in
``layout/final.def`` of run final14, with the units named by the netlist, as
in section Placement as built.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit or register group
     - Registers
     - Median (um)
   * - ingest
     - 1,139
     - 24.7, 63.9
   * - compaction
     - 520
     - 85.9, 78.6
   * - solver
     - 2,636
     - 56.9, 27.5
   * - pass controller
     - 595
     - 134.3, 51.4
   * - selector
     - 518
     - 106.0, 62.4
   * - register block
     - 229
     - 67.9, 55.5
   * - lane 0
     - 582
     - 157.7, 83.4
   * - lane 1
     - 582
     - 115.4, 35.5
   * - lane 2
     - 582
     - 133.6, 87.3
   * - lane 3
     - 582
     - 142.5, 18.0
   * - skid registers
     - 22
     - 117.7, 71.8
   * - compacted bank select (``rd_a_bank_q``)
     - 2
     - 118.6, 101.0
   * - ``stall_q``
     - 1
     - 112.9, 66.6

The lane copies do not stand at their lane's median. Each copy sits between
the selects and the lane's multipliers, which keeps the wire behind the
broadcast buffer under 71 um. Distances are Manhattan, from the skid
registers for the broadcast.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 12 12 12

   * - Lane
     - Copies (um)
     - Gate (um)
     - Skid to median
     - Skid to copies
     - ``stall_q`` to median
     - ``stall_q`` to gate
   * - 0
     - 148.8, 67.2
     - 153.6, 77.4
     - 51.6 um
     - 35.7 um
     - 61.6 um
     - 51.5 um
   * - 1
     - 115.1, 40.1
     - 116.4, 35.0
     - 38.6 um
     - 34.3 um
     - 33.5 um
     - 35.0 um
   * - 2
     - 125.6, 75.9
     - 130.9, 86.3
     - 31.5 um
     - 12.0 um
     - 41.5 um
     - 37.7 um
   * - 3
     - 129.3, 19.2
     - 138.8, 21.2
     - 78.7 um
     - 64.3 um
     - 78.1 um
     - 71.3 um

Five lanes in the new outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No placement region is set, as in the base, so the placer decides where the
fifth lane goes. We expect the east half to hold the lanes again. The core
has 1,420 um² more than the base, and synthesis gives 707 more registers than
eco141's, about one lane (582) and its 125 prefetch registers in the pass
controller.

* Lanes 0 and 2 in the strip east of the row and under compacted bank 3,
  which now gives 43.0 x 42.0 um beside the row.
* Lanes 1 and 3 in the south, between the solver and the hypothesis SRAM.
* The fifth lane in the east centre, in the gap of 26.3 um west of the
  hypothesis SRAM, where 201 prefetch registers and 211 registers of lane 0
  stand in the base, and the pass controller a little further west towards
  the selects.
* The selector in the centre, as in the base, with the broadcast selects
  and ``stall_q`` about 4 um higher, because the compacted banks moved up by
  4.03 um.

With these places every lane median stays within about 85 um of the selects
and of ``stall_q``. Lane 3 stays the farthest, about 4 um farther than today
because the selects and ``stall_q`` move up with the compacted banks, and the
fifth lane in the east centre would stand about 55 um from both. Every
standard-cell site of the east half (x above 100 um) is within 125 um of
both, and the farthest core corner (south-west) is 188 um from the selects
and 178 um from ``stall_q``.

The fifth lane adds a quarter to the fanout of both nets. Each broadcast bit
gets a fifth copy and about 50 um more wire on its buffer, which costs about
22 ps at 0.434 ps/um, or 46 ps if repair splits the net with a second
buffer. The worst broadcast slack would then stay near +170 ps, enough for
about 140 um of further wire. The stall's load enable grows from 518 to about
650 loads and its gate net from four to five gates. With one more buffer level
the worst stall slack would stay above about +80 ps, enough for about 65 um of
further wire.

On this evidence no copy of a broadcast point register per lane group is
needed. Both margins are far above the 4 um by which the farthest expected
lane moves out, and the broadcast margin covers every standard-cell site of
the east half. The level's RTL therefore stays with one select for all
lanes. The placed report of the level must show the broadcast and stall
slack again with the same measurement, and a copy can be added only where
that report shows a path short of its budget.

The figures for five lanes are estimates from the 1.4 layout. No flow stage
of the level was run for them, hold at FF was not examined, and the wire
delay per um was measured only on stages up to 82 um long.

Clock tree
----------

The level takes the SRAM branch rule of release 1.5.1 (section SRAM branches
(1.5.1)), with the same 2 ps allowance: each of the nine branches takes the
latest tap and buffer from which its macro meets the 12 ps hold target at FF
against its launching registers, and a branch moves later only where setup
into the macro, its read or its gate's enable would miss 30 ps at SS after
setup repair. The rule of release 1.4 placed every branch at the mean of its
leaves, and in release 1.5 that left the compacted banks 23 ps short of hold
on their write data, which hold repair then filled with buffers. The 1.5.1
rule took the derivative's hold buffers from 760 to 598, and on the point
buffers' macro inputs from 190 to 60 (run final151), so it is one of the
power savings below. The rule is generic over the SRAM clock gates and reads
the macro list from the flow configuration.

Everything else in the tree is the base's (section Power grid and clock
tree): the SRAM gates off the tree while it is built, ``clk`` held to the
270 ps insertion-delay target at SS with the stage stopping at 20 ps over it,
and ``axil_clk`` padded at its root to arrive with ``clk``. The die is 3%
longer on each side and the level has 9% more registers, so the plan expects
the unaided tree to stay within that window. The fifth lane's clock gate is
one more gated branch, with about as many registers behind it as each of the
other four.

Spares
------

The spare plan is that of section Spare cells with two changes.

* Every register cluster holds two ``AO22x1`` and two ``AOI21x1``, the
  correction that release 1.4.1 showed (as in the derivative W64).
* Every grid cluster holds one ``clk`` flop instead of two. The spare flops
  are the costly part of the spares, because their clock pins toggle in every
  cycle, and the 1.4.1 change took all four of its flops from the register
  clusters, which keep two ``clk`` and three ``axil_clk`` flops each. This is
  one of the savings of the power plan below.

The grid keeps its 18 um pitch over the larger core, and one more grid cluster
(``spare_l4``) is placed at the mean place of lane 4's cells after global
placement, so that the new lane has a cluster of its own wherever the placer
puts it. The distances are reported again on the level's layout by the same
report (``scripts/spare_report.py``).

Scan
----

Eight chains, stitched by place and then by leaf, as in the base. The level
has 8,688 registers at synthesis against 7,981 for release 1.4.1, so the
chains grow from about 1,010 to about 1,100 flops each, spares included. The
stitch fills chains 0 to 6 with the rounded-up eighth and gives the rest to
chain 7, so the placed level has seven chains of 1,098 flops and one of 1,092
(8,778 in all). The fifth lane's clock gate takes the scan
enable as its test enable, as every register gate does, so its flops shift
with the gate forced open.

Power grid
----------

The grid of section Power grid and clock tree is defined by pitch and offset
from the core's corner, so the level takes ``flow/pdn.tcl`` unchanged: M1 and
M2 rails, M5 and M6 straps at 5.4 um, M7 at 21.6 um, M8 and M9 at 20 um. The
drop was 1.42% in run final151 with the supply at every M9 strap. The
level's current grows with its power, about 5% over the base's, and spreads
over a 6.6% larger area with the same strap pitch, so the plan expects the
drop to stay near 1.4%, far inside the 3% limit. The sign-off run of the
first full pass gives the figure.

Power
-----

Sign-off's power check runs the final netlist on the workload run at 800 ps
and averages its power over the whole run. In run eco141 that is 56,947
``clk`` cycles (``workload_ns`` 45,557.6 ns, ``workload_energy_nj`` 1,901.1 nJ,
41.73 mW). At five lanes the same three frames end after 48,231 cycles
(38,584.8 ns, run l5bench), so the level does the same work in 0.847 of the
time. We scale each power group of release 1.4.1 by how its energy depends on
that work:

* Energy per access or per operation stays for the same work, so its power
  rises by 1/0.847 = 1.181.
* Leakage, the locked macro figure and the ungated clock tree and registers
  burn per unit time, so their power stays.
* The lanes do 65 lane passes per frame instead of 64, because the last of the
  13 passes loads a zero word into lane 4 for the slot past hypothesis 63.
* The compacted buffer is read once per point and pass, 13 passes instead of
  16.

The idle configuration keeps its window of cycles 23 to 855 of the register
run (18.4 to 684 ns), which ends before the first beat at any lane count.

The clock-gate monitor counted the gate openings on the workload run of both
source trees. Ingest, compaction and the solver do the same work, and the
lanes and the compacted banks follow the pass count:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Gate (workload run)
     - 1.4.1
     - L5
     - Ratio
   * - lane gate, each lane
     - 49,650
     - 40,344
     - 0.813
   * - all lane gates
     - 198,600
     - 201,720
     - 1.016
   * - compacted buffer, all banks
     - 53,184
     - 43,968
     - 0.827
   * - raw buffer, all banks, and hypothesis SRAM
     - 6,144 and 576
     - 6,144 and 576
     - 1
   * - engine and frame gates
     - 37,902 and 40,998
     - 37,902 and 40,998
     - 1

Sign-off's instance table holds Liberty power alone. The locked figure of the
macros (2 mW for each 256x32 macro and 4 mW for the 256x128 macro, 20 mW over
the nine) is added to ``power_mw`` and ``macro_power_mw`` for every instance
over the whole window, whatever the macro does. It therefore stays at 20 mW,
and its share of the run's energy falls from 911.2 to 771.7 nJ.

Workload by group
~~~~~~~~~~~~~~~~~

The lanes, the solver and the broadcast buffers were split from the groups of
eco141 by the unit that each cell's outputs reach, as in the unit table of
``scripts/power_table.py``. Each lane group carries its registers, its gate,
the tree behind the gate, its combinational cells and its repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 11 9 38 12

   * - Group
     - 1.4.1 mW
     - Factor
     - Reason
     - L5 mW
   * - SRAM macros, locked figure
     - 20.000
     - 1
     - added to each instance for the whole window
     - 20.000
   * - SRAM macros, leakage
     - 1.161
     - 1
     - per unit time
     - 1.161
   * - compacted buffer, macro clock energy and its four gates
     - 3.217
     - 0.976
     - 43,968 edges instead of 53,184, in 0.847 of the time
     - 3.140
   * - raw buffer and hypothesis SRAM, macro clock energy and their gates
     - 0.410
     - 1.181
     - the same edges in 0.847 of the time
     - 0.484
   * - lanes (2,328 registers, four gates, their trees and logic)
     - 10.161
     - 1.199
     - five lanes each open at 40,344 edges, in 0.847 of the time. Lane 4's
       pass on the zero slot counts in full.
     - 12.186
   * - buffers on the broadcast nets to the lanes
     - 0.074
     - 1.199
     - five loads instead of four, 13 passes instead of 16
     - 0.089
   * - pass controller outside the lanes (95 ungated registers, prefetch slots)
     - 0.159
     - 1.01
     - ungated registers per unit time, and a fifth slot
     - 0.161
   * - solver (registers, 32 gates, their trees and logic)
     - 4.380
     - 1.181
     - the same gate openings in 0.847 of the time
     - 5.172
   * - ungated ``clk`` and ``axil_clk`` trees
     - 0.995
     - 1.037
     - per unit time, sides 3.3% longer, two more gate branches
     - 1.032
   * - registers on the ungated trees, 127 spare flops among them
     - 0.717
     - 1.004
     - per unit time, two spare flops in the fifth lane's cluster
     - 0.720
   * - ingest, compaction, selection, register block, hold and port buffers
     - 0.455
     - 1.181
     - the same work in 0.847 of the time
     - 0.537
   * - longer wires between units, hold buffers of the 1.5.1 rule
     -
     -
     - allowance
     - 0.040
   * - total
     - 41.729
     -
     -
     - 44.72

The larger die adds fill and tap cells, which have no power model, so they add
nothing to the report. Leakage of the fifth lane's cells is under 0.01 mW.

Idle power grows only by what the fifth lane and the larger die add, because
every lane gate is closed in the window except for the reset cycles (3.1%):

.. list-table::
   :header-rows: 1
   :widths: 42 16 16 26

   * - Group (idle window)
     - 1.4.1 mW
     - L5 mW
     - Reason
   * - lanes, with the trees behind their gates
     - 0.194
     - 0.242
     - five lanes
   * - prefetch slots
     - 0.026
     - 0.033
     - five slots
   * - ungated ``clk`` and ``axil_clk`` trees
     - 0.995
     - 1.032
     - as on the workload
   * - spare flops of the fifth lane's cluster, wires
     -
     - 0.013
     - allowance
   * - all other groups, the 20 mW locked figure among them
     - 22.762
     - 22.762
     - per unit time
   * - total (run idle141)
     - 23.977
     - 24.08
     -

Energy per frame
~~~~~~~~~~~~~~~~

The workload run holds three frames, so we give its energy and a third of it.
The five lanes take less energy per frame, because the locked figure, the
leakage and the ungated trees burn for a shorter run. The Liberty part alone
falls by 3.6%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload run
     - 1.4.1 (eco141)
     - L5 estimate
     - L5 plan
   * - power
     - 41.73 mW
     - 44.72 mW
     - 44.47 mW
   * - energy of the run
     - 1,901.1 nJ
     - 1,725.7 nJ
     - 1,716.0 nJ
   * - of which the locked macro figure
     - 911.2 nJ
     - 771.7 nJ
     - 771.7 nJ
   * - energy per frame
     - 633.7 nJ
     - 575.2 nJ
     - 572.0 nJ

Savings
~~~~~~~

The estimate with 0.5 mW for its error is 45.22 mW, above the release's cap of
45 mW, so the layout must take at least 0.22 mW. We plan the first two rows
below, which need no change of the level's sources.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - Saving
     - Workload
     - Idle
     - Change and basis
   * - lane trees as short as the best lane of 1.4.1
     - -0.15 mW
     - 0
     - Layout. The lane branches of eco141 took 0.309 to 0.389 mW (20 to 26
       buffers), 0.348 mW on average. Five branches at 0.309 mW would save
       0.19 mW at five lanes, and we plan 0.15 mW of it. The clock-tree
       stage's sink clustering (``CTS_CLUSTER_SIZE``,
       ``CTS_CLUSTER_DIAMETER``) and the lanes' placement set the branch
       lengths, and the gate table of ``scripts/power_table.py`` shows each
       lane's tree.
   * - one ``clk`` spare flop in each grid cluster instead of two
     - -0.10 mW
     - -0.10 mW
     - Layout (``flow/spares.tcl``). The 127 spare flops of release 1.4 take
       0.18 mW at their clock pins, so about 52 flops fewer (one in each grid
       cluster, the fifth lane's among them) save 0.074 mW. The tree
       still reaches every cluster, and we take 0.03 mW for its lighter
       leaves. The register clusters keep two ``clk`` and three ``axil_clk``
       flops, enough for the 1.1 change, and a grid cluster can take one new
       register.
   * - lane 4 held through the last pass
     - -0.08 mW
     - 0
     - RTL change of the level's sources. All five lane gates share
       ``lanes_active`` (``ete_pass_ctrl.sv``), so lane 4's gate stays open
       through the pass in which it holds the zero slot. Its clock pins,
       tree and gate take 1.03 mW over 13 passes, 0.08 mW for one pass. The
       lane must still take the load edge of that pass, because
       ``u_select`` reads its accepted bit and count. The clock-gate monitor
       and the idle-gate check then need a lane rule of their own, and
       equivalence needs the changed sources as its reference.
   * - hold buffers by the 1.5.1 clock-lead rule
     - under 0.01 mW
     - 0
     - The level's flow settings take the rule already
       (``SRAM_HOLD_ALLOWANCE`` 2). Hold buffers took 0.039 mW in eco141 (487)
       and 0.038 mW in final151 (598), so neither rule is a power item.
   * - SLVT cells with setup slack moved to LVT
     - under 0.03 mW
     - under 0.03 mW
     - Not planned. SLVT cells leak 0.06 of the 0.08 mW of standard-cell
       leakage at TT in eco141. The clock tree is RVT already.
   * - repair buffers
     - not estimated
     -
     - Not planned. They took 0.538 mW in eco141, most of it in the solver
       and the lanes, and no change of the repair is known to lower it.

Should the routed level measure above its workload goal, lane 4's gate is the
next step, although it changes the level's sources.

Goals
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Workload
     - Idle
   * - release 1.4.1 (runs eco141 and idle141)
     - 41.73 mW
     - 23.98 mW
   * - five lanes in the level's outline, estimate
     - 44.72 mW
     - 24.08 mW
   * - lane trees and spare flops (layout)
     - -0.25 mW
     - -0.10 mW
   * - plan
     - 44.47 mW
     - 23.98 mW
   * - goal, the plan with 0.5 mW for its error
     - 44.97 mW
     - 24.48 mW
   * - release cap
     - 45 mW
     - 30.6 mW

The level's sign-off configuration holds ``power_mw`` to at most 44.97 mW on
the workload and its idle configuration to at most 24.48 mW. Every figure here
rests on the macros' typical-only view and on the 1.4.1 layout, so all of them
are estimates until the level is routed.

Checks
------

The own checks run on the level (``make l5-checks``) as on the base, at five
lanes where the lane count matters: clock gates with the fifth lane's gate,
idle gates, pass stalls, SRAM reads, interrupt edges, the register block's
directed test, macro clocks (9 of 9), stall reach to all five lanes, point
read to inlier count (at most 9 cycles), the solver (at most 200 cycles), the
four-state run, the eight scan chains, SLVT share (at most 28%), floorplan,
pin order and utilization.

Two directed tests of the level run with ``make l5-review``. The first drives
the pass controller alone at five lanes through the last pass's zero slot,
stalls held through every drain and swap, a core reset in mid-pass and shift
mode. The second watches the workload run of the bench for passes that wait
for the solver. ``make l5-review-faults`` shows the first failing on copies
of the pass controller with known faults and the second on short frames, whose
passes wait for the solver.


Verification plan
=================

The reference model in ``model/`` is written in Python from this document. It
generates case sets in ``tests/cases/``, each a run of frames sent back to
back with one configuration, together with the expected result beats and, for
some sets, the expected window contents. A set starts right after a core
reset, so its frame numbers start at 0.

The top-level testbench in ``tb/`` is self-checking and written from this
document and *Getxo-ETE Interface*. It drives only the ports and compares each
result beat bit for bit with the model. The runs are below. Each is named by
its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``test=workload``
     - The workload: frames of 1,024 pupil points that all survive, without lid points, back to back with
       ``res_tready`` high. The run prints ``FIGURE latency_cycles N`` with the
       largest latency over all frames, and its activity is used for power.
   * - ``test=ordinary``
     - Pupils at the centre and the four corners, small and large. Frames with
       no upper lid, no lower lid, lid points in two columns and 1,024 pupil
       points. Frames with 0, 4 and 5 survivors, and a set with the blink
       threshold below five.
   * - ``test=stalls,seed=1`` and ``test=stalls,seed=2``
     - Seeded random frames with random gaps on ``pt_tvalid``, random
       ``res_tready`` and random register reads. Varying survivor counts move
       the solver's sample reads, and with them the stalls, across the scoring
       pipeline. The model has no timing, so a match with it is a match with
       an unstalled run.
   * - ``test=backpressure``
     - ``res_tready`` held low for three frame times. All results must arrive
       in order and equal to the model, with ``res_tdata`` stable while it
       waits.
   * - ``test=window``
     - Both windows read throughout compaction and scoring. Results and
       window contents must equal the model and the latency must stay within
       the limit.
   * - ``test=resets``
     - Each reset alone at its minimum length, in mid-frame, in mid window
       read and in each cycle of a transfer between the clocks, followed by an
       access in the first cycle after it ends. Both resets together after a
       random stretch of traffic.
   * - ``test=overflow``
     - A frame of more than 1,024 points and a frame whose first beat has
       ``pt_tlast``.
   * - ``test=registers``
     - Reset values, access types, ``wstrb``, unmapped addresses, interrupt
       set and clear in one cycle, and ``IRQ_ENABLE`` across a register-side
       reset.

The sign-off command repeats all runs on the synthesized and the final netlist
(check ``gatesim``) and measures coverage and mutants. The project's own
checks add a scan shift simulation through each chain (``make check-scan``), a
short four-state simulation in which no control output is unknown after reset
(``make check-xprop``), and a floorplan check in CI (``make floorplan-check``)
that holds the placed design to the utilization setting, outline, keep-outs,
north pin order, macro orientation, chains and routing layers above. The
placed netlist of the CI flow is proved equivalent to the RTL
(``make equivalence``). Since release 1.2, ``make check-clock-gates`` also
holds the SRAM gates to section Clock gates, ``make check-interrupt-edges``
holds both interrupt flags to the set edge V + 1 that the locked testbench
does not pin down, and ``make check-macro-clocks`` fails a layout in which a
macro clock pin is driven by anything but its own gate. Since release 1.3,
``make check-idle-gates`` repeats every testbench run and fails when a lane,
engine or frame gate is closed while work of its registers (a point, count or
load of a lane, a start, result or pulse of the solver) is still in flight, and ``make check-pass-stalls`` drives the pass controller alone
with a stall at every cycle of a pass and compares each inlier count with the
count without stalls. Since release 1.4.2, ``make check-reset-ready`` begins
each reset alone while its domain's readies are high, once idle and once with a
beat, a write or a read offered in the cycle after the edge that first samples
the reset low, and checks that the readies are low in that cycle, that the
offered transfer is taken after the reset and that the frame it starts gives the
model's result. It runs on every level, and ``make check-reset-ready-fault``
shows it failing on readies that fall one edge late.
