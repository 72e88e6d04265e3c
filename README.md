# Getxo-ETE

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It takes the frame's edge
points on a 64-bit AXI4-Stream, fits the upper and lower eyelids as parabolas, keeps the
pupil points that lie between them, scores 64 random five-point conics against those points
in four parallel lanes, and sends the best ellipse, both eyelid curves and a blink flag as
two beats on a 128-bit stream. The block is hardened flat in ASAP7 at 1.25 GHz (SS, 0.63 V,
100 C) with nine SRAMs; the headset's eye-tracking processor places one copy per eye camera.
The derivative `getxo_ete_w64` (release 1.5) is the same design on five SRAMs: its point buffers
use two 256x64 macros each, in the base's outline and pins.

![Routed layout](doc/layout.png)

![Routed layout of the derivative](doc/layout_w64.png)

The picture is written by `make image` from the routed layout of run final14: the eight point-buffer
SRAMs along the north edge under the stream pins, each with its clock gate (G) beside its clock pin, the
hypothesis SRAM against the east edge, the 56 spare-cell clusters (S), the register pins on the west edge
and the clock, reset and scan pins on the south edge. The placement by unit is drawn in the
specification, section Floorplan. The spares that release 1.4.1 uses and the nets that it rewires are
drawn in [doc/eco_metal.png](doc/eco_metal.png) (`make eco-image RUN=eco141`). The second picture
is the derivative's layout of run final15 (`make w64-image`): the raw pair at the west end of the
north edge, the compacted pair ending where the base's row ends, compaction between them.

## Targets and results

Release 1.4.1 is the current release of the base: release 1.4's layout with the overflow
interrupt added by a metal-only ECO on its spare cells. Release 1.5 is the derivative
`getxo_ete_w64` beside it: 1.4.1's function, ports, clocks and budgets with each point buffer on two
`fakeram_256x64` macros, five SRAMs in place of nine, in the base's outline with every pin at its 1.4
position. Its figures come from run final15, the sign-off run of the layout built at commit
`8918b87` and judged at `8d5e0ae` (whose RTL change left the netlist byte for byte), from run idle15
and from the own checks on that layout (run checks15). Release 1.4 implemented the RTL of release 1.3 again with spare
cells in the base layers and the clock tree's SRAM branches scheduled against their launch
registers. The 1.4.1 figures come from run eco141, the sign-off run of the ECO layout at commit
`4dee5a7`, and the 1.4 figures from run final14, the sign-off run of the layout built at commit
`8556158`, or from the own checks on those layouts (runs checks141 and checks14), unless the run
column says otherwise. Release 1.3's figures (run final13) stand beside them.

