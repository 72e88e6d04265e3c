# Getxo-ETE

Getxo-ETE fits an ellipse to the pupil in one eye-camera frame. It takes the frame's edge
points on a 64-bit AXI4-Stream, fits the upper and lower eyelids as parabolas, keeps the
pupil points that lie between them, scores 64 random five-point conics against those points
in four parallel lanes, and sends the best ellipse, both eyelid curves and a blink flag as
two beats on a 128-bit stream. The block is hardened flat in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) with nine SRAMs; the headset's eye-tracking processor places one copy per eye camera.

![Routed layout](doc/layout.png)

The picture is written by `make image` from the routed layout of run full4.

## Status

**Signed off: SIGNOFF PASS** in run `full4` (see [runs](runs/README.rst)) on the layout of
commit `32ea1fb`, which added the clock insertion-delay target, at every target of the locked limits: 28 checks passed, six not
applicable (no frozen start, no committed views, no antenna rules in the kit, no hardened
sub-block, no listed fault, and record, because that run wrote `runs/signoff.csv`). The
frozen RTL's first layout had passed too (run `full3`, 29 checks). The own checks
(`make checks`, run `checks4`) pass on the full4 layout. The RTL is frozen at commit `3ca69ac`, with the outline that 54% starting
utilization gives: core 176.20 x 117.18 um in a die of 182.28 x 121.53 um (derivation in
the specification, section Floorplan). Remaining weaknesses stand in
[signoff/pending](signoff/pending) under the project's own keys.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, both modes, SS/TT/FF, 5% OCV | >= 0 | +31.2 ps (func, SS) | full4 |
| Hold slack, both modes, every corner | >= 0 | +10.0 ps (FF) | full4 |
| Latency, last point to second result beat, 4 lanes | <= 20,000 cycles | 18,763 | full4 (bench `workload`) |
| Point read to inlier decision | <= 9 cycles | 9 | `make check-latency` (checks4) |
| Static IR drop per rail | <= 3% | 1.96% VDD, 2.28% VSS | full4 |
| SLVT share of cells | <= 28% | 9.9% | `make check-slvt` (checks4) |
| Starting utilization | 54% | 54.2% | `make check-util` (checks4) |
| Final utilization (cells, taps, macros) | | 59.5% | full4 |
| Placed cells | about 50,000 | 55,056 (50,186 synthesized) | full4 |
| DRC, LVS, routing | clean | clean (0 router violations) | full4 |
| Coverage, lines and branches | >= 90% | 100%, 100% (3 written exclusions) | full4 |
| Mutants caught, all and control | >= 26/30, 14/20 | 29/30, 17/20 | full4 |
| North pins in the recorded order | exact | 198 in order | `make check-pins` (checks4) |
| Scan shift through all 8 chains | every chain | 8 of 8, 7,973 flops | `make check-scan` (checks4) |
| Stall reaches every lane and pipeline enable | next cycle, no exception | 2,328 lane and 50 broadcast registers | `make check-stall` (checks4) |
| Four-state run, control outputs after reset | never unknown | 0 unknown | `make check-xprop` (checks4) |
| Clock latency clk / axil_clk, SS | balanced | 252 / 255 ps, skew 32.5 ps | full4 |
| Power, workload run | | 66.8 mW (48.4 mW SRAM, estimate) | full4 |

Figures that rest on the SRAMs are estimates, because the kit gives them only a typical
timing view and no layout. The design is one flat level, so there is no flat timing across a
hierarchy to add.

## Using it

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | The test command: function checks (lock, design, bench, coverage, mutants), the model's own tests, synthesis to global placement with its constraint checks, the equivalence proof of the placed netlist, the early sign-off run, the floorplan check and the own RTL checks |
| `make gds views` | Synthesis to GDS, then the hand-off views in `build/getxo_ete/views/`: GDS, abstract LEF, Liberty at SS and FF, scan netlist and chain file, SPEF, SDC |
| `make signoff` | Rebuilds the layout and the views from a clean checkout, runs the sign-off command and the own checks (`scripts/checks.mk`) |
| `make report`, `make image` | Stage timing reports and the layout picture |
| `python3 model/gen_cases.py` | Rewrites the test cases in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.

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
