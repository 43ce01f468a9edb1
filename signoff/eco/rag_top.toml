# rag_top-eco: the top of release 1.3 with the partition of release 1.3.1, whose change is metal only
include = ["signoff/rag_top.limits.toml", "signoff/rag_top.common.toml"]
name = "rag_top-eco"
design = "designs/rag_top_eco.json"

[vars]
results = "build/rag_top/results/ihp-sg13g2/rag_top/eco"
node = "build/rag_node/eco_views"

[files]
synth = "build/rag_top/synth/rag_top.v"
def = "build/rag_top/eco/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "rag_node"
lef = "$node/rag_node.lef"
gds = "$node/rag_node.gds"
lib = { slow = "$node/rag_node_slow_1p08V_125C.lib", typical = "$node/rag_node_typ_1p20V_25C.lib", fast = "$node/rag_node_fast_1p32V_m40C.lib" }
report = "build/signoff/rag_node-eco/report.json"

# The top's own layout stays release 1.3's: the ECO stage copies its DEF after holding it to the recorded
# checksums. Sign-off refuses a start equal to the final layout, so the frozen table compares the netlist
# with release 1.3's final netlist instead.
[frozen]
start = "build/rag_top/results/ihp-sg13g2/rag_top/base/6_final.v"
keep = ["ports", "netlist", "logic"]

# Power goal of release 1.3.1, set against the expected saving of the read qualification
[[goal]]
figure = "power_mw"
max = 83.6