| Target | Limit | 1.4.1 | 1.5 (W64) | 1.4 | 1.3 | Run |
|---|---|---|---|---|---|---|
| **Core clock `clk`** | 800 ps (own goal), at most 889 ps | **800 ps** | **800 ps** | **800 ps** | 800 ps | eco141, final15, final14 |
| **Power, workload run, TT** | at most 42.2 mW (own goal) and 45 | **41.73 mW** | **39.67 mW** (own goal 40.0) | **41.73 mW** | 41.20 mW | eco141, final15, final14 |
| **Idle power, clocks running, no frame** | at most 24.8 mW (own goal) and 30.6 | **23.98 mW** | **23.53 mW** (own goal 23.78) | **23.97 mW** | 23.51 mW | idle141, idle15, idle14 |
| **ECO: cells added, removed, moved, resized** | 0 (own goals) | **0, 0, 0, 0** |  | | | eco141 (frozen check) |
| **ECO: nets rerouted** | at most 130 (own goal) | **113** |  | | | eco141 |
| ECO: base layers, placement, clock tree, pins, pin order, outline | unchanged | unchanged |  | | | eco141 (frozen check) |
| Spare cells | about 1 to 2% of the cell area | 45 in use, 927 free | 56 clusters, 982 cells, 1.66%, two AO22 and AOI21 per register cluster | 56 clusters, 972 cells, 1.65% | none | `scripts/spare_report.py`, eco141 |
| Setup slack, both modes, SS/TT/FF, 5% OCV | >= 0 | +20.5 ps (func, SS) | +17.7 ps | +20.5 ps | +9.4 ps | eco141, final15, final14 |
| Hold slack, both modes, every corner | >= 0 | +7.7 ps (FF) | +7.4 ps | +7.8 ps | +6.9 ps | eco141, final15, final14 |
| Hold buffers, all and on SRAM inputs | | 487 and 58 | 760 and 402 | 487 and 58 | 1,619 and 1,190 | final14, final15 |
| Port skew, clk at SS, TT, FF | <= 5% of the period (40 ps) | 9.4 ps at SS | 8.1, 8.0, 7.6 ps | 9.1, 6.2, 5.3 ps | 30.5, 16.7, 9.6 ps | eco141, final15, final14 |
| Latency, last point to second result beat, 4 lanes | <= 20,000 cycles | 18,763 | 18,763 | 18,763 | 18,763 | bench `workload` |
| Point read to inlier count | <= 9 cycles | 9 | 9 | 9 | 9 | `make check-latency` |
| Solver cycles a hypothesis | <= 200 | 198 | 198 | 198 | 198 | `make check-solver` |
| Static IR drop, worst rail | <= 3% | 1.37% | 1.52% | 1.37% | 1.33% | eco141, final14 |
| Outline | die 22,100 to 22,200 um² | 182.28 x 121.53 um, 22,151 um² | the same, pins at 1.4 positions (`make w64-lef-pins`) | same | same | eco141 |
| Size | about 50,000 placed cells, at most 100,000 synthesized | 50,586 synthesized (patched sources), 54,795 placed | 50,113 synthesized, 54,919 placed | 50,484, 54,795 (972 spares) | 50,484, 55,058 | eco141, final15, final14 |
| SLVT share of cells | <= 28% | 11.46% | 12.55% | 11.46% | 11.95% | `make check-slvt` |
| Starting and final utilization | 54% at the start (check at most 54.5%) | 54.41%, 59.29% | 54.30%, 59.57% (synthesis at 920 ps) | 54.35%, 59.29% | 54.35%, 59.11% | `make check-util` |
| Scan shift through all 8 chains | every chain | 8 of 8, 8,104 flops | 8 of 8, 8,262 flops | 8 of 8, 8,104 flops (127 spare) | 7,977 flops | `make check-scan` |
| Clock gates, idle gates, pass stalls, interrupt edges | every run | pass, 11 of 11 runs (overflow pending rose at V + 1 45 times) | pass, 12 of 12 runs (own gate table) | pass, 10 of 10 runs | same | checks141, checks14 |
| SRAM read data taken one edge after its read | every run | 11 of 11 runs | 12 of 12 runs, or served by the held or pair register | 10 of 10 runs, every SRAM and consumer reached | not checked | `make check-sram-reads` |
| SRAM clock pins | each behind its own gate | 9 of 9 | 5 of 5 | 9 of 9 | 9 of 9 | `make check-macro-clocks` |
| Stall reach | every lane and pipeline enable in the next cycle | 2,328 lane registers, 50 broadcast registers | 2,328 lane registers, 50 broadcast registers | same | same | `make check-stall` |
| DRC | clean | 0 violations in 21 draws, 186 windows, every changed window judged | 0 in 40 draws, 198 of 247 windows judged | 0 in sign-off's draw | 0 | eco141 and d141_N, final15 and d15_N, final14 |
| LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | clean | clean | eco141, final15, final14 |
| Equivalence with the synthesized sources | every register | 8,040 of 8,040 (patched sources) | every register | every register | every register | eco141, final15, final14 |
| Coverage, lines and branches | >= 90% | 100%, 99.84% | 100%, 99.84% | 100%, 99.84% (2 written exclusions, one proved) | 100%, 99.67% | eco141, final15, final14 |
| Mutants caught, all and control | >= 26/30, 14/20 | 28/30, 17/20 | 29/30, 16/20 | 29/30, 17/20 | 29/30, 17/20 | eco141, final15, final14 |
| Four-state run, control outputs after reset | never unknown | 0 unknown | 0 unknown | 0 unknown | 0 unknown | `make check-xprop` |

Figures that rest on the SRAMs are estimates, because the kit gives them only a typical timing
view and no layout. The design is one flat level, so there is no flat timing across a hierarchy
to add.

## Status

