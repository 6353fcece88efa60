source flow/setup.tcl
load_stage pdn
read_constraints func

# The scan enable is left free here, so that repair buffers its net. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# global placement
global_placement -timing_driven -density $place_density
step_done global_placement

# port buffers
# Every port that switches gets a buffer of its own between it and the logic (run rel-2: 279 ports met logic
# directly). The clock ports are left to the tree, and inputs held by case analysis are not buffered.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair
estimate_parasitics -placement
repair_design
step_done repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
step_done repair_timing
detailed_placement
check_placement -verbose
save_stage place

# reports
estimate_parasitics -placement
set report $build_dir/place
report_worst_slack -max > $report.slack.rpt
report_tns >> $report.slack.rpt
report_checks -path_delay max -format end -group_path_count 1 > $report.paths.rpt
report_checks -path_delay max -path_group clk -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area > $report.area.rpt
source flow/census.tcl

# picture
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report.png
