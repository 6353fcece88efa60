set check track_share
source scripts/common.tcl
source flow/settings.tcl
set database [argument DESIGN]
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} { source $::env(EXTRA) }

load_design $database

# The flow's own measure is used, so that the grid is built and judged by one rule. It ends in an error when a
# layer is over the limit, and writes the shares to its report either way.
set build_dir [argument REPORT_DIR]
file mkdir $build_dir
set over [catch {source flow/track_share.tcl} message]
set channel [open $build_dir/track_share.rpt]
set shares [read $channel]
close $channel
if {[llength $shares] != 8} { fail "no track share of M4 to M7 in $build_dir/track_share.rpt" }

puts [format "track_share: %s, grid limit %.0f%% of the tracks on each of M4 to M7" $database [expr {100 * $track_share_limit}]]
foreach {layer share} $shares { figure track_share_${layer}_pct [format %.1f [expr {100 * $share}]] }
if {$over} { fail $message }
pass
