# Getxo-ETE

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It takes the frame's edge
points on a 64-bit AXI4-Stream, fits the upper and lower eyelids as parabolas, keeps the
pupil points that lie between them, scores 64 random five-point conics against those points
in four parallel lanes, and sends the best ellipse, both eyelid curves and a blink flag as
two beats on a 128-bit stream. The block is hardened flat in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) with nine SRAMs; the headset's eye-tracking processor places one copy per eye camera.

![Routed layout](doc/layout.png)

The picture is written by `make image` from the routed layout of run full12: the eight point-buffer
SRAMs along the north edge under the stream pins, each with its clock gate (G) beside its clock pin, the hypothesis SRAM against the east edge, the
register pins on the west edge and the clock, reset and scan pins on the south edge. The placement
by unit is drawn in the specification, section Floorplan.

## Targets and results

Release 1.2 is the current release. Every figure below comes from run full12, the sign-off run
of the layout built at commit `a769ef0`, or from the own checks on that layout (run checks12),
unless the run column says otherwise. Where 1.2 moved a figure, release 1.1's (run eco2, on the
1.0 layout with the ECO) stands beside it.

| Target | Limit | 1.2 | 1.1 | Run |
|---|---|---|---|---|
| **Power, workload run, TT** | plan 41.4 mW, at most 41.9 (own goal) and 45 | **40.6 mW** | 66.4 mW | full12 |
| SRAM macro power (20 mW of it fixed per macro) | | 24.4 mW | 48.4 mW | full12 |
| Clock tree power | | 3.0 mW | 3.5 mW | full12 |
| Register power | | 7.6 mW | 8.7 mW | full12 |
| Idle power, clocks running, no frame | | 30.6 mW | not measured | idle1 |
| Setup slack, both modes, SS/TT/FF, 5% OCV | >= 0 | +28.2 ps (func, SS) | +25.9 ps | full12 |
| Hold slack, both modes, every corner | >= 0 | +10.5 ps | +11.4 ps | full12 |
| Latency, last point to second result beat, 4 lanes | <= 20,000 cycles | 18,763 | 18,763 | full12 (bench `workload`) |
| Solver cycles a hypothesis | <= 200 | 198 | 198 | `make check-solver` (checks12) |
| Static IR drop per rail | <= 3% | 1.35% VDD, 1.29% VSS | 1.97%, 2.30% | full12 |
| Outline | die 22,100 to 22,200 um² | 182.28 x 121.53 um, 22,151 um² | same | full12 |
| Size | about 50,000 placed cells, at most 100,000 synthesized | 49,929 synthesized (50,178 with buffers and ties) | 50,306 | full12 |
| SLVT share of cells | <= 28% | 9.3% | 10.3% (1.0) | `make check-slvt` (checks12) |
| Starting and final utilization | 54% at the start | 54.2%, 58.7% | 54.2%, 58.9% (1.0) | `make check-util` (checks12) |
| Clock gates | | 53 (9 SRAM, 44 register), each held to its rule in all ten runs | 38 | `make check-clock-gates` (checks12) |
| SRAM clock pins | each behind its own gate | 9 of 9 | none gated | `make check-macro-clocks` (checks12) |
| Interrupt set edge | V + 1 exactly | 229 set edges in ten runs | not checked | `make check-interrupt-edges` (checks12) |
| Clock arrival at port registers, clk at SS | balanced | skew 11.3 ps | 31.7 ps | full12 |
| DRC | clean | 0 violations in 182 of 247 windows over 19 draws | 191 of 247 over 30 draws | full12 and d12_2 to d12_19 |
| LVS, routing | clean | clean, 0 router violations | clean | full12 |
| Coverage, lines and branches | >= 90% | 100%, 99.8% (1 written exclusion) | 100%, 100% | full12 |
| Mutants caught, all and control | >= 26/30, 14/20 | 29/30, 17/20 | 29/30, 17/20 | full12 |
| Mutants, seed 2 and seed 3 draws | >= 26/30, 14/20 | 29/30, 17/20 and 26/30, 18/20 | same | mut2_12, mut3_12 |
| Scan shift through all 8 chains | every chain | 8 of 8, 7,977 flops | 8 of 8 | `make check-scan` (checks12) |
| Four-state run, control outputs after reset | never unknown | 0 unknown | 0 unknown | `make check-xprop` (checks12) |

Figures that rest on the SRAMs are estimates, because the kit gives them only a typical timing
view and no layout. The design is one flat level, so there is no flat timing across a hierarchy
to add.

## Status

**Release 1.2 is signed off: SIGNOFF PASS** in run full12 (`signoff run signoff/getxo_ete.toml
--record`), 28 checks passed with the locked limits and the project's goal of at most 41.9 mW,
and six had nothing to judge (no frozen start, no committed views, no antenna rules in the kit,
no hardened sub-block, no listed fault, and record, because that run wrote `runs/signoff.csv`).
Run release12 applied the release bars (`--release`): SIGNOFF PASS, 29 passed. The own checks
(`make checks`, run checks12) and the view checks (`make views-check`) pass on the same layout,
and `make signoff` from a fresh clone reproduced it (run fresh12). The plan and its figures are in
*Getxo-ETE Specification*, section Power, the review of the plan in the design review (cases 35
to 48), and the record in [runs/r12_power.rst](runs/r12_power.rst). `tb/pending` is empty.

