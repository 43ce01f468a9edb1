# rag_top: the kit's extra DRC rules on the top's GDS, which the top's own
# configuration and its release leave out above 10,000 cells. Run alone:
#   signoff run signoff/rag_top.extra_drc.toml --only drc --out build/signoff/rag_top.extra_drc
include = "signoff/rag_top.limits.toml"
design = "designs/rag_top.json"
name = "rag_top-extra_drc"

[vars]
results = "build/rag_top/results/ihp-sg13g2/rag_top/base"

[files]
synth = "build/rag_top/synth/rag_top.v"
def = "build/rag_top/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rag_top.func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rag_node"
lef = "build/rag_node/views/rag_node.lef"
gds = "build/rag_node/views/rag_node.gds"

[decks]
extra_rules = true
