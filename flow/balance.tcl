source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl
load_stage cts
read_timing

# trial route
# The route serves only the tree's parasitics, so it routes the clock trees' nets alone. Routed among the signal
# nets, the trial route inherited their congestion: on the second placement of study tree-7 it left 71 gcells of
# overflow along the data-macro row and took the write-data clusters late (latest register 308.8 ps against a
# mean of 259.3 ps), and 1,507 delay buffers padded the other clusters up to them, where the first placement's
# trial route needed 52. Routed alone, the trees of both placements come out within 3 ps of each other (mean
# 243.1 and 246.3 ps, latest 261.1 and 263.3 ps; 31 and 27 delay buffers; study tree-8). The resistance-aware mode
# is the one that the global-route stage's first route uses, which routes clock nets ahead of the others.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set tree_nets [clock_tree_nets {clk pclk}]
foreach net $tree_nets { grt::add_net_to_route $net }
puts "balance: trial route of [llength $tree_nets] clock-tree nets alone"
global_route -resistance_aware -congestion_iterations $balance_congestion_iterations -allow_congestion \
    -congestion_report_file $build_dir/balance.congestion.rpt
estimate_parasitics -global_routing

# clock balance on routed lengths
# Branch nets come out longer than their estimate, so delay buffers go in front of the cluster drivers that the
# routed tree reaches early. This runs in a session of its own: buffers added by odb inside or ahead of an
# incremental route crashed the router (signal 11 in addDirtyNet) or left the estimator inconsistent (EST-0104).
pad_clusters clk $pad_buffer $pad_delay_ps $balance_tolerance_ps
detailed_placement
check_placement -verbose
save_stage balance
