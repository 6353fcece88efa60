source flow/setup.tcl
source flow/settings/route.tcl
source eco/settings.tcl

# detailed route of the patch
# eco/patch.tcl saves the patched database after its incremental global route, with the wires of every net that
# the patch changed taken out; the router starts from there.
load_stage patch
set block [ord::get_db_block]
set_thread_count $drt_threads
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set attempts 0
while {[catch {detailed_route -output_drc $build_dir/drt.drc.rpt -droute_end_iter $eco_patch_end_iteration -verbose 1} message]} {
    incr attempts
    puts "eco: routing attempt $attempts failed: $message"
    if {$attempts >= $eco_patch_route_attempts || ![regexp {DRT-1231} $message]} { error "eco: routing of the patch failed" }

    # A pin without access point: the wires of every net on the cells around it are taken out.
    set log [open $build_dir/route.log r]
    set text [read $log]
    close $log
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set reach [dbu $eco_patch_retry_reach]
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
                [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
        }
    }
}
step_done detailed_route
check_antennas -report_file $build_dir/drt.antenna.rpt
rename_nets_apart
save_stage drt
