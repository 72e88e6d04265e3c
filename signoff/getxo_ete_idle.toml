include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "design.json"

# Idle power: the same layout and power check on a window of the register run in which both clocks run
# and no frame has started (reset ends at 10 ns, the first beat comes at 769 ns). Only the power group is
# run with this configuration.
[files]
synth = "build/getxo_ete/synth/getxo_ete.v"
def = "build/getxo_ete/final/getxo_ete.def"
gds = "build/getxo_ete/final/getxo_ete.gds"

[power]
workload = "test=registers"
from_ns = 20
to_ns = 760
