source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl
load_stage_corners drt
read_timing
foreach corner $corners { read_spef -corner $corner $build_dir/drt.spef }
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
report_stage eco_before

# A routed database that meets timing at both corners is kept as it is.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "eco: no misses, database unchanged"
    save_stage eco
    exit
}

# repair
# Only new and resized cells may move, so every placed cell is locked around the legalization.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental
set rejoined [remove_scan_input_chains $scan_input_chain_limit]

# The ECO is for the last misses. With more setup endpoints than the limit the misses are left for the earlier
# stages, since a repair of that size in a session with both corners takes hours, and only hold is repaired.
set setup_misses [llength [sta::find_timing_paths -path_delay max -group_path_count $eco_setup_endpoint_limit -slack_max 0]]
if {$setup_misses < $eco_setup_endpoint_limit} {
    repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100
} else {
    puts "eco: $setup_misses or more setup endpoints miss, setup is not repaired here"
}
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
detailed_placement

# The wires of every net on a new or resized cell are taken out, so that the router connects them afresh.
set changed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach iterm $rejoined { dict set changed [[$iterm getNet] getName] [$iterm getNet] }
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
set_thread_count $drt_threads

# The router can stop on a pin that has lost its access point (DRT-1231 in run rel-2, on a scan-enable pin). The
# stage then keeps the detailed-routed database without the ECO, and says so.
if {[catch {detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter $drt_end_iteration -verbose 1} message]} {
    puts "eco: routing of the ECO failed: $message"
    puts "eco: the detailed-routed database is kept without the ECO's repairs"
    file copy -force $build_dir/drt.odb $build_dir/eco.odb
    file mtime $build_dir/eco.odb [clock seconds]
    exit
}
save_stage eco
