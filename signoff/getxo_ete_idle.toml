include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "design.json"

# Idle power: the same layout and power check on a window of the register run in which both clocks run
# and no frame has started. The window is cycles 23 to 855 after the start of the run, which end before
# its first beat at any period (18.4 to 684 ns at 800 ps). Only the power, bench, placement and goals
# checks are run with this configuration; bench and placement give the locked goals their figures.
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

[power]
workload = "test=registers"
from_ns = 18.4
to_ns = 684

# Release 1.3: the plan's idle power of 24.3 mW at 800 ps with 0.5 mW for the estimate
[[goal]]
figure = "power_mw"
max = 24.8
