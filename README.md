# Getxo-ETE

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It takes the frame's edge
points on a 64-bit AXI4-Stream, fits the upper and lower eyelids as parabolas, keeps the
pupil points that lie between them, scores 64 random five-point conics against those points
in four parallel lanes, and sends the best ellipse, both eyelid curves and a blink flag as
two beats on a 128-bit stream. The block is hardened flat in ASAP7 at 1.25 GHz (SS, 0.63 V,
100 C) with nine SRAMs; the headset's eye-tracking processor places one copy per eye camera.

![Routed layout](doc/layout.png)

The picture is written by `make image` from the routed layout of run final13: the eight point-buffer
SRAMs along the north edge under the stream pins, each with its clock gate (G) beside its clock pin, the
hypothesis SRAM against the east edge, the register pins on the west edge and the clock, reset and scan
pins on the south edge. The placement by unit is drawn in the specification, section Floorplan.

## Targets and results

Release 1.3 is the current release. Every figure below comes from run final13, the sign-off run
of the layout built at commit `8be3977`, or from the own checks on that layout (run checks13),
unless the run column says otherwise. Where 1.3 moved a figure, release 1.2's (run full12, at
889 ps) stands beside it.

| Target | Limit | 1.3 | 1.2 | Run |
|---|---|---|---|---|
| **Core clock `clk`** | 800 ps (own goal), at most 889 ps | **800 ps** | 889 ps | final13 |
| **Power, workload run, TT** | plan 41.7 mW, at most 42.2 (own goal) and 45 | **41.2 mW** | 40.6 mW | final13 |
| **Idle power, clocks running, no frame** | plan 24.3 mW, at most 24.8 (own goal) and 30.6 | **23.5 mW** | 30.6 mW | idle13 (idle1) |
| SRAM macro power (20 mW of it fixed per macro) | | 24.8 mW | 24.4 mW | final13 |
| Clock tree power | | 2.8 mW | 3.0 mW | final13 |
| Register power | | 7.3 mW | 7.6 mW | final13 |
| Setup slack, both modes, SS/TT/FF, 5% OCV | >= 0 | +9.4 ps (func, SS) | +28.2 ps | final13 |
| Hold slack, both modes, every corner | >= 0 | +6.9 ps (FF) | +10.5 ps | final13 |
| Latency, last point to second result beat, 4 lanes | <= 20,000 cycles | 18,763 | 18,763 | final13 (bench `workload`) |
| Point read to inlier count | <= 9 cycles | 9 | 9 | `make check-latency` (checks13) |
| Solver cycles a hypothesis | <= 200 | 198 | 198 | `make check-solver` (checks13) |
| Static IR drop per rail | <= 3% | 1.25% VDD, 1.33% VSS | 1.35%, 1.29% | final13 |
| Outline | die 22,100 to 22,200 um² | 182.28 x 121.53 um, 22,151 um² | same | final13 |
| Size | about 50,000 placed cells, at most 100,000 synthesized | 50,193 synthesized (50,484 with buffers and ties), 55,058 placed | 49,929 (50,178) | final13 |
| SLVT share of cells | <= 28% | 11.95% | 9.3% | `make check-slvt` (checks13) |
| Starting and final utilization | 54% at the start (check at most 54.5%) | 54.35%, 59.11% | 54.2%, 58.7% | `make check-util` (checks13) |
| Clock gates | | 55 (9 SRAM, 46 register), each held to its rule in all ten runs | 53 | `make check-clock-gates` (checks13) |
| Idle gates leave nothing in flight | every run | 10 of 10 runs, 12 cases reached | | `make check-idle-gates` (checks13) |
| Stall at every cycle of a pass | counts as without stalls | pass | | `make check-pass-stalls` (checks13) |
| SRAM clock pins | each behind its own gate | 9 of 9 | 9 of 9 | `make check-macro-clocks` (checks13) |
| Interrupt set edge | V + 1 exactly | 229 set edges in ten runs | same | `make check-interrupt-edges` (checks13) |
| Stall reach | every lane and pipeline enable in the next cycle | 2,328 lane registers through their gates, 50 broadcast registers | same | `make check-stall` (checks13) |
| Port skew, clk at SS | <= 5% of the period | 30.5 ps (of 40) | 11.3 ps (of 44.5) | final13 |
| DRC | clean | 0 violations in 194 of 247 windows over 28 draws | 182 of 247 over 19 draws | final13 and d13_N |
| LVS, routing | clean | clean, 0 router violations | clean | final13 |
| Coverage, lines and branches | >= 90% | 100%, 99.7% (1 written exclusion) | 100%, 99.8% | final13 |
| Mutants caught, all and control | >= 26/30, 14/20 | 29/30, 17/20 | 29/30, 17/20 | final13 |
| Mutants, seed 2 and seed 3 draws | >= 26/30, 14/20 | 28/30, 17/20 and 27/30, 18/20 | 29/30, 17/20 and 26/30, 18/20 | mut2_13, mut3_13 |
| Scan shift through all 8 chains | every chain | 8 of 8, 7,977 flops | 8 of 8 | `make check-scan` (checks13) |
| Four-state run, control outputs after reset | never unknown | 0 unknown | 0 unknown | `make check-xprop` (checks13) |

