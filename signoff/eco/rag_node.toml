# rag_node-eco: the partition of release 1.3 with the SRAM read qualification added by metal only
include = ["signoff/rag_node.limits.toml", "signoff/rag_node.common.toml"]
name = "rag_node-eco"
design = "designs/rag_node_eco.json"

[vars]
base = "build/rag_node/results/ihp-sg13g2/rag_node/base"
results = "build/rag_node/results/ihp-sg13g2/rag_node/eco"

[files]
synth = "build/eco_synth/rag_node/synth/rag_node.v"
def = "build/rag_node/eco/6_final.def"
gds = "$results/6_final.gds"

# Release 1.3's routed layout, of which only metal may change
[frozen]
start = "build/rag_node/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]

# Power goal of release 1.3.1, set against the expected saving of the read qualification
[[goal]]
figure = "power_mw"
max = 17.40
