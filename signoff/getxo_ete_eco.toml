include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "build/getxo_ete_eco/src/design.json"

# Release 1.4.2: the overflow interrupt of 1.4.1 and the ready outputs that fall at reset entry, as one
# metal-only change on the routed 1.4 database. Equivalence is judged against the synthesized patched sources.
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

[frozen]
start = "build/getxo_ete/final/getxo_ete.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: the new logic takes spare cells that release 1.4 placed, and only the nets whose pins change are wired again"

# Release 1.3 goals, which 1.4 keeps
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "power_mw"
max = 42.2

# CHANGE SIZE
# Bounds from the plan of the change in the specification, section Release 1.4.2: ready outputs at reset entry.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 155
