Release 1.1 ECO
===============

Release 1.1 adds the blink interrupt as an ECO on the routed database of release 1.0 (run
full5, commit ``01ebf6a``). ``make eco`` applies ``eco/blink_interrupt.patch`` to a copy of
the sources, synthesizes the copy with the 1.0 script, copies the cones of the changed
registers into the 1.0 database, places and routes them and streams the GDS. The stage ran
in 50 s on 8 threads. Run eco1 was the first sign-off of its layout, with the 1.0 bench, and
run eco2 the sign-off with the patched bench, recorded into ``runs/signoff.csv``.

The 1.0 database still rebuilds
-------------------------------

A rebuild of 1.0 into a new build folder (``make gds BUILD=build/rebuild10``, 2 min 45 s) gave
the DEF and synthesized netlist of full5 bit for bit::

    00941e37272601c6eae0bee365155ee99c3737bd5dbae6cff6b1a588fac71afd  final/getxo_ete.def
    6e8ecb74d706b56b58eeafcbc82eea8c031ce4687d4642cddc688df47d0870c7  synth/getxo_ete.v

Run full6 signed off the 1.0 configuration again on that layout, after the clock-gate check
landed and the shared settings moved to an include: SIGNOFF PASS, 28 passed, with every
figure equal to full5's, so ``runs/signoff.csv`` did not change.

What the ECO stage did
----------------------

``scripts/eco_cones.py`` compared the 1.0 and patched netlists by simulating 4 x 65,536
patterns from shared register states. It found exactly the registers that the plan names
(``irq``, ``s_axil_rdata[0]``, ``s_axil_rdata[1]``) plus the four new flops, and no output
port changed. An early version reused layout nets whose random patterns matched, and sign-off's
``equiv`` then failed on ``blink_irq_enable``: a 16-input write decode had been matched to a
net that differs from it in one pattern of 65,536. Every reused net is now proved by an
exhaustive run over the inputs of both cones, and ``equiv`` passes::

    registers whose next state changes (random simulation, 4 x 65536 patterns): 3
    cone gates copied: 34
    leaf registers read by the cones: 19
    layout nets reused by the cones: 42
    gates of the old cones that become dead: 12
    eco_cones: PASS

``flow/eco.tcl`` then edited the database and logged::

    [INFO ECO-0001] Added 38 cells, removed 12, 117 nets touched.
    [INFO ECO-0002] Removed 580 fill cells around the new cells.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 1 down, 0 VT
    [INFO RSZ-0033] No hold violations found.
    [INFO DRT-0199]   Number of violations = 0.

The resized cell is one of the new gates. The new flops follow ``irq_enable`` and
``irq_clear`` in chain 0 and ``clear_seen`` and ``irq_pending`` in chain 3, which grow to 999
flops.

Sign-off
--------

Run eco1 used the 1.0 bench, which fails on the 1.1 register map as expected (ID, IRQ_ENABLE
after a write of ones, IRQ_STATUS after a blink frame), and every layout check passed. Run eco2
(``signoff run signoff/getxo_ete_eco.toml --record -j 8``) used the patched bench::

    PASS  frozen       7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  bench        14 of 14 items passed, 653 s
    PASS  gatesim      20 of 20 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1073 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS getxo_ete_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage of the patched RTL stayed at its bar with the one 1.0 exclusion, and the default
mutant draw on the patched RTL left the survivors default 19, 93 and 99 of 1.0. The frozen
figures against the 1.0 DEF and their goals from the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO (eco2)
     - Goal
   * - cells added
     - 38
     - <= 38
   * - cells removed
     - 12
     - <= 12
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 138
     - <= 150

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (full5)
     - 1.1 (eco2)
   * - Setup slack, SS, func
     - +25.9 ps
     - +25.9 ps
   * - Hold slack, FF
     - +11.2 ps
     - +11.4 ps
   * - Synthesized cells
     - 50,253
     - 50,306
   * - Cell area
     - 7,863.6 um2
     - 7,866.9 um2
   * - Wire length
     - 328,490 um
     - 328,990 um
   * - Power, workload
     - 66.44 mW
     - 66.45 mW
   * - Timed endpoints
     - 33,162
     - 33,178
   * - Bench latency
     - 18,763 cycles
     - 18,763 cycles

The five worst setup paths in each mode and the five worst hold paths are those of full5 with
the same slacks (``runs/r11_worst_paths.rst`` against ``runs/r09_worst_paths.rst``). No path
through the new cells is among them. The paths through the new cells were not listed on their
own.

DRC of the changed layout
-------------------------

