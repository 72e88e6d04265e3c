==================
Getxo-ETE Releases
==================

Getxo-ETE has had seven releases of the base ``getxo_ete`` and three of the derivative ``getxo_ete_w64``.
Every release is built from the committed sources, since no layout or view is committed. The tags
``v1.0`` to ``v1.5.1`` exist only in the original repository and a clone carries none, so each release
below names a commit. We rebuild a release by checking that commit out in a fresh clone with an empty
``build/`` and running its rebuild command. Every commit in the table below is one from which a recorded
run rebuilt the signed-off DEF and netlist byte for byte and passed sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 9 12 24 19 24

   * - Release
     - ``clk``
     - Commit
     - Rebuild
     - Signed off in
     - Rebuild shown by
   * - 1.0
     - 889 ps
     - ``01ebf6a``
     - ``make signoff``
     - full5, release1
     - fresh1
   * - 1.1
     - 889 ps
     - ``d29c332``
     - ``make eco``, then ``make signoff`` (both configurations)
     - eco2, ecorelease1
     - fresh11eco, fresh11
   * - 1.2
     - 889 ps
     - ``8911cff``
     - ``make signoff``
     - full12, release12
     - fresh12
   * - 1.3
     - 800 ps
     - ``8f51ad8``
     - ``make signoff``
     - final13, release13
     - fresh13
   * - 1.4
     - 800 ps
     - ``58a9269``
     - ``make signoff`` (builds 1.4 and signs it off, then makes the 1.4.1 ECO)
     - final14, release14
     - fresh141
   * - 1.4.1
     - 800 ps
     - ``58a9269``
     - ``make signoff`` (builds 1.4, makes the ECO, runs both configurations)
     - eco141, release141
     - fresh141
   * - 1.5 (``getxo_ete_w64``)
     - 800 ps
     - ``d40bca2``
     - ``make signoff-w64``
     - final15, release15
     - freshw64b
   * - 1.5.1 (``getxo_ete_w64``)
     - 800 ps
     - ``dffca9d``
     - ``make signoff-w64``
     - final151, release151
     - fresh151
   * - 1.4.2
     - 800 ps
     - ``b2e8d46``
     - ``make signoff`` (builds 1.4 and signs it off, then makes the 1.4.2 ECO and runs its configurations)
     - eco142, release142
     - fresh142
   * - 1.5.2 (``getxo_ete_w64``)
     - 800 ps
     - ``b2e8d46``
     - ``make signoff-w64``
     - final152, release152
     - fresh152, with its routing check run again alone

Main figures
============

Setup slack is at SS in ``func`` and hold slack the worst over the corners. Power is sign-off's figure at
TT on the workload run and on the idle window of the register run.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 16 26

   * - Release
     - Setup
     - Hold
     - Workload power
     - Idle power
     - Runs
   * - 1.0
     - +25.9 ps
     - +11.2 ps
     - 66.44 mW
     - not measured
     - full5
   * - 1.1
     - +25.9 ps
     - +11.4 ps
     - 66.45 mW
     - not measured
     - eco2
   * - 1.2
     - +28.2 ps
     - +10.5 ps
     - 40.61 mW
     - 30.59 mW
     - full12, idle1
   * - 1.3
     - +9.4 ps
     - +6.9 ps
     - 41.20 mW
     - 23.51 mW
     - final13, idle13
   * - 1.4
     - +20.5 ps
     - +7.8 ps
     - 41.73 mW
     - 23.97 mW
     - final14, idle14
   * - 1.4.1
     - +20.5 ps
     - +7.7 ps
     - 41.73 mW
     - 23.98 mW
     - eco141, idle141
   * - 1.5 (``getxo_ete_w64``)
     - +17.7 ps
     - +7.4 ps
     - 39.67 mW
     - 23.53 mW
     - final15, idle15
   * - 1.5.1 (``getxo_ete_w64``)
     - +15.8 ps
     - +8.9 ps
     - 39.72 mW
     - 23.59 mW
     - final151, idle151
   * - 1.4.2
     - +20.5 ps
     - +8.3 ps
     - 41.73 mW
     - 23.98 mW
     - eco142, idle142
   * - 1.5.2 (``getxo_ete_w64``)
     - +19.6 ps
     - +3.9 ps
     - 39.52 mW
     - 23.58 mW
     - final152, idle152

Rebuild evidence
================

