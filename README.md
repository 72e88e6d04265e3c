# Getxo-ETE

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It takes the frame's edge
points on a 64-bit AXI4-Stream, fits the upper and lower eyelids as parabolas, keeps the
pupil points that lie between them, scores 64 random five-point conics against those points
in four parallel lanes, and sends the best ellipse, both eyelid curves and a blink flag as
two beats on a 128-bit stream. The block is hardened flat in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) with nine SRAMs; the headset's eye-tracking processor places one copy per eye camera.

![Routed layout](doc/layout.png)

The picture is written by `make image` from the routed layout of run full5: the eight point-buffer
SRAMs along the north edge under the stream pins, the hypothesis SRAM against the east edge, the
register pins on the west edge and the clock, reset and scan pins on the south edge. The placement
by unit is drawn in the specification, section Floorplan.

## Targets and results

Every figure below comes from run full5, the sign-off run of the layout built at commit `6dbbc92`,
or from the own checks on that layout (run checks5), unless the run column says otherwise. The
release runs of commit `01ebf6a` (release1 and fresh1) gave the same layout and figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, SS/TT/FF, 5% OCV | >= 0 | +25.9 ps (func, SS) | full5 |
| Hold slack, both modes, every corner | >= 0 | +11.2 ps (FF) | full5 |
| Latency, last point to second result beat, 4 lanes | <= 20,000 cycles | 18,763 | full5 (bench `workload`) |
| Solver cycles a hypothesis | <= 200 | 198 | `make check-solver` (checks5) |
| Point read to inlier decision | <= 9 cycles | 9 | `make check-latency` (checks5) |
| Static IR drop per rail | <= 3% | 1.97% VDD, 2.30% VSS | full5 |
| SLVT share of cells | <= 28% | 10.3% | `make check-slvt` (checks5) |
| Outline | die 22,100 to 22,200 um² | 182.28 x 121.53 um, 22,151 um² | full5 |
| Starting utilization | 54% | 54.2% | `make check-util` (checks5) |
| Final utilization (cells, taps, macros) | | 58.9% | full5 |
| Size | about 50,000 placed cells, at most 100,000 synthesized | 53,585 placed, 50,253 synthesized | full5 |
| DRC | clean | 0 violations in the 50 of 247 windows that sign-off samples | full5 |
| LVS, routing | clean | clean, 0 router violations | full5 |
| Coverage, lines and branches | >= 90% | 100%, 100% (1 written exclusion) | full5 |
| Mutants caught, all and control | >= 26/30, 14/20 | 29/30, 17/20 | full5 |
| North pins in the recorded order | exact | 198 in order | `make check-pins` (checks5) |
| Scan shift through all 8 chains | every chain | 8 of 8, 7,973 flops | `make check-scan` (checks5) |
| Stall reaches every lane and pipeline enable | next cycle, no exception | 2,328 lane and 50 broadcast registers | `make check-stall` (checks5) |
| Four-state run, control outputs after reset | never unknown | 0 unknown | `make check-xprop` (checks5) |
| Clock arrival at port registers, clk / axil_clk, SS | balanced | 255 / 263 ps, skew 41.0 ps | full5 |
| Hold buffers | | 825 (2,125 in full4) | full5 |
| Power, workload run | | 66.4 mW (48.4 mW SRAM, estimate) | full5 |

Figures that rest on the SRAMs are estimates, because the kit gives them only a typical
timing view and no layout. The design is one flat level, so there is no flat timing across a
hierarchy to add.

## Status

**Signed off: SIGNOFF PASS** in run full5 (see [runs](runs/README.rst) and its
[record](runs/r09_closure.rst)): 28 checks passed, and six had nothing to judge (no frozen
start, no committed views, no antenna rules in the kit, no hardened sub-block, no listed fault,
and record, because that run wrote `runs/signoff.csv`). The own checks (`make checks`) pass on
the same layout. The RTL was frozen at commit `3ca69ac` with its outline, and changed since only
for the findings of the review of the full4 layout (design review, cases 16 to 24), each named
in its commit. `signoff/pending` is empty.

Closed since full4:

- The first reads after each reset have an exact outcome, which the bench checks.
- The dead threshold saturation and M_F sign arm are gone, with their coverage exclusions.
- The solver's cycles a hypothesis come from a committed check (198 against 200).
- One set of macro models serves every bench.
- The scan chains are ordered after the clock tree, which cut the hold buffers from 2,125 to 825.
- The records hold the worst paths and the hold buffers by class, and the specification shows
  the placement by unit and the global-route usage along the north edge.
- The hand-off views are built and checked against the layout (`make views-check`).

Open, and listed here because no check fails on them:

