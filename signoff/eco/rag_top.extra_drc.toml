# rag_top-eco: the kit's extra DRC rules on release 1.3.1's top GDS, merged with the changed
# partition; its own configuration leaves them out above 10,000 cells. Run alone:
#   signoff run signoff/eco/rag_top.extra_drc.toml --only drc --out build/signoff/rag_top-eco.extra_drc
include = "signoff/rag_top.limits.toml"
design = "designs/rag_top_eco.json"
name = "rag_top-eco-extra_drc"

[vars]
results = "build/rag_top/results/ihp-sg13g2/rag_top/eco"
node = "build/rag_node/eco_views"

[files]
synth = "build/rag_top/synth/rag_top.v"
def = "build/rag_top/eco/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rag_top.func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rag_node"
lef = "$node/rag_node.lef"
gds = "$node/rag_node.gds"

[decks]
extra_rules = true