The table gives the SHA-256 prefixes of the signed-off DEF and synthesized netlist of each release and
the runs that rebuilt them. Each run is a fresh clone with an empty ``build/`` unless it says otherwise.
The GDS is not compared, because the merge writes its own time stamp into the file.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Release
     - DEF
     - Netlist
     - Runs (commit)
   * - 1.0
     - ``00941e37…``
     - ``6e8ecb74…``
     - fresh1 (``01ebf6a``), rebuild10 (``d55279c``, ``make gds`` into a new build folder of the
       working tree), fresh11eco (``d29c332``), rebuild11 (``537994d``)
   * - 1.1
     - ``cfd3264b…``
     - ``c82b67cb…`` (patched sources)
     - fresh11eco (``d29c332``), rebuild11 (``537994d``)
   * - 1.2
     - ``103a7c33…``
     - ``459e5687…``
     - fresh12 (``8911cff``), rebuild12 (``a769ef0``)
   * - 1.3
     - ``9b220bff…``
     - ``0c5e5b9b…``
     - fresh13 (``8f51ad8``)
   * - 1.4
     - ``65744299…``
     - ``0c5e5b9b…``
     - fresh141 (``58a9269``), base15 (``1f19807``, ``make gds`` into a new build folder, final
       netlist ``52bee6ff…``), fresh15 (``8918b87``)
   * - 1.4.1
     - ``6eeeea0d…``
     - ``a38e3e7c…`` (patched sources)
     - fresh141 (``58a9269``), fresh15 (``8918b87``)
   * - 1.5 (``getxo_ete_w64``)
     - ``f939e731…``
     - ``77961b9b…``
     - freshw64 (``0b187fb``), freshw64b (``d40bca2``)
   * - 1.5.1 (``getxo_ete_w64``)
     - ``3f163be8…``
     - ``77961b9b…``
     - fresh151 (``dffca9d``)
   * - 1.4.2
     - ``e1990c10…``
     - ``752e6e23…`` (patched sources)
     - fresh142 (``b2e8d46``)
   * - 1.5.2 (``getxo_ete_w64``)
     - ``c7ba31b4…``
     - ``bf1d094e…``
     - fresh152 (``b2e8d46``)

Releases 1.3 and 1.4 have the same synthesized netlist (``0c5e5b9b…``), and so have releases 1.5 and
1.5.1 (``77961b9b…``), whose placed DEF is also the same (``a625af5c…``). Run base151 rebuilt 1.4 and
1.4.1 byte for byte at ``0e363f4``, after the derivative's clock-tree rule had entered the shared flow
scripts.

The lock holds the limits and bench of the newest release. An older release rebuilt next to today's
lock is therefore judged against the limits and bench of a later release, and its ``signoff lock`` can
fail where the files differ. Runs fresh12 and fresh13 were cloned into folders with no lock beside
them, so their lock check had nothing to judge.

Release notes
=============

1.0
---

The first release of the block, at 889 ps on nine SRAMs. Run full5 signed off the layout rebuilt from
synthesis after the review of the full4 layout, with the fixed outline and the scan order after the clock
tree, and run release1 applied the release bars (records `Sign-off of the reviewed layout
<../runs/r09_closure.rst>`__ and `Release 1.0 runs <../runs/r10_release.rst>`__).

Run fresh1 ran ``make signoff`` in a fresh clone of ``01ebf6a``. It gave SIGNOFF PASS with 29 passed and
every figure equal to full5's, and the own and view checks passed. The later commits up to ``51b1a42``
change only documents, records, the solver check and a hook in the tool folder, and no recorded run
rebuilt from them.

1.1
---

The blink interrupt (IRQ_ENABLE[1], IRQ_STATUS[1], the blink term of ``irq`` and ID revision 2) as an ECO
on the routed 1.0 database. ``make eco`` applies ``eco/blink_interrupt.patch`` to a copy of the sources
and adds the changed cones with ``flow/eco.tcl``. Run eco2 counted 38 cells added, 12 removed, none
resized or moved and 138 nets rerouted, and chains 0 and 3 grew to 999 flops (record `Release 1.1 ECO
<../runs/r11_eco.rst>`__).

Run fresh11eco ran ``make eco`` in a fresh clone of ``d29c332``, and run fresh11 then ran ``make
signoff`` in the same clone, which gave SIGNOFF PASS for both configurations (29 and 30 passed). Run
rebuild11 showed the same four checksums from ``537994d`` with ``make eco``. The cell-adding ECO stage
was replaced in 1.4.1 by the metal-only ECO on spare cells (``flow/eco_spares.tcl``) and stays at 1.1's
commit.

