# rag_node: sign-off of the partition, tested where it stands in the top's testbench
include = ["signoff/rag_node.limits.toml", "signoff/rag_node.common.toml"]
design = "designs/rag_node.json"

[vars]
results = "build/rag_node/results/ihp-sg13g2/rag_node/base"

[files]
synth = "build/rag_node/synth/rag_node.v"
def = "build/rag_node/6_final.def"
gds = "$results/6_final.gds"

# Power goal of release 1.2: 10% below release 1.1's 23.78 mW at the workload
[[goal]]
figure = "power_mw"
max = 21.40
