set check idle_power
source scripts/common.tcl
set design [argument DESIGN]
set windows [argument WINDOWS]

load_design $design
read_kit_liberty SS

# clocks are propagated once a tree is built
lassign [clock_network clk] sinks tree_cells clock_nets
set tree_built [expr {$tree_cells > 0}]
set ::clock_tree_built $tree_built
read_sdc constraints/func.sdc
source $kit_dir/tcl/setRC.tcl
set parasitics [read_parasitics $design $clock_nets]

# Each dump replaces the activity of the one before, since both cover every pin of the design.
foreach {window vcd} $windows {
    if {![file exists $vcd]} { fail "no activity $vcd" }
    read_vcd -scope power_tb/bench/dut $vcd
    report_activity_annotation > $vcd.annotation.rpt

    # Pins that the dump misses take propagated or default activity, which would make the figures guesses.
    set annotated 0
    set pins 0
    foreach {origin count} [exec cat $vcd.annotation.rpt] {
        incr pins $count
        if {$origin eq "vcd"} { set annotated $count }
    }
    if {$pins == 0} { fail "no pins in the activity annotation of $vcd" }
    set coverage [expr {double($annotated) / $pins}]
    puts [format "idle_power: %d of %d pins annotated from %s (%.1f%%)" $annotated $pins $vcd [expr {100 * $coverage}]]
    if {$coverage < 0.95} { fail [format "the dump gives the activity of only %.1f%% of the pins" [expr {100 * $coverage}]] }

    set report $vcd.power.json
    report_power -format json > $report
    set text [exec cat $report]
    foreach group {Total Macro Pad} {
        set pattern [string map [list GROUP $group] {"GROUP": \{[^\}]*"total": ([-0-9.e+]+)}]
        if {![regexp $pattern $text -> watts]} { fail "no $group power in $report" }
        dict set power $group [expr {1000.0 * $watts}]
    }
    set cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]
    puts [format "POWER %s %.4f %.4f %.4f" $window $cells [dict get $power Macro] [dict get $power Total]]
    puts "idle_power: $window window of $vcd at SS, parasitics $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
}
