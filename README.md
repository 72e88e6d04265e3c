# Getxo-ETE

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It takes the frame's edge points on a 64-bit
AXI4-Stream, fits the upper and lower eyelids as parabolas, scores 64 random five-point conics against the
pupil points between them in four parallel lanes, and sends the best ellipse, both eyelid curves and a blink
flag as two beats on a 128-bit stream. The block is hardened flat in ASAP7 at 1.25 GHz (SS, 0.63 V, 100 C),
and the headset's eye-tracking processor places one copy per eye camera. The base `getxo_ete` holds nine
SRAMs. The derivative `getxo_ete_w64` puts each point buffer on two 256x64 macros, five SRAMs in all, in the
base's outline and pins. The level `getxo_ete_l5`, in progress, scores with five lanes in an outline of its own.

![Routed layout of getxo_ete](doc/layout.png)

`make image` draws the routed layout of run final14, whose base layers releases 1.4.1 and 1.4.2 keep, with the
point-buffer SRAMs along the north edge, their clock gates (G) and the spare clusters (S). The metal change
of 1.4.2 is drawn in [doc/eco_metal.png](doc/eco_metal.png), and the derivative's layout is
[doc/layout_w64.png](doc/layout_w64.png).

## Targets and results

The base's release 1.4.2 is 1.4's layout with the overflow interrupt of 1.4.1 and the ready outputs that fall
at reset entry added in metal on its spare cells. The derivative's release 1.5.2 is a new layout of
`getxo_ete_w64` from the same sources. Their figures come from runs eco142 and final152 (layouts built at
`ac85066`) and the own checks from runs checks142 and checks152. Older releases are in
[Getxo-ETE Releases](doc/releases.rst), and every run is in the [table of runs](runs/README.rst).

| Target | Limit | getxo_ete 1.4.2 | getxo_ete_w64 1.5.2 | Run |
|---|---|---|---|---|
| Core clock `clk` | 800 ps (own goal), at most 889 ps | **800 ps** | **800 ps** | eco142, final152 |
| Power, workload run, TT | at most 45 mW, own goals 42.2 mW (base) and 40.0 mW (derivative) | **41.73 mW** | **39.52 mW** | eco142, final152 |
| Idle power, clocks running, no frame | at most 30.6 mW, own goals 24.8 mW (base) and 23.78 mW (derivative) | **23.98 mW** | **23.58 mW** | idle142, idle152 |
| Setup and hold slack, both modes, every corner, 5% OCV | at least 0 | +20.5 and +8.3 ps | +19.6 and +3.9 ps | eco142, final152 |
| Hold buffers on or one logic cell behind the point-buffer SRAMs' inputs, and in all | at most 100 on those inputs (own goal) | 31 and 26 of 487 | 20 and 41 of 415 | eco142, final152 (`scripts/sram_hold_buffers.py`) |
| Port skew, `clk` at SS | at most 5% of the period (40 ps) | 9.0 ps | 10.4 ps | eco142, final152 |
| Static IR drop, worst rail | at most 3% | 1.37% | 1.38% | eco142, final152 |
| Die | 22,100 to 22,200 um² | 182.28 x 121.53 um, 22,151 um² | the same, every pin at its 1.4 place | eco142, checks152 |
| Cells, synthesized and placed | at most 100,000 synthesized, about 50,000 placed | 50,542 and 54,795 | 49,865 and 54,398 | eco142, final152 |
| Spare cells | about 1 to 2% of the cell area | 972 (1.65%), 54 of them in use | 982 (1.66%) | final14, eco142, checks152 |
| ECO cells added, removed, moved and resized, nets rerouted | 0 each, at most 155 nets (own goals) | 0, 0, 0, 0 and 134 | not an ECO | eco142 |
| SLVT share of cells | at most 28% | 11.46% | 14.23% | checks142, checks152 |
| Utilization, start and final | at most 54.5% at the start | 54.34%, 59.29% | 54.18%, 59.26% | checks142, checks152 |
| Cycles from the last point to the second result beat, from a point read to its inlier count, and of the solver for a hypothesis | at most 20,000, 9 and 200 | 18,763 on the workload and 18,794 on a frame with both lids valid, 9 and 198 | the same | eco142, final152, lidlat, checks142, checks152 |
| Readies low in the cycle after a reset input is first sampled low | every ready, both resets | all four, and the offered transfer taken after the reset | the same | rr142, checks142, checks152 |
| Scan shift through all 8 chains | every chain | 8,104 flops | 8,262 flops | views142, checks152 |
| Clock-gate, idle-gate, pass-stall, interrupt-edge and SRAM-read monitors | every bench run | 11 of 11 runs | 12 of 12 runs | checks142, checks152 |
| SRAM clock pins, each behind its own gate | every SRAM | 9 of 9 | 5 of 5 | checks142, checks152 |
| DRC, LVS, routing | clean | clean, 0 DRC in 35 draws that judged 57 of the 59 changed windows | clean in sign-off's draw | eco142 and d142_N, final152 |
| Equivalence with the synthesized sources | every register | 8,040 of 8,040 (patched sources) | every register | eco142, final152 |
| Coverage, lines and branches | at least 90% | 100%, 99.84% | 100%, 99.84% | eco142, final152 |
| Mutants caught, all and control | at least 26/30 and 14/20 | 29/30, 17/20 | 29/30, 16/20 | eco142, final152 |
| Four-state run, control outputs after reset | never unknown | 0 unknown | 0 unknown | checks142, checks152 |

