include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "build/getxo_ete_eco/src/design.json"

[files]
synth = "build/getxo_ete_eco/synth/getxo_ete.v"
def = "build/getxo_ete_eco/final/getxo_ete.def"
gds = "build/getxo_ete_eco/final/getxo_ete.gds"

[frozen]
start = "build/getxo_ete/final/getxo_ete.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_055309_", "_055311_", "_055312_", "_055313_", "_055314_", "_055318_", "_055320_", "_080928_", "_081322_",
  "_081323_", "_081324_", "hold5416",
  "u_csr.blink_irq_enable$_DFFE_PP_", "u_csr.blink_irq_clear$_DFF_P_", "u_csr.blink_clear_seen$_SDFF_PP0_",
  "u_csr.blink_pending$_SDFF_PP0_",
]
reason = "the ECO removes the old cones of irq and read data bits 0 and 1 (eleven gates and one hold buffer), and adds the four flops of the blink interrupt to the register trees of clk and axil_clk"

# CHANGE SIZE
# Bounds from the plan of the change in the specification, section Release 1.1: blink interrupt.
[[goal]]
figure = "cells_added"
max = 38

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
