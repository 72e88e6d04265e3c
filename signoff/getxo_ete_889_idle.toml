include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
name = "getxo_ete_889_idle"
design = "build/signoff/getxo_ete_889.json"

# Idle power at the 889 ps grade: the window of the register run of the idle configuration, cycles 23 to
# 855, at 889 ps (20.4 to 760 ns). Only the power, bench, placement and goals checks are run with it.
[files]
synth = "build/getxo_ete/synth/getxo_ete.v"
def = "build/getxo_ete/final/getxo_ete.def"
gds = "build/getxo_ete/final/getxo_ete.gds"

[[mode]]
name = "func"
sdc = ["constraints/getxo_ete_func.sdc"]
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/getxo_ete_shift.sdc"]

[power]
workload = "test=registers +period_ns=0.889"
from_ns = 20.4
to_ns = 760
