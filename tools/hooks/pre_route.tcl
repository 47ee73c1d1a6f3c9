# ============================================================================
# pre_route.tcl : router hook that pins clock trunks to M6 and M7
# ============================================================================
# The layer range of set_routing_layers -clock guides global routing only,
# and the detailed router left short trunk pieces on M2 to M5. The router's
# own per-net setting holds every trunk net, meaning every clock net that
# drives no register or macro clock pin, to the trunk layers; the ways into
# pins may still leave them.

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock] || ([$master isSequential] && $pin eq "CLK" && ![string match ICG* [$master getName]])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend trunk_nets [$net getName]
    }
}
puts "trunk nets held to $::trunk_layers: [llength $trunk_nets]"
if {[llength $trunk_nets] > 0} {
    set_net_routing -layers $::trunk_layers [get_nets $trunk_nets]
}
