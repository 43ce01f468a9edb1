# rag_node: the kit's extra DRC rules on the partition's GDS, which its own
# configuration and its release leave out above 10,000 cells. Run alone:
#   signoff run signoff/rag_node.extra_drc.toml --only drc --out build/signoff/rag_node.extra_drc
include = "signoff/rag_node.limits.toml"
design = "designs/rag_node.json"
name = "rag_node-extra_drc"

[vars]
results = "build/rag_node/results/ihp-sg13g2/rag_node/base"

[files]
synth = "build/rag_node/synth/rag_node.v"
def = "build/rag_node/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rag_node.func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
