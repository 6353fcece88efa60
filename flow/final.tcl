source flow/setup.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
load_stage eco

# fill
# Every row is filled, so the wells and rails run unbroken from tap to tap.
filler_placement $fill_masters
check_placement -verbose
global_connect

# net names
# The clock-tree and balance scripts named some new nets after their driving instances, which Verilog, with one
# name space for both, refuses (1,047 pairs in run3). Such nets get a suffix before any view is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} { incr suffix }
    $net rename ${name}_net$suffix
    incr renamed
}
puts "final: $renamed nets renamed apart from their instances"

# views
# The database and DEF are written before any extraction, which would drop the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [lmap master $fill_masters {string cat $master}] $build_dir/final.v

# picture
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/final.png
