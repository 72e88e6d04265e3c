# Getxo-ETE

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It takes the frame's edge points on a 64-bit
AXI4-Stream, fits the upper and lower eyelids as parabolas, scores 64 random five-point conics against the
pupil points between them in four parallel lanes, and sends the best ellipse, both eyelid curves and a blink
flag as two beats on a 128-bit stream. The block is hardened flat in ASAP7 at 1.25 GHz (SS, 0.63 V, 100 C),
and the headset's eye-tracking processor places one copy per eye camera. The base `getxo_ete` holds nine
SRAMs. The derivative `getxo_ete_w64` puts each point buffer on two 256x64 macros, five SRAMs in all, in the
base's outline and pins. The level `getxo_ete_l5`, in progress, scores with five lanes in an outline of its own.

![Routed layout of getxo_ete](doc/layout.png)

`make image` draws the routed layout of run final14, whose base layers 1.4.1 keeps, with the point-buffer SRAMs
along the north edge, their clock gates (G) and the spare clusters (S). The derivative's layout is
[doc/layout_w64.png](doc/layout_w64.png).

## Targets and results

The base's release 1.4.1 is 1.4's layout with the overflow interrupt added in metal on its spare cells. Its
figures come from run eco141 (commit `4dee5a7`), the derivative's release 1.5.1 from run final151 (layout
built at `dffca9d`), and the own checks from runs checks141 and fresh151. Older releases are in
[Getxo-ETE Releases](doc/releases.rst), and every run is in the [table of runs](runs/README.rst).

| Target | Limit | getxo_ete 1.4.1 | getxo_ete_w64 1.5.1 | Run |
|---|---|---|---|---|
| Core clock `clk` | 800 ps (own goal), at most 889 ps | **800 ps** | **800 ps** | eco141, final151 |
| Power, workload run, TT | at most 45 mW, own goals 42.2 mW (base) and 40.0 mW (derivative) | **41.73 mW** | **39.72 mW** | eco141, final151 |
| Idle power, clocks running, no frame | at most 30.6 mW, own goals 24.8 mW (base) and 23.78 mW (derivative) | **23.98 mW** | **23.59 mW** | idle141, idle151 |
| Setup and hold slack, both modes, every corner, 5% OCV | at least 0 | +20.5 and +7.7 ps | +15.8 and +8.9 ps | eco141, final151 |
| Hold buffers on or one logic cell behind the point-buffer SRAMs' inputs, and in all | at most 100 on those inputs (own goal) | 20 and 487 | 60 and 598 | release141, final151 (`scripts/sram_hold_buffers.py`) |
| Port skew, `clk` at SS | at most 5% of the period (40 ps) | 9.4 ps | 9.5 ps | eco141, final151 |
| Static IR drop, worst rail | at most 3% | 1.37% | 1.42% | eco141, final151 |
| Die | 22,100 to 22,200 um² | 182.28 x 121.53 um, 22,151 um² | the same, every pin at its 1.4 place | eco141, final151, fresh151 |
| Cells, synthesized and placed | at most 100,000 synthesized, about 50,000 placed | 50,586 and 54,795 | 50,113 and 54,766 | eco141, final151 |
| Spare cells | about 1 to 2% of the cell area | 972 (1.65%), 45 of them in use | 982 (1.66%), placed as in 1.5 | final14, eco141, final15 |
| ECO cells added, removed, moved and resized, nets rerouted | 0 each, at most 130 nets (own goals) | 0, 0, 0, 0 and 113 | not an ECO | eco141 |
| SLVT share of cells | at most 28% | 11.46% | 13.63% | checks141, fresh151 |
| Utilization, start and final | at most 54.5% at the start | 54.41%, 59.29% | 54.30%, 59.49% | checks141, fresh151 |
| Cycles from the last point to the second result beat, from a point read to its inlier count, and of the solver for a hypothesis | at most 20,000, 9 and 200 | 18,763, 9 and 198 | 18,763, 9 and 198 | eco141 and checks141, final151 and fresh151 |
| Scan shift through all 8 chains | every chain | 8,104 flops | 8,262 flops | checks141, fresh151 |
| Clock-gate, idle-gate, pass-stall, interrupt-edge and SRAM-read monitors | every bench run | 11 of 11 runs | 12 of 12 runs | checks141, fresh151 |
| SRAM clock pins, each behind its own gate | every SRAM | 9 of 9 | 5 of 5 | checks141, fresh151 |
| Stall reach in the next cycle | every lane and pipeline enable | 2,328 lane and 50 broadcast registers | the same | checks141, fresh151 |
| DRC, LVS, routing | clean | clean, 0 DRC in 21 draws that judged every changed window | clean, 0 DRC in 40 draws that judged 200 of 247 windows | eco141 and d141_N, final151 and d151_N |
| Equivalence with the synthesized sources | every register | 8,040 of 8,040 (patched sources) | every register | eco141, final151 |
| Coverage, lines and branches | at least 90% | 100%, 99.84% | 100%, 99.84% | eco141, final151 |
| Mutants caught, all and control | at least 26/30 and 14/20 | 28/30, 17/20 | 29/30, 16/20 | eco141, final151 |
| Four-state run, control outputs after reset | never unknown | 0 unknown | 0 unknown | checks141, fresh151 |

