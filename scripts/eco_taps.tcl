# ==================================================================
# eco_taps.tcl  distance and transition of revision C1's taps
# ==================================================================

# Reads a routed top and the sign-off parasitics of its slow corner,
# and prints each tapped net's driver, the distance from the driver to
# the spare cell that C1 connects to the net, its load count and its
# worst transition, with the scan case analysis lifted as sign-off
# reads the enable tree.

source flow/common/load.tcl
source flow/rtmr/eco_c1.tcl

read_db $::env(TAP_DB)
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TAP_SPEF)
unset_case_analysis [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set report [open $::env(TAP_REPORT) w]
puts $report [format "%-12s %-22s %-22s %-22s %8s %6s %10s  %s" tap net driver cell distance loads transition spare]
foreach {label name driver_pin} $c1_taps {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "taps: net $name does not exist"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne $driver_pin} {
        error "taps: $name is not driven by $driver_pin"
    }
    lassign [centre [$driver getInst]] dx dy

    # Nearest spare that C1 connects to this net
    set reach ""
    set spare ""
    foreach {role pin target} $c1_connections {
        if {$target ne $name || ![dict exists $c1_spares $role]} {
            continue
        }
        set inst [$block findInst [dict get $c1_spares $role]]
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
        if {$reach eq "" || $distance < $reach} {
            set reach $distance
            set spare [$inst getName]/$pin
        }
    }
    if {$reach eq ""} {
        error "taps: no spare of C1 connects to $name"
    }

    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
            set worst $slew
        }
    }
    if {$worst eq ""} {
        error "taps: no transition on $name"
    }
    puts $report [format "%-12s %-22s %-22s %-22s %5.1f um %6d %7.1f ps  %s" $label $name \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $reach \
        [expr {[llength [$net getITerms]] - 1}] $worst $spare]
}
close $report
puts [exec cat $::env(TAP_REPORT)]