What 1.2 changes:

- Each SRAM wrapper gates its macro's clock on the macro's own chip enable, so a macro is
  clocked only at the edges with an access (2.7% of the edges for a raw bank, 23.4% for a
  compacted bank, 1.0% for the hypothesis SRAM in the workload run). That saves 24 mW.
- The prefetch slots, the result holding register and the best hypothesis get gates of their
  own (about 1.7 mW with their leaf buffers).
- The flow makes each SRAM gate the kit's strongest gate cell, places it beside the macro's clock
  pin and feeds it from a copy of the nearest register leaf buffer. Each scan output has a buffer
  of its own.
- Function, ports, register map and ID (revision 2) are those of 1.1. The locked bench is 1.1's.

Open, and listed here because no check fails on them:

- DRC: 19 draws judged 182 of the 247 windows, all clean, and 15 of the 18 SRAM gates and feed
  buffers. Windows c01r12 and c06r12 (the gates of raw banks 0 and 3) were judged by no draw
  ([run record](runs/r12_power.rst)).
- With gated macros, the macro model no longer drives `rd_out` unknown at an edge without an
  access, so a late read of held data would pass the bench (design review, case 36). No monitor
  was written.
- The bench never raises `scan_en`, so the gates' shift behaviour rests on the cell model.
- Eight surviving mutants of the default, seed-2 and seed-3 draws stay open as in 1.1 (the
  [record of the mutant draws](runs/r07_mutants.rst)); seed 3, 13 is now on an SRAM gate and
  caught by the clock-gate check (run m13). The seed-3 draw sits on its bar of 26 of 30.
- The rtl check proves all but 1,223 of 24,596 compare points, which rest on its random runs.
- The IR figure feeds the grid at all nine M9 pins of each rail, because no bump map was given.
- In the 1.1 layout one rerouted wire lies in a DRC window that no 1.1 draw judged
  ([1.1 record](runs/r11_eco.rst)).

## Releases

| Release | Tag | Design commit | Rebuild from a clone of the tag |
|---|---|---|---|
| 1.0 | `v1.0` | `01ebf6a` (tag on `51b1a42`) | `make gds`, then `make signoff` |
| 1.1 | `v1.1` | `d55279c` (patch and ECO stage; tag on `537994d`) | `make eco`, then `make signoff` (both configurations) |
| 1.2 | `v1.2` | `a769ef0` (later commits up to the tag change records, documents and checks) | `make gds`, then `make signoff` |

The lock holds the limits and bench of the newest release. An older release rebuilt next to
today's lock is therefore judged against the limits and bench of a later release, and its
`signoff lock` can fail where the files differ. Run fresh12 cloned commit `8911cff` into an empty
folder and ran `make signoff` (80 min on a loaded machine): the DEF and synthesized netlist of
full12 byte for byte, SIGNOFF PASS with every figure equal to this README's, and every own and
view check passed. Run rebuild11 showed that the 1.1 layouts still
rebuild: in a fresh clone of `537994d` with an empty `build/`, `make eco` took 3 min 29 s and
wrote the four files with the SHA-256 that runs full6, eco2 and ecorelease1 judged (1.0 DEF
`00941e37…`, 1.0 netlist `6e8ecb74…`, 1.1 DEF `cfd3264b…`, 1.1 netlist `c82b67cb…`).

Release 1.0 and 1.1 in short:

- 1.0 (run full5, [record](runs/r09_closure.rst), [release](runs/r10_release.rst)): setup
  +25.9 ps, hold +11.2 ps, 66.4 mW.
- 1.1 (runs eco2 and ecorelease1, [record](runs/r11_eco.rst)): the blink interrupt as an ECO on
  the routed 1.0 database (38 cells added, 12 removed, 138 nets rerouted), setup +25.9 ps, hold
  +11.4 ps, 66.4 mW. The ECO stage (`flow/eco.tcl`, `scripts/eco_cones.py`, `make eco` with
  `ECO_PATCH` and `ECO_CHANGES`) stays for a later change to the 1.2 database.

## Using it

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command: function checks (lock, design, bench, coverage, mutants), the model's own tests, synthesis to global placement with its constraint checks, the equivalence proof of the placed netlist, the early sign-off run, the floorplan check and the own RTL checks |
| `make gds views` | Synthesis to GDS, then the hand-off views in `build/getxo_ete/views/` (below) |
| `make views-check` | Checks each view against the final layout and sign-off's figures |
| `make signoff` | Rebuilds the layout and the views from a clean checkout, runs the sign-off command, the own checks (`scripts/checks.mk`) and the view checks |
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
| `tb/` | Top-level self-checking testbench (locked), the clock-gate and interrupt-edge monitors, and the open items (`tb/pending`) |
| `model/` | Bit-exact reference model, case generator and the model's tests |
| `tests/` | Generated cases, the latency and four-state benches, and the behavioural SRAM and clock-gate models (sign-off's bench runs use the SRAM models too) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and stage scripts |
| `scripts/` | Own checks, CI steps |
| `signoff/` | Sign-off configurations (the layout, and its idle power window) and locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and records of the runs that decided something |
