set check insertion_delay
source scripts/common.tcl
set design [argument DESIGN]
set limit_ps 350.0

load_design $design
read_kit_liberty SS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/tcl/setRC.tcl
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} { source $::env(EXTRA) }

set block [ord::get_db_block]
lassign [clock_network clk] sinks tree_cells clock_nets
if {![llength $sinks]} { fail "clk reaches no sink in $design" }
if {$tree_cells == 0} { fail "no clock tree in $design: clk reaches its [llength $sinks] sinks through no buffer" }

# sinks
# Every macro clock pin must be reached from clk, and every flop from clk or pclk, so that a tree cell that the
# walk does not know cannot hide sinks.
set macros 0
set macro_sinks 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
foreach sink $sinks { if {[[[$block findInst [file dirname $sink]] getMaster] isBlock]} { incr macro_sinks } }
if {$macro_sinks != $macros} { fail "clk reaches the clock pins of $macro_sinks of $macros macros" }
set flops 0
foreach inst [$block getInsts] { if {[is_flop [$inst getMaster]]} { incr flops } }
set apb_flops [llength [lindex [clock_network pclk] 0]]
if {[llength $sinks] - $macro_sinks + $apb_flops != $flops} {
    fail "the walk from clk and pclk reaches [expr {[llength $sinks] - $macro_sinks + $apb_flops}] of $flops flops"
}

set parasitics [read_parasitics $design $clock_nets]
puts "insertion_delay: $design, parasitics $parasitics"

# arrivals at the slow corner, from the clock edge at the port
set worst -1e9
set worst_pin {}
set worst_macro -1e9
set worst_macro_pin {}
set unknown 0
foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {![string is double -strict $arrival]} { incr unknown; continue }
    set delay $arrival
    if {$delay > $worst} { set worst $delay; set worst_pin $sink }
    set inst [$block findInst [file dirname $sink]]
    if {[[$inst getMaster] isBlock] && $delay > $worst_macro} { set worst_macro $delay; set worst_macro_pin $sink }
}
if {$unknown} { fail "$unknown of [llength $sinks] sinks have no clock arrival" }

puts [format "insertion_delay: %s, %d clk sinks (%d macro clock pins) behind %d tree buffers and inverters, worst %.1f ps at %s, worst macro %.1f ps at %s" \
    $design [llength $sinks] $macro_sinks $tree_cells $worst $worst_pin $worst_macro $worst_macro_pin]
figure insertion_delay_ps [format %.1f $worst]
figure insertion_delay_macro_ps [format %.1f $worst_macro]
if {$worst > $limit_ps} { fail [format "insertion delay %.1f ps at %s, limit %.0f ps" $worst $worst_pin $limit_ps] }
pass