Figures that rest on the SRAMs are estimates, because the kit gives the macros a typical timing view only.

## Status

**Release 1.4.2 of `getxo_ete` is signed off at 800 ps.** Runs eco142 (`signoff run signoff/getxo_ete_eco.toml
--record`) and release142 (`--release`) gave SIGNOFF PASS with 29 and 30 checks passed. The idle goal
(idle142), the own checks (checks142), the directed test of the readies at reset entry and the view checks
(views142) pass. The change and its runs are in the [record](runs/r142_ready_reset.rst). `make signoff` in a fresh clone of `b2e8d46` rebuilt 1.4 and 1.4.2
byte for byte and passed every check of both layouts in 179 minutes on a busy machine (run fresh142), so
`b2e8d46` is the commit to rebuild 1.4.2 from. Release 1.4.1 is rebuilt from `58a9269`, as the releases say.

**Release 1.5.2 of `getxo_ete_w64` is signed off at 800 ps.** It is a new layout from the same sources, with
1.5.1's outline, pins, flow and clock-tree rule. Runs final152 (`signoff run signoff/getxo_ete_w64.toml
--record`) and release152 (`--release`) gave SIGNOFF PASS with 28 and 29 passed, and the idle goal
(idle152), own checks (checks152), view checks and the hand-off set pass. `make signoff-w64` in a fresh clone of `b2e8d46` rebuilt the same synthesized netlist, placed DEF, final DEF and
final netlist (run fresh152), and its idle goal, own checks, view checks and hand-off set passed. Its sign-off
run failed only the routing check's rule item, whose router process the kernel's out-of-memory killer ended
(exit -9) while other runs shared the machine; that check, run again alone in the clone, passed 5 of 5 items.
`b2e8d46` is the commit to rebuild 1.5.2 from.

**Release 1.6 of `getxo_ete_l5` is in progress.** It is the base's sources with five scoring lanes (spec
section Derivative L5 (1.6), [record](runs/r16_l5.rst)), which bring the bench's workload from 18,763 to
15,857 cycles, in an outline frozen at 188.110 x 125.575 um (23,622 um²). Laid out again from the sources with
the ready fix, it gave SIGNOFF PASS with 28 passed at the first pass (run l5rst, `--record`, layout built at
`ac85066`), the idle goal (idle_l5rst) and its own checks (checks_l5rst). Its views, `--release` run and release
entry are not done yet.

| Figure, getxo_ete_l5 | Limit or goal | Value | Run |
|---|---|---|---|
| Latency | at most 16,684 cycles | 15,857 cycles on the workload (12.7 us at 800 ps), 15,907 on a frame with both lids valid | l5rst, lidlat |
| Setup and hold slack, both modes, every corner | at least 0 at 800 ps | +21.1 and +8.1 ps | l5rst |
| Power, workload and idle | own goals 44.97 and 24.48 mW, at most 45 and 30.6 mW | 44.43 and 23.98 mW | l5rst, idle_l5rst |
| Port skew `clk` at SS, IR drop worst rail | at most 40 ps, 3% | 26.0 ps, 1.62% | l5rst |
| Cells synthesized and placed, SLVT, utilization start and final | at most 100,000, 28%, 54.5% | 55,385 and 60,322, 10.89%, 53.95% and 59.02% | l5rst, checks_l5rst |
| Coverage lines and branches, mutants all and control | 90%, 85% and 70% | 100% and 99.84%, 29/30 and 17/20 | l5rst |
| Own checks (`make l5-checks`) | every check | all pass: clock gates 11 of 11 runs with five lane gates, stall reach 2,910 lane registers, 9 cycles in each of five lanes, readies at reset entry, scan 8 chains and 8,778 flops | checks_l5rst |

The CI test command passed 32 of 32 steps in 26 minutes in a fresh clone of `b2e8d46` with an empty `HOME`, the directed test
of the readies and its fault target among them (run ci142).

Open, and listed here because no check fails on them:

- The readies' test covers each reset alone, idle and with one transfer offered. A result beat or response
  completing at E0 + 1, a reset while `pt_tready` takes a beat every other cycle, a reset after only the
  write address was taken and both resets together are not in it. The ID stays 0x4554_4503, so software cannot
  tell 1.4.2 from 1.4.1.
- 1.4.2's metal was made from 1.4 with both changes, so the overflow logic sits on other spares than in 1.4.1
  (29 of 1.4.1's 45 are used again). The ready gates stand on grid spares up to 11.6 um away, which took the
  AXI4-Lite inputs' setup slack from +236.1 ps (final14) to +53.3 ps in the hand-off views (views142).
- In 1.5.2 the worst hold is +3.9 ps at FF on `axil_rst_n` into its entry register (final152), whose minimum
  input delay is 0 ps. The `sram_hold_buffers.py` count on eco142 gives 31 buffers on SRAM inputs where the
  same buffers counted 20 in release141; the difference was not traced.
- In the five-lane level the `clk` port skew rose from 11.2 ps (rec16) to 26.0 ps (l5rst), at one ingest
  register; not traced. Its VSS drop is 1.62%.
- Mutants 19, 94, 100 and 102 survive sign-off's draw on every level (eco142, final152, l5rst), and mutant 108
  (the raw buffer's pair register never valid) on the derivative, whose clock-gate monitor fails on it. They
  were open before this change and have no better test yet.
- 35 clean DRC draws of 1.4.2 (eco142 and d142_N) judged 57 of the 59 windows that its metal change
  touches. c06r08 and c06r12 (wires only) were never drawn. Only sign-off's default draw ran on 1.5.2 and
  on the five-lane level's new layout.
- The bench never raises `scan_en`, so the shift of the gates and used spare flops rests on the cell models
  and the scan shift simulation. The rtl check proves most compare points and leaves the rest to its random
  runs. The IR figure feeds the grid at all nine M9 pins of each rail, because no bump map was given.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command. Function checks (lock, design, bench, coverage, mutants) of the base, of the ECO configuration on the patched copy, of the derivative and of the five-lane level, the model's tests, the flow to global placement with its constraint checks, equivalence, the early sign-off run, the floorplan check and the own RTL checks |
| `make signoff` | The base's figures. Rebuilds the 1.4 layout and its views, runs the sign-off command, the idle goal, the own checks and the view checks, then makes the 1.4.2 ECO and does the same for it |
| `make signoff-w64` | The derivative's figures. Rebuilds `getxo_ete_w64` and its views, runs its sign-off and idle configurations, its own checks (`make w64-checks`), the view checks and the hand-off set |
| `make signoff-l5` | The five-lane level's figures so far. Rebuilds `getxo_ete_l5`, runs its sign-off and idle configurations and its own checks (`make l5-checks`) |
| `make signoff-889` | Judges the 1.4 layout at the 1.125 GHz grade (889 ps), on the workload and idle |
| `make gds views`, `make eco views-eco` | The 1.4 layout and its views, and the 1.4.2 ECO on the routed 1.4 database and its views |
| `make w64-TARGET` | Any target of the base's flow for the derivative, in `build/getxo_ete_w64/` (`make w64-gds`) |
| `make l5-TARGET`, `make l5-checks`, `make l5-review` | Any target of the base's flow for the five-lane level, in `build/getxo_ete_l5/` (`make l5-gds`), its own checks and its design-review tests |
| `make check-reset-ready CHECK_DESIGN=...`, `make check-reset-ready-fault CHECK_DESIGN=...` | The directed test of the readies at reset entry on a level's patched sources (part of every level's own checks), and the same test on readies made to fall one edge late, which it must fail |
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

`make views-eco` writes the views of the 1.4.2 layout, which the chip takes, into `build/getxo_ete_eco/views/`,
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
| `eco/` | The changes of 1.4.1 (overflow interrupt) and 1.4.2 (readies at reset entry) as patches of the RTL and testbench, applied in order, with their lists of changed and new registers |
| `w64/` | The derivative's RTL, monitors, cases, constraints, flow settings and make rules |
| `l5/` | The five-lane level's package, bench patch, design JSON, flow settings, checks, review tests and make rules |
| `tools/` | What depends on the synthesis, layout, simulation and equivalence tools |
| `doc/` | Specification, interface, design review, integration notes, [releases](doc/releases.rst), pictures |
| `runs/` | [Table of runs](runs/README.rst) and records of the runs that decided something |