Figures that rest on the SRAMs are estimates, because the kit gives the macros a typical timing view only.

## Status

**Release 1.4.1 of `getxo_ete` is signed off at 800 ps.** Runs eco141 (`signoff run signoff/getxo_ete_eco.toml
--record`) and release141 (`--release`) gave SIGNOFF PASS with 29 and 30 checks passed, and the idle goal
(idle141) and own and view checks (checks141) pass. `make signoff` in a fresh clone of `58a9269` rebuilt 1.4 and
1.4.1 byte for byte and passed every check (run fresh141, [record](runs/r141_metal_eco.rst)).

**Release 1.5.1 of `getxo_ete_w64` is signed off at 800 ps.** It keeps 1.5's RTL, netlist, placement, outline
and pins, with each SRAM clock branch scheduled for hold at FF and setup at SS (spec section SRAM branches
(1.5.1), [record](runs/r151_sram_clocks.rst)). Runs final151 (`signoff run signoff/getxo_ete_w64.toml
--record`) and release151 (`--release`) gave SIGNOFF PASS with 28 and 29 passed, and the idle goal passes
(idle151). `make signoff-w64` in a fresh clone of `dffca9d` rebuilt the same netlists and DEFs and passed end to end in 106 minutes, with every own check, the view checks and the hand-off set (run fresh151). Release 1.5 (runs final15, release15, freshw64b) stays
in the [releases](doc/releases.rst) for a chip that holds its views. The CI test command passed 20 of 20 steps in 17 minutes (run ci151). Tag `v1.5.1` marks the commit that
lands the 1.5.1 records (clones carry no tags), and `dffca9d` is the commit to rebuild from.

**Release 1.6 of `getxo_ete_l5` is in progress.** It is release 1.4.1 with five scoring lanes (spec section
Derivative L5 (1.6), [record](runs/r16_l5.rst)), which bring the bench's workload from 18,763 to 15,857 cycles.
Its first synthesis counts 55,526 cells, and the outline sized from it by the floorplan rule is frozen at
188.110 x 125.575 um (23,622 um²). The first full pass closed without a fix: run full16 passed every check but
the record row, and run rec16 (`--record`, same layout, built at `38d2f99`) gave SIGNOFF PASS with 28 passed.
`make signoff-l5` in a fresh clone of `dbeb8a3` rebuilt the level byte for byte and passed every check (run
fresh16), and 23 more DRC draws were clean (d16_N, 194 of 247 windows judged). The base and W64 still rebuild
byte for byte (run rebuild16), and the CI test command, now with the level's
steps, passed 30 of 30 in 22 minutes (run ci16). Its views, `--release` run and release entry are not done yet.

