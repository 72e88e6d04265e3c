include = ["signoff/getxo_ete_l5.limits.toml", "signoff/getxo_ete.common.toml"]
design = "build/getxo_ete_l5/src/design.json"

# Idle power of the level: its layout and bench on the window of the register run in which both clocks run
# and no frame has started (cycles 23 to 855, as in the base's idle configuration). Only the power, bench,
# placement and goals checks are run with this configuration.
[files]
synth = "build/getxo_ete_l5/synth/getxo_ete.v"
def = "build/getxo_ete_l5/final/getxo_ete.def"
gds = "build/getxo_ete_l5/final/getxo_ete.gds"

[[mode]]
name = "func"
sdc = ["constraints/getxo_ete_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/getxo_ete_shift.sdc"]

[power]
workload = "test=registers"
from_ns = 18.4
to_ns = 684

# The plan's idle power with 0.5 mW for its error (specification, section Derivative L5 (1.6))
[[goal]]
figure = "power_mw"
max = 24.48
