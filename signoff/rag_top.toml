# rag_top: sign-off of the top with its four hardened partitions
include = ["signoff/rag_top.limits.toml", "signoff/rag_top.common.toml"]
design = "designs/rag_top.json"

[vars]
results = "build/rag_top/results/ihp-sg13g2/rag_top/base"
node = "build/rag_node/results/ihp-sg13g2/rag_node/base"

[files]
synth = "build/rag_top/synth/rag_top.v"
def = "build/rag_top/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "rag_node"
lef = "build/rag_node/views/rag_node.lef"
gds = "build/rag_node/views/rag_node.gds"
lib = { slow = "build/rag_node/views/rag_node_slow_1p08V_125C.lib", typical = "build/rag_node/views/rag_node_typ_1p20V_25C.lib", fast = "build/rag_node/views/rag_node_fast_1p32V_m40C.lib" }

# Power goal of release 1.2: 10% below release 1.1's 112.4 mW at the workload
[[goal]]
figure = "power_mw"
max = 101.1