Figures that rest on the SRAMs are estimates, because the kit gives them only a typical timing
view and no layout. The design is one flat level, so there is no flat timing across a hierarchy
to add.

## Status

**Release 1.3 is signed off at 800 ps: SIGNOFF PASS** in run final13 (`signoff run
signoff/getxo_ete.toml --record`), 28 checks passed with the locked limits and the project's goals
(`clk` at 800 ps, workload power at most 42.2 mW), and six had nothing to judge (no frozen start,
no committed views, no antenna rules in the kit, no hardened sub-block, no listed fault, and
record, because that run wrote `runs/signoff.csv`). Run release13 applied the release bars (`--release`): SIGNOFF PASS, 29 passed. The idle configuration
(`signoff/getxo_ete_idle.toml`) passed its goal of at most 24.8 mW with 23.5 mW (run idle13). The
own checks (`make checks`, run checks13) and the view checks (`make views-check`) pass on the same
layout. `make signoff` from a fresh clone of `8f51ad8` with an empty `build/` (run fresh13, 50 min) rebuilt final13's DEF and netlist byte for byte (SHA-256 `9b220bff…`, `0c5e5b9b…`), gave SIGNOFF PASS with every figure of this README, and passed the idle goal, the own checks and the view checks. The plan and its figures are in *Getxo-ETE Specification*, section Speed
grade, the review of the plan in the design review (cases 52 to 65), and the record in
[runs/r13_speed.rst](runs/r13_speed.rst). `tb/pending` is empty.

The same layout is also signed off at 889 ps (run grade889, `make signoff-889`): SIGNOFF PASS, 28 passed, setup +98.4 ps, hold +6.9 ps, 39.2 mW on the workload against 1.2's 40.6 mW. One layout therefore serves both the 1.25 GHz and the 1.125 GHz grade.

What 1.3 changes:

- `clk` runs at 800 ps and `axil_clk` at 1,600 ps. The port budgets stay in picoseconds and
  each reset budget is half of its clock's period (400 and 800 ps).
- The lanes run only while a pass loads, reads or drains, the solver engine only through the lid
  solves, the hypothesis decision and the hypotheses, and the solver's frame registers only during
  a frame. Idle power falls from 30.6 to 23.5 mW, and no cycle is added.
- Synthesis keeps the 889 ps clock, so that the netlist starts at the outline's 54% utilization,
  and the flow's repair takes the layout to 800 ps. The timing trial showed that no unit needed
  an RTL change for timing.
- Function, ports, pin order, register map and ID (revision 2) are those of 1.2. The locked bench
  is unchanged.

Open, and listed here because no check fails on them:

- Margins are thinner than 1.2's: setup +9.4 ps at SS (the compaction write index into
  compacted bank 1, 11 of whose 17 cells are hold buffers) and hold +6.9 ps at FF (AXI4-Lite
  read address), with port skew at 30.5 of 40 ps.
- DRC: 28 draws judged 194 of the 247 windows, all clean, and 15 of the 18 SRAM gates and feed
  buffers. Windows c01r12 and c06r12 (the gates of raw banks 0 and 3, as in 1.2) were judged by no
  draw ([run record](runs/r13_speed.rst)).
- The branch of the solver's frame state machine that stays idle without sums is no longer
  reached, because the frame gate is closed there (branch coverage 611 of 613).
- With gated macros, the macro model no longer drives `rd_out` unknown at an edge without an
  access, so a late read of held data would pass the bench (design review, case 36). No monitor
  was written.
