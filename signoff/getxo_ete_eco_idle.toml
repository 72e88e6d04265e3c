include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "build/getxo_ete_eco/src/design.json"

# Idle power of release 1.4.2: the ECO layout and the patched bench on the window of the idle
# configuration, cycles 23 to 855 of the register run (18.4 to 684 ns at 800 ps). The patched register
# run still takes its first beat at cycle 874 (699.6 ns). Only the power, bench, placement and goals
# checks are run with this configuration.
[files]
synth = "build/getxo_ete_eco/synth/getxo_ete.v"
def = "build/getxo_ete_eco/final/getxo_ete.def"
gds = "build/getxo_ete_eco/final/getxo_ete.gds"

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

# Release 1.3 idle goal, which 1.4.2 keeps: the plan's 24.3 mW at 800 ps with 0.5 mW for the estimate
[[goal]]
figure = "power_mw"
max = 24.8
