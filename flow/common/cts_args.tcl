# Tree options

# CTS_ARGS replaces the stock options, so they are repeated here. The root gate and the shift clock mux are
# fixed beside the pin, so the tree starts below the mux, and the three flops on the ungated clk_core get a
# short delayed branch that is balanced against it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    {*}$::env(CTS_MORE_ARGS)]
