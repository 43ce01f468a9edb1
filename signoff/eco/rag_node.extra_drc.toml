# rag_node-eco: the kit's extra DRC rules on release 1.3.1's partition GDS, whose metal the ECO
# changed; its own configuration leaves them out above 10,000 cells. Run alone:
#   signoff run signoff/eco/rag_node.extra_drc.toml --only drc --out build/signoff/rag_node-eco.extra_drc
include = "signoff/rag_node.limits.toml"
design = "designs/rag_node_eco.json"
name = "rag_node-eco-extra_drc"

[vars]
results = "build/rag_node/results/ihp-sg13g2/rag_node/eco"

[files]
synth = "build/eco_synth/rag_node/synth/rag_node.v"
def = "build/rag_node/eco/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rag_node.func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
