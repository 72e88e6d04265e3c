include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "design.json"

[files]
synth = "build/getxo_ete/synth/getxo_ete.v"
def = "build/getxo_ete/final/getxo_ete.def"
gds = "build/getxo_ete/final/getxo_ete.gds"

# Release 1.2 power recovery: the plan's 41.4 mW on the workload run, with 0.5 mW for the estimate of
# the register gates' savings
[[goal]]
figure = "power_mw"
max = 41.9
