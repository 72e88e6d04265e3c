include = ["signoff/getxo_ete_w64.limits.toml", "signoff/getxo_ete.common.toml"]
design = "build/getxo_ete_w64/src/design.json"

# Idle power of the derivative: its layout and power check on the window of the register run in which both
# clocks run and no frame has started (cycles 23 to 855, as in the base's idle configuration). Only the power,
# bench, placement and goals checks are run with this configuration.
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

[power]
workload = "test=registers"
from_ns = 18.4
to_ns = 684

# The plan's idle power at its upper end (specification, section Derivative W64), below release 1.4.1's
# 23.98 mW
[[goal]]
figure = "power_mw"
max = 23.78