**Release 1.5, the derivative `getxo_ete_w64`, is signed off at 800 ps: SIGNOFF PASS** in run
final15 (`signoff run signoff/getxo_ete_w64.toml --record`), 28 checks passed with the locked limits
of the derivative and its own goals (800 ps, at most 40.0 mW on the workload), and run release15
(`--release`) gave SIGNOFF PASS, 29 passed. Its idle configuration passed its goal (at most
23.78 mW, below 1.4.1's 23.98 mW) with 23.53 mW (run idle15). The own checks on its sources and
layout pass (run checks15, `make w64-checks`), and its LEF pins equal 1.4's. `make signoff-w64` from a fresh clone of `0b187fb` with an empty `build/` (run freshw64, 98
minutes) rebuilt final15's DEF and netlist byte for byte (SHA-256 `f939e731…`, `77961b9b…`) and
passed sign-off, the idle goal, the view checks and every own check but the LEF pin comparison,
which found no 1.4 LEF in the clean build; the check now builds it first (`d40bca2`) and then
passed in that clone. A second run from a fresh clone of `d40bca2` with an empty `build/` (run freshw64b, 125 minutes) passed end to end: the same DEF and netlist, SIGNOFF PASS with 28 passed, the idle goal, every own check (the LEF pins against the 1.4 views that it built), the view checks and the hand-off set. The plan is in
*Getxo-ETE Specification*, section Derivative W64 (1.5), its review in the design review (cases 89
to 117), and the record in [runs/r15_w64.rst](runs/r15_w64.rst).

What 1.5 changes against 1.4.1:

- Point i of a buffer lives in macro (i div 2) mod 2, word i div 4, half i mod 2. The macro has no
  write mask, so an even point written alone waits in a held register for its partner, and the last
  point of an odd count is served from there. A pair register serves the broadcast's odd point
  without a macro access.
- The macros see 30,720 clock edges on the workload in place of 59,904: 39.67 mW against 41.73 mW,
  and 23.53 mW idle against 23.98 mW, mostly the macros' clock energy and the leakage of four
  macros fewer.
- Latency (18,763 cycles), function, register map and ID are 1.4.1's. The views name the cell
  `getxo_ete_w64` (`make w64-views-handoff`).
- Setup +17.7 ps and hold +7.4 ps against +20.5 and +7.7 ps. Synthesis runs at 920 ps, so that the
  held and pair registers leave the starting utilization at 54.30%.
- `make signoff` does for 1.4 and 1.4.1 what it did. From a fresh clone of `8918b87` with an empty
  `build/` (run fresh15, 3 hours on a shared machine) it rebuilt final14's and eco141's DEF and
  netlists byte for byte (SHA-256 `65744299…`, `0c5e5b9b…`, `6eeeea0d…`, `a38e3e7c…`), gave SIGNOFF
  PASS for both configurations (28 and 29 passed), passed both idle goals (1.4.1's configuration
  is new) and the own and view checks of both layouts. Run base15 showed the same for 1.4 at
  `1f19807`.

**Release 1.4.1 is signed off at 800 ps: SIGNOFF PASS** in run eco141 (`signoff run
signoff/getxo_ete_eco.toml --record`), 29 checks passed with the locked limits, a frozen table whose
start is the 1.4 routed layout, and the project's goals (release 1.3's, and no cell added, removed,
moved or resized, at most 130 nets rerouted), and run release141 (`--release`) gave SIGNOFF PASS, 30
passed. Equivalence is judged against the synthesized patched sources. The own checks, compiled
from the patched sources and monitors (run checks141), and the view checks of the ECO layout pass.
The plan is in *Getxo-ETE Specification*, section Release 1.4.1, its review in the design review
(cases 69 to 88), and the record in [runs/r141_metal_eco.rst](runs/r141_metal_eco.rst). `make
signoff` from a fresh clone of `58a9269` with an empty `build/` (run fresh141) rebuilt final14's and
eco141's DEF and netlists byte for byte (SHA-256 `65744299…`, `0c5e5b9b…`, `6eeeea0d…`,
`a38e3e7c…`), gave SIGNOFF PASS for both configurations with every figure of this README, and passed
the idle goal, the own checks and the view checks of both layouts. The CI test command now runs
the derivative's steps beside the base's and passed 20 of 20 in a fresh clone with an empty `HOME`
(run ci15b, 16 minutes). Before that it passed 13 of
13 steps in a fresh clone with an empty `HOME` (run ci141, 14 minutes).

