include = ["signoff/getxo_ete_w64.limits.toml", "signoff/getxo_ete.common.toml"]
design = "build/getxo_ete_w64/src/design.json"

# Release 1.5: the derivative getxo_ete_w64, release 1.4.1 with the point buffers on two 256x64 macros each.
[files]
synth = "build/getxo_ete_w64/synth/getxo_ete.v"
def = "build/getxo_ete_w64/final/getxo_ete.def"
gds = "build/getxo_ete_w64/final/getxo_ete.gds"

[[mode]]
name = "func"
sdc = ["w64/constraints/getxo_ete_func.sdc"]

[[mode]]
name = "shift"
sdc = ["w64/constraints/getxo_ete_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# Release 1.3 speed grade, and the workload power of the plan in the specification, section Derivative
# W64, at the estimate's upper end
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "power_mw"
max = 40.0