- Eight surviving mutants of the default, seed-2 and seed-3 draws stay open: the checker gave no
  answer even with invariant hints. Of the others, two are caught by the clock-gate check
  (`make check-clock-gates`) and two are proved equivalent under invariants
  (`make prove-survivors`); the [record of the mutant draws](runs/r07_mutants.rst) lists every
  attempt. The seed-3 draw sits on its bar of 26 of 30 in sign-off's count, which runs only
  the top-level bench.
- DRC judged 50 of the die's 247 windows of the 1.0 layout, as sign-off samples a die of this
  size. For the 1.1 layout, 30 draws judged 191 windows.
- The rtl check proves all but 1,229 of 24,575 compare points, which rest on its random runs.
- The solver leaves 2 cycles of its 200-cycle budget a hypothesis.
- The IR figure feeds the grid at all nine M9 pins of each rail, because no bump map was given.
- The register block can hold a read and a write at once, and the interface gives the order.
- Sign-off's bench takes the clock gate from the kit's cell, not from `tests/models`.

## Release 1.0

Version 1.0 is the design of commit `01ebf6a`, tagged `v1.0` on the commit that records its
runs (later commits up to the tag change documents, records, the solver check and the tool
folder, which sign-off does not read). Run release1 applied the release bars
(`signoff run signoff/getxo_ete.toml --release`) and gave SIGNOFF PASS with 29 checks passed.
Run fresh1 ran `make signoff` in a fresh clone with an empty `build/` and reproduced this
README's figures exactly, with the own checks and the view checks passing
([release record](runs/r10_release.rst)).

## Release 1.1: blink interrupt

Release 1.1 adds a blink interrupt (IRQ_ENABLE[1], IRQ_STATUS[1] and a blink term in `irq`,
ID revision 2; *Getxo-ETE Interface*, sections Interrupt and Releases). It is an ECO on the
routed 1.0 database: `rtl/` and the 1.0 scripts are unchanged, the RTL and bench change is
`eco/blink_interrupt.patch`, and `make eco` applies it to a copy, resynthesizes the copy and
edits, places and routes only the changed cones in the 1.0 database (plan in *Getxo-ETE
Specification*, section Release 1.1; record in [runs/r11_eco.rst](runs/r11_eco.rst)).
`make` still rebuilds the 1.0 DEF and netlist bit for bit (run rebuild10), and
`signoff/getxo_ete_eco.toml` signs the ECO off with the same locked limits, a `[frozen]` table
on the 1.0 DEF and goals on the size of the change.

| Figure | 1.0 (full5) | 1.1 (eco2) |
|---|---|---|
| Setup slack, SS, func | +25.9 ps | +25.9 ps |
| Hold slack, FF | +11.2 ps | +11.4 ps |
| Cells added, removed, resized, moved | | 38, 12, 0, 0 (goals 38, 12, 0, 0) |
| Nets rerouted | | 138 (goal 150) |
| Placed cells | 53,585 | 53,611 |
| Bench runs | 9 | 10 (`+test=interrupts` added) |
| DRC windows judged | 50 of 247 | 191 of 247 over 30 draws, every changed window among them |

Status of 1.1: **SIGNOFF PASS** in run eco2 (`signoff run signoff/getxo_ete_eco.toml --record`),
29 checks passed with the locked limits, the `[frozen]` table and the goals; the own checks
(`make checks-eco`) pass on the ECO layout, and so do its views (`make views-check-eco`). Run
ecorelease1 applied the release bars (`--release`): SIGNOFF PASS, 30 passed. In a fresh clone with an empty
`build/`, `make eco` rebuilt the 1.0 and ECO layouts with the checksums that these runs judged
(run fresh11eco), and `make signoff` then gave SIGNOFF PASS for both configurations with every
figure equal to this README's, and every own and view check passed (run fresh11,
[run record](runs/r11_eco.rst)).
`doc/eco_cells.png` marks the added and removed cells.

Releases and their commits (a clone may carry no tags):

| Release | Tag | Design commit |
|---|---|---|
| 1.0 | `v1.0` | `01ebf6a` (tag on `51b1a42`) |
| 1.1 | `v1.1` | `d55279c` (patch and ECO stage; later commits up to the tag change records, documents, the views record script and the sign-off row) |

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
| `tb/` | Top-level self-checking testbench |
| `model/` | Bit-exact reference model, case generator and the model's tests |
| `tests/` | Generated cases, the latency and four-state benches, and the behavioural SRAM and clock-gate models (sign-off's bench runs use the SRAM models too) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and stage scripts |
| `scripts/` | Own checks, CI steps |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and records of the runs that decided something |