1.2
---

Each SRAM's clock is gated on its own chip enable, and three register gates are added. It is a new
implementation from synthesis on the 1.0 outline, floorplan, pins, power grid and locked limits. The
workload power fell from 66.45 mW (eco2) to 40.61 mW (full12), and the port skew of ``clk`` at SS from
31.7 ps to 11.3 ps (record `Release 1.2: power recovery <../runs/r12_power.rst>`__).

Run fresh12 ran ``make signoff`` in a fresh clone of ``8911cff`` and gave SIGNOFF PASS with 28 passed,
with every figure equal to full12's and the own and view checks passing. Run rebuild12 rebuilt the same
DEF and netlist from the design commit ``a769ef0`` with ``make gds`` only.

1.3
---

``clk`` runs at 800 ps and ``axil_clk`` at 1,600 ps, and three idle clock gates stop the lanes, the
solver engine and the solver's frame registers outside a frame. Synthesis keeps 1.2's clock of 889 ps,
and placement and the clock-tree stage repair the layout to 800 ps. Idle power fell from 30.59 mW (idle1)
to 23.51 mW (idle13). The same layout is signed off at 889 ps with 28 passed, +98.4 ps and 39.18 mW (run
grade889, record `Release 1.3: 1.25 GHz speed grade <../runs/r13_speed.rst>`__).

Run fresh13 ran ``make signoff`` in a fresh clone of ``8f51ad8`` and gave SIGNOFF PASS with 28 passed,
with the own and view checks passing. Runs grade889 and release13 ran at the later commit ``b2942a3``,
which adds the 889 ps configuration and was not rebuilt from a clone.

1.4
---

The 1.3 RTL implemented again with 56 clusters of spare cells in the base layers (972 cells, 1.65% of
the cell area, 0.53 mW on the workload). The SRAM clock branches are tapped so that each SRAM is clocked
with the registers that launch into it, which cut the hold buffers on SRAM inputs from 1,190 to 58, and
the branch buffers stand beside their taps, which cut the port skew of ``clk`` at SS from 30.5 ps to
9.1 ps. The frame idle branch of the solver is proved unreachable, and ``make check-sram-reads`` holds
every SRAM read to the edge after its read. At 889 ps the layout gives SIGNOFF PASS with 29 passed,
+109.5 ps, 39.66 mW on the workload and 23.67 mW idle (runs grade889 and grade889_idle, record `Release
1.4: spare cells and the 1.3 margin findings <../runs/r14_spares.rst>`__).

The layout was built at ``8556158`` and its own checks ran at ``ea4020d`` (run checks14), but neither
commit was rebuilt from a clone. Run fresh141 ran ``make signoff`` in a fresh clone of ``58a9269``,
which rebuilt final14's DEF and netlist, gave SIGNOFF PASS for the 1.4 configuration with its recorded
figures and passed its idle goal with 23.97 mW.

1.4.1
-----

The overflow interrupt (IRQ_ENABLE[2], IRQ_STATUS[2], the overflow term of ``irq`` and ID revision 3) as
a metal-only ECO on the routed 1.4 database. It takes 41 spare gates from eleven clusters and 4 spare
flops, and rewires 113 nets on M2 to M7, with no cell added, removed, moved or resized (run eco141).
The RTL and the 1.4 scripts stay as they are. ``make eco`` applies ``eco/overflow_interrupt.patch`` to a
copy of the sources and makes the ECO on the 1.4 database (record `Release 1.4.1: the overflow interrupt
as a metal-only ECO <../runs/r141_metal_eco.rst>`__).

The ECO stage is that of ``4dee5a7``, and CI passed 13 of 13 steps at ``8047b67`` (run ci141), which is
not a rebuild. Run fresh141 ran ``make signoff`` in a fresh clone of ``58a9269`` in 121 minutes. Both
configurations gave SIGNOFF PASS against the recorded figures, and the idle goal and the own and view
checks of both layouts passed.

1.5
---