**Release 1.4 is signed off at 800 ps: SIGNOFF PASS** in run final14 (`signoff run
signoff/getxo_ete.toml --record`), 28 passed, and run release14 (`--release`), 29 passed. The idle
configuration passed its goal with 23.97 mW (run idle14), and the own checks (run checks14) and view
checks pass. The same layout is signed off at 889 ps (runs grade889 and grade889_idle, `make
signoff-889`): SIGNOFF PASS, 29 passed, setup +109.5 ps, hold +7.8 ps, 39.66 mW on the workload and
23.67 mW idle. The plan is in *Getxo-ETE Specification*, section Spare cells, and the record in
[runs/r14_spares.rst](runs/r14_spares.rst). `tb/pending` is empty.

What 1.4 changes:

- 56 clusters of spare cells (NAND2, NOR2, AOI21, OAI21, AOI22, AO22, XOR2, INV, BUF, scan flops on
  `clk` and, beside the register block, on `axil_clk`) stand on an 18 um grid and beside the
  register block, the interrupt register and the selector, inputs tied, so that a later fix needs
  metal masks only. They cost 0.53 mW on the workload.
- The SRAM clock branches are tapped higher in the tree, so each SRAM is clocked with the registers
  that launch into it: the hold buffers on SRAM inputs fall from 1,190 to 58, and the worst setup
  path is no longer an SRAM address.
- The branch buffers stand beside their taps, which ends the weak branch behind the ingest port
  registers: port skew 9.1 ps against 30.5.
- The frame idle branch of the solver is proved unreachable and excluded with that proof; a new own
  check holds every SRAM read to the edge after its read (design review case 36, closed).

What 1.4.1 changes:

- IRQ_ENABLE[2] enables an overflow interrupt, IRQ_STATUS[2] holds overflow pending, `irq` ORs the
  third term, and ID reads revision 3 (*Getxo-ETE Interface*, sections Register map and Interrupt).
- The change takes 41 spare gates and 4 spare flops in eleven clusters and rewires 113 nets on M2
  to M7. Every base layer, M8 and M9 are those of 1.4, so only metal and via masks change.
- The RTL and the 1.4 scripts stay as they are, so `make` still rebuilds the 1.4 layout. The RTL and
  testbench changes are `eco/overflow_interrupt.patch`, which `make eco` applies to a copy before it
  makes the ECO on the 1.4 database. The patched testbench adds the run `overflow_interrupts` and
  moves only the ID, the IRQ_ENABLE mask and the overflow run's IRQ_STATUS.

Open, and listed here because no check fails on them:

- Derivative: 402 of its 760 hold buffers stand on SRAM inputs (1.4: 58). The branch scheduling
  judged the macro clocks with placement parasitics; at sign-off the macros are clocked up to 20 ps
  after their launching registers at FF. Not traced further.
- Derivative: the point-stream input hold is +7.4 ps at FF (1.4.1: +29.8 ps), the block's worst.
- Derivative: 49 of the 247 die windows stayed unjudged after 40 DRC draws (all 40 clean), most of
  them over the macros and on the south and east edges ([record](runs/r15_w64.rst)).