- The bench never raises `scan_en`, so the gates' shift behaviour rests on the cell model.
- The survivors of the default, seed-2 and seed-3 draws stay open as listed in the [record of the
  mutant draws](runs/r07_mutants.rst); their proofs were not run again on the 1.3 RTL. The new
  seed-2 survivor 15 (the engine gate's test enable inverted) is caught by the clock-gate check
  (run m15).
- The rtl check proves most compare points and leaves the rest to its random runs.
- The IR figure feeds the grid at all nine M9 pins of each rail, because no bump map was given.
- In the 1.2 layout, window c01r12 (raw bank 0's gate) is still judged by no draw after 40
  further draws (seeds 20 to 59); c06r12 was judged by seeds 37, 49 and 54 ([1.2 record](runs/r12_power.rst)). In the 1.1
  layout one rerouted wire lies in a window that no 1.1 draw judged ([1.1 record](runs/r11_eco.rst)).

## Releases

Clones carry no tags, so each release is rebuilt from the commit in the third column
(`git checkout COMMIT` in a fresh clone with an empty `build/`).

| Release | Clock | Commit to check out | Rebuild | Signed off in |
|---|---|---|---|---|
| 1.0 | 889 ps | `51b1a42` (design `01ebf6a`) | `make gds`, then `make signoff` | full5, release run of 1.0 |
| 1.1 | 889 ps | `537994d` (design `d55279c`, patch and ECO stage) | `make eco`, then `make signoff` (both configurations) | eco2, ecorelease1 |
| 1.2 | 889 ps | `a769ef0` | `make gds`, then `make signoff` | full12, release12 |
| 1.3 | 800 ps | `8f51ad8` (design `8be3977`; later commits to the tag `v1.3` change records, documents and the 889 ps configuration) | `make gds`, then `make signoff` | final13, release13 |

The lock holds the limits and bench of the newest release. An older release rebuilt next to
today's lock is therefore judged against the limits and bench of a later release, and its
`signoff lock` can fail where the files differ. Run rebuild12 cloned `a769ef0` into an empty
folder and ran `make gds` (about 3 minutes): it wrote full12's DEF and synthesized netlist byte
for byte (SHA-256 `103a7c33…` and `459e5687…`). Run rebuild11 did the same for 1.1 from
`537994d` with `make eco` ([1.2 record](runs/r12_power.rst)).

Release 1.0, 1.1 and 1.2 in short:

- 1.0 (run full5, [record](runs/r09_closure.rst), [release](runs/r10_release.rst)): setup
  +25.9 ps, hold +11.2 ps, 66.4 mW.
- 1.1 (runs eco2 and ecorelease1, [record](runs/r11_eco.rst)): the blink interrupt as an ECO on
  the routed 1.0 database, setup +25.9 ps, hold +11.4 ps, 66.4 mW. The ECO stage
  (`flow/eco.tcl`, `scripts/eco_cones.py`, `make eco` with `ECO_PATCH` and `ECO_CHANGES`) stays
  for a later change to a routed database.
- 1.2 (runs full12 and release12, [record](runs/r12_power.rst)): each SRAM's clock gated by
  access and three register gates, setup +28.2 ps, hold +10.5 ps, 40.6 mW, idle 30.6 mW.

## Using it

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command: function checks (lock, design, bench, coverage, mutants), the model's own tests, synthesis to global placement with its constraint checks, the equivalence proof of the placed netlist, the early sign-off run, the floorplan check and the own RTL checks |
| `make gds views` | Synthesis to GDS, then the hand-off views in `build/getxo_ete/views/` (below) |
| `make views-check` | Checks each view against the final layout and sign-off's figures |
| `make signoff` | Rebuilds the layout and the views from a clean checkout, runs the sign-off command, the idle power goal (`signoff/getxo_ete_idle.toml`), the own checks (`scripts/checks.mk`) and the view checks |
| `make signoff-889` | Judges the same layout at the 1.125 GHz grade (889 ps) with `signoff/getxo_ete_889.toml` |
| `make floorplan-images RUN=name` | The placement by unit and the global-route usage in `doc/` |
| `make report`, `make image` | Stage timing reports and the layout picture |
| `python3 model/gen_cases.py` | Rewrites the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.

## Hand-off views

`make views` writes the views from the final layout into `build/getxo_ete/views/`, and
`make views-check` checks them. No view is committed. The integration notes give each view in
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
| `tb/` | Top-level self-checking testbench (locked), the clock-gate, idle-gate and interrupt-edge monitors, the pass-stall bench, and the open items (`tb/pending`) |
| `model/` | Bit-exact reference model, case generator and the model's tests |
| `tests/` | Generated cases, the latency and four-state benches, and the behavioural SRAM and clock-gate models (sign-off's bench runs use the SRAM models too) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and stage scripts |
| `scripts/` | Own checks, CI steps |
| `signoff/` | Sign-off configurations (the layout at 800 ps, its idle power window, the layout at 889 ps) and locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and records of the runs that decided something |