| Figure, getxo_ete_l5 | Limit or goal | Value | Run |
|---|---|---|---|
| Workload latency | at most 16,684 cycles | 15,857 cycles (12.7 us at 800 ps) | rec16 |
| Setup and hold slack, both modes, every corner | at least 0 at 800 ps | +17.3 and +8.9 ps | rec16 |
| Power, workload and idle | own goals 44.97 and 24.48 mW, at most 45 and 30.6 mW | 44.75 and 24.07 mW | rec16, idle16 |
| Port skew `clk` at SS, IR drop worst rail | at most 40 ps, 3% | 11.2 ps, 1.88% | rec16 |
| Cells synthesized and placed, SLVT, utilization start and final | at most 100,000, 28%, 54.5% | 55,526 and 60,388, 13.80%, 54.06% and 59.10% | rec16, checks16 |
| Coverage lines and branches, mutants all and control | 90%, 85% and 70% | 100% and 99.84%, 29/30 and 17/20 | rec16 |
| Own checks (`make l5-checks`) and review tests (`make l5-review`) | every check | all pass: clock gates 11 of 11 runs with five lane gates, stall reach 2,910 lane registers, 9 cycles in each of five lanes, scan 8 chains and 8,778 flops | checks16, review16 |

Open, and listed here because no check fails on them:

- Of the derivative's 598 hold buffers, 104 drive SRAM inputs through buffers alone and 78 stand one logic
  cell back (final151). The repair after global routing placed 62 of the 104, 47 on the hypothesis SRAM's
  data, where the clock-tree stage's estimate had met its 12 ps target. The rule's 2 ps allowance rests on
  one layout (final15).
- The point-stream inputs are the derivative's worst setup path, +15.8 ps at SS, since the repair now
  buffers them for hold (+32.2 ps at FF, final151).
- Mutant 108 of final15, which holds the raw buffer's pair register invalid, survives the locked bench
  because only the access count changes. The derivative's clock-gate monitor fails on it in 12 of 12 runs.
- In 1.4.1 the hold at FF is +7.7 ps on the AXI4-Lite read address, whose minimum input delay is 0 ps, and
  the worst slew is 278 ps of 320 ps at SS on a net that a spare now reads (eco141, design review case 87).
- Every AO22 and AOI21 spare within 18 um of the interrupt register is used. The spare plan for the next
  base asks for two of each in every register cluster.
- 47 of the derivative's 247 DRC windows stayed unjudged after 40 clean draws of 1.5.1 (final151 and
  d151_N), over the macros, on the east column beside the hypothesis SRAM and in the south-west and
  south-east corners. How sign-off picks its windows was not examined. Only the default draw ran on the 1.4 layout. Windows c01r12 and
  c06r12 stayed unjudged after 28 draws on the 1.3 layout (d13_N), and c01r12 after 40 more on 1.2's (d12_N).
- Mutant 27 of the seed 3 draw on 1.3 (run mut3_13, a solver ready-mask bit inverted) survives the locked
  bench and is caught only by `make check-solver`. Mutant 24, proved equivalent in final14, had no proof in
  eco141 and counts as a survivor there. The others are listed in the [record of the mutant draws](runs/r07_mutants.rst).
- In the five-lane level the planned power savings were only partly taken (lane trees 0.074 mW over the
  estimate, spare flops 0.056 of 0.10 mW saved), so the workload is 44.75 mW against the plan's 44.47 mW
  and the goal of 44.97 mW. Its VSS drop peaks at 1.88% where three SRAM branch buffers stand beside the leaf
  buffer that they tap, between compacted banks 2 and 3, and 53 of its 247 DRC windows
  are still unjudged after 24 clean draws (rec16, d16_N).
