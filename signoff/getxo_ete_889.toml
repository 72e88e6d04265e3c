include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
name = "getxo_ete_889"
design = "build/signoff/getxo_ete_889.json"

# The release 1.4 layout judged at the 1.125 GHz grade of release 1.2: clk at 889 ps and axil_clk at
# 1,778 ps, with the reset budgets at half of each period. make signoff-889 writes the design file, a
# copy of design.json with those clock targets. The workload's own period comes first, so the testbench
# runs the power workload at 889 ps.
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
workload = "test=workload +period_ns=0.889"
