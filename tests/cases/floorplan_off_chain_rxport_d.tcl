# ==================================================================
# floorplan_off_chain_rxport_d.tcl  placed rxport_d, a flop unchained
# ==================================================================

set block [ord::get_db_block]

# The hundredth scan flop of the netlist that drives the next one's
# scan input straight is taken off its chain, which closes round it,
# and its clock, scan enable and scan input go to a spare group's low
# tie, as an unused spare's do. Only its name tells it from a spare.
set low [$block findNet spare_g00_low]
set count 0
set flop ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [incr count] == 100} {
            set flop $inst
            set next_in $iterm
        }
    }
    if {$flop ne ""} {
        break
    }
}
if {$flop eq "" || $low eq "NULL"} {
    error "floorplan case: no flop that drives a scan input straight, or no spare tie"
}
set chain [[$flop findITerm SI] getNet]
$next_in disconnect
$next_in connect $chain
foreach pin {CLK SE SI} {
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $low
}
puts "floorplan case: [$flop getName] off its chain"
