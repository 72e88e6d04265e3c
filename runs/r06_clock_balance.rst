Insertion-delay target and axil_clk balance
===========================================

The plan builds the clk tree to a set insertion delay and balances axil_clk to it, so that
the paths between the two edge-aligned clocks need little hold repair. The first layouts had
neither: after the tree axil_clk arrived about 100 ps before clk at SS, and 57 hold
endpoints between the clocks needed repair.

The tree builder takes no latency target. After the tree, ``flow/cts_post.tcl`` now checks
clk's mean arrival against a target of 270 ps at the slow corner (what the register tree
reaches unaided) and stops the stage if clk is more than 20 ps over it; then it pads the
axil_clk root with BUFx4 buffers, re-measuring after each, until axil_clk is within half a
buffer delay of clk. Three pad buffers were needed. The constraints are read again after the
padding, so the port budgets follow the new latency.

Trial ``clocks-t1`` against its own baseline ``clocks-base`` (same RTL, commit ``3ca69ac``),
with sign-off's slack, clocks and electrical checks on each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mean arrival after the tree, SS, clk / axil_clk
     - 267.9 / 169.4 ps
     - 267.9 / 263.7 ps
   * - hold endpoints before repair after the tree (10 ps margin)
     - 846 (57 between the clocks)
     - 802 (none from axil_clk to clk)
   * - hold cells in the final layout
     - 2,278
     - 2,125
   * - sign-off setup SS / hold FF
     - +23.9 / +8.8 ps
     - +31.2 / +10.0 ps
   * - sign-off clock skew / port skew
     - 33.3 / 20.2 ps
     - 32.5 / 20.0 ps

Hold repair fell by only 7%, because most hold endpoints are scan-shift paths within clk
(571) and SRAM inputs (122), which the balance does not reach. The change was kept (commit ``32ea1fb``). The full sign-off of the resulting layout, run
``full4``, was recorded into ``runs/signoff.csv``:

::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS getxo_ete: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.031183 hold_slack_ns=0.009959 power_mw=66.77 ir_drop_pct=2.28

