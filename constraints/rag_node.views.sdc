# rag_node: exceptions of the timing views only, read after the flow's constraints

# Scan ports against the core clock
# Every chain register sits below u_shift_mux, so the model would give the scan ports checks and arcs
# against clk_core as well as shift_clk. Against clk_core they serve no mode. The chains shift and
# capture only while scan_mode selects shift_clk for the whole tree, and in functional mode scan_en is
# held low, the top leaves SCD untimed and nothing reads scan_out. Kept, they time the top's shift and
# capture paths into and out of the partition against clk_core, which still clocks the root gate there.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_false_path -from $scan_inputs -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to $scan_outputs

# Core reset against the core clock
# The model folds the synchronizer's own checks on clk_core together with the scan bypass into every
# register of the tree, which sets the check at 4.4 ns of setup at the slow corner. The bypass path is
# false against clk_core in every mode, since u_bypass passes rst_core_n only in scan mode, where the tree
# runs on shift_clk. The synchronizer stays bounded by this level's own constraints from its pin, and
# the top's flat timing bounds the whole path, so the view keeps rst_core_n against shift_clk alone.
set_false_path -from [get_ports rst_core_n] -to [get_clocks clk_core]

# The model writer leaves out exceptions with -to, so views.tcl takes these checks and arcs out of the
# written model by clock and port name.
set ::view_false_arcs {clk_core {scan_in* scan_en scan_out* rst_core_n}}
