First full sign-off run
=======================

Run ``full1`` is ``signoff run signoff/getxo_ete.toml`` on the routed layout of commit
``ea5484d``, both modes, the SS, TT and FF corners, with extracted parasitics. It took about
16 minutes on 8 cores. Verdict: SIGNOFF FAIL, 26 checks passed, three failed, five not
applicable.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  structure    3 of 6 items passed
    FAIL  rtl          5 of 6 items passed
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.028397 hold_slack_ns=0.007967 power_mw=66.399 ir_drop_pct=2.28

Failures and what followed:

- ``structure``: the scan lockup latch, the write response (always OKAY, so constant) and 29
  inputs that the design never reads (reserved point bits, byte offsets of the register
  addresses, write-data bits above every register field) were not listed. They are listed now
  under ``[[allow]]`` with their reasons, and the check passes (7 of 7).
- ``rtl``: 194 registers of the ingest unit (``s2_hit`` and the pair sums ``pair_u3_q``,
  ``pair_u4_q``, ``pair_u2v_q``) have next states that differ from the RTL as the
  check reads it. The testbench passes on the RTL, gate-level simulation passes on the same
  netlist, and the equivalence proof passes against the RTL as synthesis reads it, so the two
  readings of these lines disagree. Open; it stands in ``signoff/pending``.
- ``record``: ``runs/signoff.csv`` did not exist yet; it is written by a run with
  ``--record``.

The rtl failure was traced to the check's reading of two-dimensional unpacked arrays, which
stores each lid's points in reverse order and so paired each hit flop with its partner's.
The hit flags became packed vectors (commit ``3ca69ac``), and the layout was rebuilt. Run
``full2`` (with ``--record``, which wrote ``runs/signoff.csv``) then had no failing item: rtl
and record failed only because their pending rows had nothing left under them. With the rows
removed, run ``full3`` on the same layout gave the verdict below.

::

    PASS  rtl          7 of 7 items passed
    PASS  record       15 of 15 items passed
    figures: setup_slack_ns=0.023919 hold_slack_ns=0.008764 power_mw=66.707
    SIGNOFF PASS getxo_ete: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the rtl check, 1,242 of 24,575 compare points (multiplier bits in ingest, compaction and
the solver) rest on 64 random runs of 20,000 cycles rather than a proof.

Not judged by these runs: the scan shift, the four-state reset run, the SLVT share, the pin
order, utilization, the stall reach and the inlier latency, which the own checks cover
(``make checks``, run ``checks1``, all passed).