- The bench never raises `scan_en`, so the shift of the gates and used spare flops rests on the cell models
  and the scan shift simulation. The rtl check proves most compare points and leaves the rest to its random
  runs. The IR figure feeds the grid at all nine M9 pins of each rail, because no bump map was given.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command. Function checks (lock, design, bench, coverage, mutants) of the base, of the ECO configuration on the patched copy, of the derivative and of the five-lane level, the model's tests, the flow to global placement with its constraint checks, equivalence, the early sign-off run, the floorplan check and the own RTL checks |
| `make signoff` | The base's figures. Rebuilds the 1.4 layout and its views, runs the sign-off command, the idle goal, the own checks and the view checks, then makes the 1.4.1 ECO and does the same for it |
| `make signoff-w64` | The derivative's figures. Rebuilds `getxo_ete_w64` and its views, runs its sign-off and idle configurations, its own checks (`make w64-checks`), the view checks and the hand-off set |
| `make signoff-l5` | The five-lane level's figures so far. Rebuilds `getxo_ete_l5`, runs its sign-off and idle configurations and its own checks (`make l5-checks`) |
| `make signoff-889` | Judges the 1.4 layout at the 1.125 GHz grade (889 ps), on the workload and idle |
| `make gds views`, `make eco views-eco` | The 1.4 layout and its views, and the 1.4.1 ECO on the routed 1.4 database and its views |
| `make w64-TARGET` | Any target of the base's flow for the derivative, in `build/getxo_ete_w64/` (`make w64-gds`) |
| `make l5-TARGET`, `make l5-checks`, `make l5-review` | Any target of the base's flow for the five-lane level, in `build/getxo_ete_l5/` (`make l5-gds`), its own checks and its design-review tests |
| `make drc-windows DRC_DRAWS=...`, `make drc-die DRC_DIE_DRAWS=...` | Which windows the listed DRC draws judged |
| `make w64-sram-clock-trace RUN=name`, `python3 scripts/sram_hold_buffers.py build/signoff/name` | Each SRAM's clock against its launching registers, and the hold buffers on SRAM inputs, of a sign-off run |
| `make report`, `make image`, `make floorplan-images RUN=name` | Stage timing reports and the pictures in `doc/` |
| `python3 model/gen_cases.py` | Rewrites the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

## Required tools

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools, listed in [tools/README.rst](tools/README.rst)
  with their versions and the step that each runs.
- The asap7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and Python 3.

## Hand-off views

`make views-eco` writes the views of the 1.4.1 layout, which the chip takes, into `build/getxo_ete_eco/views/`,
`make views` those of 1.4 into `build/getxo_ete/views/`, and `make w64-views-handoff` the derivative's into
`build/getxo_ete_w64/views_w64/` with the cell named `getxo_ete_w64`. Each set holds the GDS (SRAMs as empty
cells), LEF, Liberty at SS and FF, scan-inserted netlist, chain file, SPEF, constraints by mode and corner, and
the sign-off record. No view is committed. The integration notes give each view in full, with the clocks,
resets, budgets, scan and power that the chip must respect.

## Repository layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level self-checking testbench (locked), the own monitors, directed tests and open items (`tb/pending`) |
| `model/` | Bit-exact reference model, case generator and the model's tests |
| `tests/` | Generated cases, the latency and four-state benches, the SRAM and clock-gate models, fault patches |
| `constraints/`, `flow/` | SDC of the `func` and `shift` modes, and the floorplan, pin, grid, scan, clock-tree, ECO and stage scripts |
| `scripts/` | Own checks, report scripts and CI steps |
| `signoff/` | Sign-off configurations and locked limits of every level |
| `eco/` | The 1.4.1 change as a patch of the RTL and testbench, and its list of changed and new registers |
| `w64/` | The derivative's RTL, monitors, cases, constraints, flow settings and make rules |
| `l5/` | The five-lane level's package, bench patch, design JSON, flow settings, checks, review tests and make rules |
| `tools/` | What depends on the synthesis, layout, simulation and equivalence tools |
| `doc/` | Specification, interface, design review, integration notes, [releases](doc/releases.rst), pictures |
| `runs/` | [Table of runs](runs/README.rst) and records of the runs that decided something |
