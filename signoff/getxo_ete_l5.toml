include = ["signoff/getxo_ete_l5.limits.toml", "signoff/getxo_ete.common.toml"]
design = "build/getxo_ete_l5/src/design.json"

# Release 1.6: the derivative getxo_ete_l5, release 1.4.1 with five scoring lanes in an outline of its own.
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

# Release 1.3 speed grade
[[goal]]
figure = "period_ns"
max = 0.8

# The plan's workload power with 0.5 mW for its error, under the 45 mW that the processor keeps for each
# instance (specification, section Derivative L5 (1.6))
[[goal]]
figure = "power_mw"
max = 44.97
