# Global routing of the tree stage's database as the global route stage does
# it (repair_design, legalisation, the same global_route options), without
# its repairs or reports, and the detour of its routes: for the signal nets
# of a pin-box span of 60 um or more, the summed guide length on M2 to M7 over
# the span (median and mean) and the share of their guide length on M2 and M3
# and on M6 and M7, for all of them, those over 100 um and the pass-through.
#
# DETOUR_ADJUST_M67 sets the M6 and M7 adjustment in place of
# flow/global_route_layers.tcl; DETOUR_PLAIN=1 leaves out -resistance_aware;
# DETOUR_UNTYPED=1 routes the pass-through nets on the signal layers, as the
# stage did before they were typed CLOCK for it; DETOUR_DB names a database
# to write with the guides. FLOW_DIR names the folder that holds 8_cts.odb.
# Four threads.
set ::clock_tree_built 1
source flow/setup.tcl
load_design 8_cts
set_thread_count 4
routing_setup
if {[info exists ::env(DETOUR_ADJUST_M67)]} {
    set_global_routing_layer_adjustment M6-M7 $::env(DETOUR_ADJUST_M67)
} else {
    source flow/global_route_layers.tcl
}
set_wire_rc -clock -layers {M6 M7}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]
set options {-congestion_iterations 30 -allow_congestion -critical_nets_percentage 0 -verbose}
if {![info exists ::env(DETOUR_PLAIN)] || !$::env(DETOUR_PLAIN)} {
    lappend options -resistance_aware
}
set untyped [expr {[info exists ::env(DETOUR_UNTYPED)] && $::env(DETOUR_UNTYPED)}]
if {!$untyped} {
    type_pass_through CLOCK
}
set start [clock seconds]
global_route {*}$options
puts "grt_detour: global_route took [expr {[clock seconds] - $start}] s"
if {!$untyped} {
    type_pass_through SIGNAL
}
if {[info exists ::env(DETOUR_DB)]} {
    write_db $::env(DETOUR_DB)
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {all over_100um pass_through traced}
set traced {}
foreach net [pass_through_nets] {
    dict set traced [$net getName] 1
}
foreach group $groups {
    set ratios($group) {}
    set span($group) 0.0
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set wire($group,$layer) 0.0
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set box_span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set is_traced [dict exists $traced [$net getName]]
    if {$box_span < 60.0 && !$is_traced} {
        continue
    }
    set length 0.0
    set by_layer {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer eq "M1"} {
            continue
        }
        set box [$guide getBox]
        set piece [expr {double(max([$box dx], [$box dy])) / $dbu}]
        set length [expr {$length + $piece}]
        if {![dict exists $by_layer $layer]} {
            dict set by_layer $layer 0.0
        }
        dict set by_layer $layer [expr {[dict get $by_layer $layer] + $piece}]
    }
    if {$length == 0.0 && $box_span < 60.0} {
        continue
    }
    if {$length == 0.0} {
        error "grt_detour: net [$net getName] spans $box_span um and has no guide"
    }
    set member {}
    if {$box_span >= 60.0} {
        lappend member all
        if {$box_span > 100.0} {
            lappend member over_100um
        }
        if {[string match u_mac_pass/* [$net getName]]} {
            lappend member pass_through
        }
    }
    if {$is_traced} {
        lappend member traced
    }
    foreach group $member {
        lappend ratios($group) [expr {$length / max($box_span, 1.0)}]
        set span($group) [expr {$span($group) + $box_span}]
        dict for {layer piece} $by_layer {
            set wire($group,$layer) [expr {$wire($group,$layer) + $piece}]
        }
    }
}
foreach group $groups {
    set count [llength $ratios($group)]
    if {$count == 0} {
        error "grt_detour: no net in group $group"
    }
    set total 0.0
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set total [expr {$total + $wire($group,$layer)}]
    }
    puts [format "grt_detour: %-12s %5d nets, guide length over span median %.2f, mean %.2f, M2+M3 %.1f%%, M6+M7 %.1f%%" \
        $group $count [median $ratios($group)] [expr {$total / $span($group)}] \
        [expr {100.0 * ($wire($group,M2) + $wire($group,M3)) / $total}] \
        [expr {100.0 * ($wire($group,M6) + $wire($group,M7)) / $total}]]
    set shares {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
        lappend shares [format "%s %.1f%%" $layer [expr {100.0 * $wire($group,$layer) / $total}]]
    }
    puts [format "grt_detour: %-12s %.0f um of guides, %s" $group $total [join $shares ", "]]
}
