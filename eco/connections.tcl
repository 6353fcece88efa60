# Check of the patched database's connections: every signal input pin of a cell is on a net, and every signal net
# that loads a pin has exactly one driver. The repair of the new nets can stop halfway through a move when it
# meets a held net (ODB-0372, ODB-0373) and leave a pin off its net: in trial eco1-23 one input of a copied gate
# stayed unconnected, which sign-off's design and equiv checks found after the whole layout was built. This
# check stops make at the patch instead. HIX_CONNECTIONS_BAD=1 takes one input of a new cell off its net first,
# to show the check failing (make eco1-connections-bad).
source flow/setup.tcl
set stage [expr {[info exists ::env(HIX_ECO_STAGE)] ? $::env(HIX_ECO_STAGE) : "patch"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

if {[info exists ::env(HIX_CONNECTIONS_BAD)]} {
    set channel [open $build_dir/start_cells.txt]
    set start_cells {}
    foreach name [split [read $channel] \n] { if {$name ne ""} { dict set start_cells $name 1 } }
    close $channel
    set victim ""
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || $victim ne ""} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set victim $iterm; break }
        }
    }
    if {$victim eq ""} { error "eco: no connected input of a new cell to take off" }
    puts "eco: [[$victim getInst] getName]/[[$victim getMTerm] getName] taken off its net"
    $victim disconnect
}

set open_pins {}
set bad_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE_* [[$inst getMaster] getType]]
        && [[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$iterm getNet] eq "NULL"} { lappend open_pins "[$inst getName]/[$mterm getName]" }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$loads > 0 && $drivers != 1} { lappend bad_nets "[$net getName] ($drivers drivers)" }
}
if {[llength $open_pins] || [llength $bad_nets]} {
    puts "CHECK eco1_connections FAIL [llength $open_pins] input pins on no net\
        [expr {[llength $open_pins] ? "([join [lrange $open_pins 0 9] {, }])" : ""}],\
        [llength $bad_nets] loaded nets without exactly one driver\
        [expr {[llength $bad_nets] ? "([join [lrange $bad_nets 0 9] {, }])" : ""}]"
    exit 1
}
puts "CHECK eco1_connections PASS every input pin is on a net and every loaded net has one driver ($stage.odb)"
