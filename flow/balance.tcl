source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl
load_stage cts
read_timing

# trial route
# The route serves only the tree's parasitics, so a little overflow may stay. In run pre-6 four gcells of
# overflow 1 in a canyon were still left after 100 congestion iterations, which took 50 minutes, and the stage
# stopped (GRT-0116). The global-route stage routes again with its own limits.
# The resistance-aware mode routes clock nets ahead of the other nets. Without it the trial route took some clock
# nets round way 1's tag macro, different ones on each placement, and the delay buffers padded every cluster up to
# them (study tree-7: trial-route latest register 336.8 against 310.1 ps on two placements, 308.8 against 262.4 ps
# with the mode).
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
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