- Derivative: mutant 108 (the raw buffer's pair register never valid) survives the locked bench,
  because only the access count changes. The derivative's clock-gate monitor fails on it in 12 of 12 runs (`tests/faults/w64_pair_never_valid.patch`, [record](runs/r15_w64.rst)).

- Hold at FF is +7.7 ps (AXI4-Lite read address, whose minimum input delay is 0 ps).
- Every AO22 and AOI21 spare within 18 um of the interrupt register is now used; the spare plan for
  the next base asks for two of each in every register cluster.
- The worst slew of 1.4.1 is 278 ps of 320 ps at SS, on an existing net that a spare now reads
  (design review, case 87).
- DRC on the 1.4 layout: only sign-off's default draw ran. In the 1.3 layout windows c01r12 and
  c06r12 stayed unjudged after 28 draws, and in the 1.2 layout c01r12 after 40 further draws.
- Seed 3, 27 (a solver ready-mask bit inverted) survives the locked bench and is caught by
  `make check-solver` only ([record](runs/r14_findings_proofs.rst)). Mutant 24 of the 1.4.1 draw,
  proved equivalent in final14, had no proof in eco141 and counts as a survivor there. The other
  survivors stay open as listed in the [record of the mutant draws](runs/r07_mutants.rst).
- The bench never raises `scan_en`, so the gates' and used spare flops' shift behaviour rests on the
  cell models and the scan shift simulation.
- The rtl check proves most compare points and leaves the rest to its random runs.
- The IR figure feeds the grid at all nine M9 pins of each rail, because no bump map was given.

## Releases

Clones carry no tags, so each release is rebuilt from the commit in the third column
(`git checkout COMMIT` in a fresh clone with an empty `build/`).

| Release | Clock | Commit to check out | Rebuild | Signed off in |
|---|---|---|---|---|
| 1.0 | 889 ps | `51b1a42` (design `01ebf6a`) | `make gds`, then `make signoff` | full5, release run of 1.0 |
| 1.1 | 889 ps | `537994d` (design `d55279c`, patch and ECO stage) | `make eco`, then `make signoff` (both configurations) | eco2, ecorelease1 |
| 1.2 | 889 ps | `a769ef0` | `make gds`, then `make signoff` | full12, release12 |
| 1.3 | 800 ps | `8f51ad8` (design `8be3977`; later commits to the tag `v1.3` change records, documents and the 889 ps configuration) | `make gds`, then `make signoff` | final13, release13 |
| 1.4 | 800 ps | `ea4020d` (layout scripts as of `8556158`; later commits change records and documents) | `make gds`, then `make signoff` | final14, release14 |
| 1.4.1 | 800 ps | `8047b67` (ECO stage as of `4dee5a7`; later commits change records and documents) | `make signoff` (builds 1.4, applies the ECO, runs both configurations) | eco141, release141 |
| 1.5 (`getxo_ete_w64`) | 800 ps | `0b187fb` (layout as of `8918b87`, RTL as of `8d5e0ae`; later commits change records, documents, the report that the derivative's view record names, and add a fault patch; tag `v1.5`) | `make signoff-w64` | final15, release15 |

The lock holds the limits and bench of the newest release. An older release rebuilt next to
today's lock is therefore judged against the limits and bench of a later release, and its
`signoff lock` can fail where the files differ. Run rebuild12 cloned `a769ef0` into an empty
folder and ran `make gds` (about 3 minutes): it wrote full12's DEF and synthesized netlist byte
for byte (SHA-256 `103a7c33…` and `459e5687…`). Run rebuild11 did the same for 1.1 from
`537994d` with `make eco` ([1.2 record](runs/r12_power.rst)).

Release 1.0 to 1.3 in short:

- 1.0 (run full5, [record](runs/r09_closure.rst), [release](runs/r10_release.rst)): setup
  +25.9 ps, hold +11.2 ps, 66.4 mW.
- 1.1 (runs eco2 and ecorelease1, [record](runs/r11_eco.rst)): the blink interrupt as an ECO on
  the routed 1.0 database, setup +25.9 ps, hold +11.4 ps, 66.4 mW.
- 1.2 (runs full12 and release12, [record](runs/r12_power.rst)): each SRAM's clock gated by
  access and three register gates, setup +28.2 ps, hold +10.5 ps, 40.6 mW, idle 30.6 mW.
- 1.3 (runs final13 and release13, [record](runs/r13_speed.rst)): `clk` at 800 ps and three idle
  gates, setup +9.4 ps, hold +6.9 ps, 41.2 mW, idle 23.5 mW.

The 1.1 ECO added cells with `flow/eco.tcl`; that stage was replaced in 1.4.1 by the metal-only ECO on
spare cells (`flow/eco_spares.tcl`), and stays at 1.1's commit.

## Using it

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command: function checks (lock, design, bench, coverage, mutants), the ECO configuration's lock, design and bench checks on the patched copy, the model's own tests, synthesis to global placement with its constraint checks, the equivalence proof of the placed netlist, the early sign-off run, the floorplan check and the own RTL checks; beside them the derivative's function checks with coverage and mutants, its flow to global placement with the constraint checks, equivalence, early sign-off run and floorplan and scan check |
| `make gds views` | Synthesis to GDS, then the hand-off views in `build/getxo_ete/views/` (below) |
| `make views-check` | Checks each view against the final layout and sign-off's figures |
| `make signoff` | Rebuilds the 1.4 layout and its views from a clean checkout, runs the sign-off command, the idle power goal (`signoff/getxo_ete_idle.toml`), the own checks (`scripts/checks.mk`) and the view checks; then makes the 1.4.1 ECO and runs its sign-off configuration (`signoff/getxo_ete_eco.toml`), the own checks on the patched sources and the view checks of the ECO layout |
| `make eco`, `make views-eco` | The 1.4.1 ECO on the routed 1.4 database, and its views in `build/getxo_ete_eco/views/` |
| `make drc-windows DRC_DRAWS=...` | Which windows that hold a used spare or a rerouted net the listed DRC draws judged |
| `make signoff-w64` | Rebuilds the derivative `getxo_ete_w64` and its views from a clean checkout, runs its sign-off configuration (`signoff/getxo_ete_w64.toml`), its idle goal (`signoff/getxo_ete_w64_idle.toml`), its own checks (`make w64-checks`), the view checks and the hand-off set with the cell named `getxo_ete_w64` |
| `make w64-gds`, `make w64-TARGET` | Any target of the base's flow for the derivative, in `build/getxo_ete_w64/` (`w64/w64.mk`) |
| `make check-w64-buffer` | Directed test of the derivative's point buffer against a reference of both buffers |
| `make drc-die DRC_DIE_DRAWS=...`, `make w64-drc-die` | Which windows of the die the listed DRC draws judged |
| `make signoff-889` | Judges the same layout at the 1.125 GHz grade (889 ps) with `signoff/getxo_ete_889.toml`, and its idle power with `signoff/getxo_ete_889_idle.toml` |
| `make floorplan-images RUN=name` | The placement by unit and the global-route usage in `doc/` |
| `make report`, `make image` | Stage timing reports and the layout picture |
| `python3 model/gen_cases.py` | Rewrites the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.

## Hand-off views

`make w64-views` writes the derivative's views into `build/getxo_ete_w64/views/`, `make
w64-views-check` checks them, and `make w64-views-handoff` copies them to
`build/getxo_ete_w64/views_w64/` with the cell and the files named `getxo_ete_w64`.
`make views` writes the views from the final 1.4 layout into `build/getxo_ete/views/`, and
`make views-check` checks them; `make views-eco` and `make views-check-eco` do the same for the 1.4.1
layout in `build/getxo_ete_eco/views/`, which the chip takes. No view is committed. The integration notes give each view in
full, with the clocks, resets, budgets, scan and power that the chip must respect.

| File | For |
|---|---|
| `getxo_ete.gds` | the chip's GDS merge (the SRAMs are empty cells) |
| `getxo_ete.lef` | the chip's floorplan and router: size, pins, obstructions on M1 to M8, supply pins on M9 |
| `getxo_ete_ss.lib`, `getxo_ete_ff.lib` | the chip's timing at SS and FF, each written in a session of its own corner |
| `getxo_ete.v` | the chip's netlist and gate-level simulation, scan inserted, without taps and fill |
| `getxo_ete_scan_chains.txt` | test: each chain's ports, length, clocks, lockup latch and flops in shift order |
| `getxo_ete.spef` | parasitics of the final layout |
| `getxo_ete_{func,shift}_{ss,ff}.sdc` | stand-alone block constraints by mode and corner, clock arrival as numbers |
| `getxo_ete_signoff.txt`, `.json` | the sign-off record of the run that judged this layout |

## Required tools

- `signoff`, the machine's sign-off command, configured in `signoff/getxo_ete.toml`. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Verilator, KLayout,
  Python 3.
- The synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
  with their versions and the step that each runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level self-checking testbench (locked), the clock-gate, idle-gate, interrupt-edge and SRAM-read monitors, the pass-stall bench, and the open items (`tb/pending`) |
| `model/` | Bit-exact reference model, case generator and the model's tests |
| `tests/` | Generated cases, the latency and four-state benches, and the behavioural SRAM and clock-gate models (sign-off's bench runs use the SRAM models too) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and stage scripts |
| `scripts/` | Own checks, CI steps |
| `signoff/` | Sign-off configurations (the 1.4 layout at 800 ps, its idle power window, the layout at 889 ps on the workload and idle, the 1.4.1 ECO layout) and locked limits |
| `eco/` | The 1.4.1 change as a patch of the RTL and testbench, and its list of changed and new registers |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and records of the runs that decided something |
