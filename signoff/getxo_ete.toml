include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "design.json"

[files]
synth = "build/getxo_ete/synth/getxo_ete.v"
def = "build/getxo_ete/final/getxo_ete.def"
gds = "build/getxo_ete/final/getxo_ete.gds"

[[mode]]
name = "func"
sdc = ["constraints/getxo_ete_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/getxo_ete_shift.sdc"]

# Release 1.3 speed grade: clk at 800 ps, and workload power at the plan's 41.7 mW with 0.5 mW for the
# estimate of the idle gates' savings
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "power_mw"
max = 42.2