The derivative ``getxo_ete_w64`` is 1.4.1 with each point buffer on two ``fakeram_256x64`` macros, five
SRAMs in place of nine, in the base's outline and with every pin at its 1.4 place. An even point written
alone waits in a held register for its partner, and a pair register serves the broadcast's odd point
without a macro access. On the workload the macros are accessed 3,072 times in the raw buffer and 27,069
times in the compacted buffer (run checks15). Synthesis runs at 920 ps, so that the starting utilization
stays at 54.30%. Function, register map, ID and latency are those of 1.4.1, and the hand-off views name
the cell ``getxo_ete_w64`` (record `Release 1.5: derivative getxo_ete_w64 on 256x64 macros
<../runs/r15_w64.rst>`__).

The layout was built at ``8918b87`` and judged at ``8d5e0ae``, whose RTL change left the netlist byte
for byte. Run freshw64 ran ``make signoff-w64`` in a fresh clone of ``0b187fb`` and rebuilt the same
DEF and netlist, but ``make w64-lef-pins`` failed because a clean checkout holds no 1.4 LEF to compare
with, so ``0b187fb`` is not a commit to rebuild from. The check builds the 1.4 views first since
``d40bca2``. Run freshw64b ran ``make signoff-w64`` in a fresh clone of ``d40bca2`` in 7,479 s and
passed end to end with SIGNOFF PASS and 28 passed, the idle goal with 23.53 mW, every own check, the
view checks and the hand-off set.

1.5.1
-----

The derivative's second release keeps 1.5's RTL, synthesized netlist, placement, outline and pins, and
rebuilds the clock tree with each SRAM branch scheduled for hold at FF and for setup at SS after repair
(*Getxo-ETE Specification*, section SRAM branches (1.5.1)). The hold buffers fell from 760 to 598, and
those on or one logic cell behind the point-buffer macros' inputs from 190 to 60. The point-stream input
hold went from +7.4 to +32.2 ps (record `Release 1.5.1: SRAM clock branches scheduled for hold
<../runs/r151_sram_clocks.rst>`__).

Run fresh151 ran ``make signoff-w64`` in a fresh clone of ``dffca9d``: 6,351 s and exit 0, with the same synthesized netlist,
placed DEF, final DEF and final netlist as final151 (``77961b9b…``, ``a625af5c…``, ``3f163be8…``,
``ee894cd1…``), SIGNOFF PASS with 28 passed, the idle goal with 23.59 mW, every own check (the LEF pins
against 1.4's, 332 pins), the view checks and the hand-off set. Runs final151
(``--record``) and release151 (``--release``) judged the same layout in the working build, and the
later commits change records and documents only.

1.4.2
-----

Every ready output falls at the edge that first samples its domain's reset input low, so a beat or
AXI4-Lite request offered in the next cycle is taken after the reset instead of being taken and lost
(*Getxo-ETE Interface*, section Resets). The change is ``eco/ready_reset.patch``, applied after the 1.4.1
patch, and ``make eco`` now makes both changes as one metal-only ECO on the routed 1.4 database: 50 spare
gates and 4 spare flops, 134 nets on M2 to M7, no cell added, removed, moved or resized (run eco142). Each
ready register keeps its 1.4 cone behind a NAND2 and an INV spare. The overflow logic was mapped again
with them, so the metal is not 1.4.1's plus a delta. Register map and ID are those of 1.4.1 (record
`Ready outputs at reset entry <../runs/r142_ready_reset.rst>`__).

Run fresh142 ran ``make signoff`` in a fresh clone of ``b2e8d46`` in 179 minutes and rebuilt 1.4 and
1.4.2 byte for byte. Both configurations gave SIGNOFF PASS, and the idle goals, own checks and view checks
of both layouts passed. Runs eco142 (``--record``) and release142 (``--release``, 30 passed) judged the
same layout in the working build.

1.5.2
-----

The derivative laid out again from the sources of 1.4.2, with 1.5.1's outline, pins, flow and clock-tree
rule, so its readies fall at reset entry as in 1.4.2. It has 415 hold buffers (1.5.1: 598), and its worst
hold is +3.9 ps at FF on ``axil_rst_n`` into its entry register (run final152, record `Ready outputs at
reset entry <../runs/r142_ready_reset.rst>`__).

Run fresh152 ran ``make signoff-w64`` in a fresh clone of ``b2e8d46`` and rebuilt final152's netlists and
DEFs byte for byte, and the idle goal, own checks, view checks and hand-off set passed. Its sign-off run
failed only the routing check's rule item, whose router the kernel's out-of-memory killer ended while
other runs shared the machine; that check then passed alone in the same clone. Runs final152
(``--record``) and release152 (``--release``, 29 passed) judged the same layout in the working build.
