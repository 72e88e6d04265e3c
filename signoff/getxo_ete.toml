include = ["signoff/getxo_ete.limits.toml", "signoff/getxo_ete.common.toml"]
design = "design.json"

[files]
synth = "build/getxo_ete/synth/getxo_ete.v"
def = "build/getxo_ete/final/getxo_ete.def"
gds = "build/getxo_ete/final/getxo_ete.gds"