A draw judges 50 of the 247 windows. We ran ``--only drc`` with seeds 2 to 30, each with its
own ``--out``, beside eco1's default draw, until ``make drc-windows`` found every new cell and
every vertex of every rerouted wire inside a judged window::

    draws: 30
    distinct windows judged: 191
    cells added: 38
    nets rerouted: 126
    judged windows that hold a change: 42
    changed objects outside every judged window: 0
    drc_windows: PASS

Every draw passed. The script counts a net as rerouted when its wiring in the DEF differs from
1.0 (126 nets). Sign-off counts 138, and the list of the other 12 was not compared. The window
extents come from the via shapes in each window's GDS, and two window files with no vias (inside
an SRAM) were left out.

Window accounting corrected (release 1.2 work)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 12 nets between 126 and 138 are the nets that the ECO deleted with its 12 removed cells
(``_009610_``, ``_009612_`` to ``_009615_``, ``_009619_``, ``_009621_``, ``_037089_``,
``_037622_`` to ``_037624_`` and ``net4810``). Sign-off counts a net that is absent from either
layout, while the script read only the nets of the 1.1 DEF. It now counts 88 rerouted, 38 added
and 12 removed nets, 138 in all. The window extents were read from via shapes, which left out
two window files and stretched the others by their 0.6 um margin, so a wire just outside a
judged window was taken as judged. Each window file is now placed on sign-off's 10 um grid of
the die (19 x 13 = 247 windows, the count in every draw's report). The script was rerun on the
rebuilt 1.0 and 1.1 DEFs of run rebuild11 and the same 30 draws:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - Nets changed
     - 126
     - 138 (sign-off 138)
   * - Window files placed
     - 1,498 of 1,500
     - 1,500 of 1,500
   * - Distinct windows judged
     - 191
     - 193 of 247
   * - Windows that hold a change
     - 42, all judged
     - 37, 36 judged

Six wire statements of net ``_008500_`` (M4 to M6, y 27.42 to 27.86 um) lie in window c01r02,
which none of the 30 draws judged. That window of the 1.1 layout stays open.

Own checks on the ECO layout
----------------------------

``make checks-eco`` ran the own checks on the ECO netlist, layout and patched sources: SLVT,
pin order, utilization, stall reach, inlier latency, solver cycles, the clock-gate check in all
ten runs, and the scan shift through all eight chains (chains 0 and 3 at 999 flops).

Release bars
------------

Run ecorelease1 applied the release bars to the same layout, with its own output folder::

    signoff run signoff/getxo_ete_eco.toml --release -j 8 --out build/so/eco_release1
    SIGNOFF PASS getxo_ete_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every figure with the row that eco2 wrote into
``runs/signoff.csv``.

Views
-----

``make views-eco`` wrote the 1.1 views in 15 s. The LEF is byte for byte that of 1.0, and the
hand-off constraints differ only in the comment on the clock arrivals. ``make views-check-eco``
passed (record, LEF, timing models and constraints, shift of all eight chains of the hand-off
netlist) once the record script took the ECO's own DEF from the report, which also lists the
frozen 1.0 DEF; its first run had named the record one of another layout. Port slacks moved by
7 ps at most, on the rerouted ``s_axil_rdata[0]``.

From a fresh clone
------------------

Run fresh11eco cloned commit ``d29c332`` into a new folder with no ``build/`` and ran
``make eco``, which built 1.0 and the ECO in 2 min 16 s. The 1.0 DEF and netlist, and the ECO
DEF and the patched netlist, have the SHA-256 of the layouts that full6, eco2 and ecorelease1
judged::

    00941e37272601c6...  build/getxo_ete/final/getxo_ete.def
    6e8ecb74d706b56b...  build/getxo_ete/synth/getxo_ete.v
    cfd3264b4b8d45b2...  build/getxo_ete_eco/final/getxo_ete.def
    c82b67cbd00b0842...  build/getxo_ete_eco/synth/getxo_ete.v

CI
--

The CI test command (``.ci/run``) ran in a fresh clone of commit ``8377706`` with an empty
``HOME`` and passed 13 of 13 steps, the new ``eco-sources`` and ``eco-function`` (the ECO
configuration's lock, design and bench on the patched copy) and ``clock-gates`` among them.

Run fresh11 then ran ``make signoff`` in the same clone (43 min 11 s): views of both layouts,
both sign-offs side by side, and the own and view checks of both. It exited 0::

    SIGNOFF PASS getxo_ete: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS getxo_ete_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks matched ``runs/signoff.csv``, so every figure equals full6's and eco2's.
``make checks`` and ``make checks-eco`` passed (the clock-gate check in 9 and 10 runs, scan
shift, four-state run and the rest), and so did ``make views-check`` and ``make views-check-eco``.

Not run
-------

The paths through the new cells were not listed.
