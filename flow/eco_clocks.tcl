# Test clock legs on routed parasitics.
#
# In test mode scan_clk reaches the three trees through the root muxes. The
# tree stage gives the scan_clk inputs of the apb_clk and mac_clk muxes a
# chain of delay stages (flow/clock_tree.tcl, test clock legs) so that their
# registers see scan_clk when link_clk's registers do. It sizes the chains on
# placement estimates, before the global route stage buffers the scan_clk
# port net. On the routed probe of run trunk_tree the mac_clk leg's four
# stages put the mac_clk registers 300 ps after link_clk's in shift, and
# shift hold missed by 297 ps at SS on the mac_in inputs, which count from
# the mean scan_clk arrival.
#
# retune_test_legs measures each domain's mean scan_clk arrival in test
# mode and shortens a leg whose domain comes late. It never lengthens one:
# a stage would need a place, and that is the tree stage's work. It returns
# the nets whose pins changed, for the caller to reroute.

# the register clock pins of each functional clock, as pin lists
proc domain_clock_pins {clocks} {
    set pins {}
    foreach clock $clocks {
        dict set pins $clock [register_clock_pins $clock]
    }
    return $pins
}

# MIN_MAX max gives the latest arrival over the loaded corners (the slow
# corner, with the late derate), min the earliest (the fast corner, with the
# early derate).
proc mean_arrival {pins {min_max max}} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [graph_arrival $pin $min_max]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "test legs: no register has a scan_clk arrival"
    }
    return [expr {$total / $count}]
}

# the stages of a leg, in order from its root
proc leg_stages {mux} {
    set block [ord::get_db_block]
    set name [string map {. _} $mux]_scan_delay
    set stages {}
    for {set stage 0} {$stage < 256} {incr stage} {
        set inst [$block findInst ${name}_$stage]
        if {$inst eq "NULL"} {
            break
        }
        lappend stages $inst
    }
    return $stages
}

# Keep the first COUNT stages of a leg and hang the mux input behind them.
# Returns the net that now drives the mux input.
proc cut_leg {mux count} {
    set block [ord::get_db_block]
    set stages [leg_stages $mux]
    if {$count >= [llength $stages]} {
        error "test legs: $mux has [llength $stages] stages, not more than $count"
    }
    set iterm [[$block findInst $mux] findITerm B1]
    set keep [lindex $stages $count]
    set input [[$keep findITerm A] getNet]
    $iterm disconnect
    foreach inst [lrange $stages $count end] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    $iterm connect $input
    estimate_nets [list $input]
    return $input
}

# a leg stage of master CELL at x y, driven by net INPUT; returns its output net
proc leg_stage {name stage cell input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $cell ${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

# Rebuild a leg as COUNT stages of MASTER: its first stage is kept, so that
# the root net keeps its pins and its routed parasitics, and takes MASTER;
# the others are replaced by stages spread evenly on the line from the first
# stage to the mux input. Returns the nets whose pins changed.
proc rebuild_leg {mux count master} {
    set block [ord::get_db_block]
    set name [string map {. _} $mux]_scan_delay
    set iterm [[$block findInst $mux] findITerm B1]
    set stages [leg_stages $mux]
    if {[llength $stages] == 0 || $count < 1} {
        error "test legs: $mux has [llength $stages] stages, and a rebuild keeps the first of them"
    }
    set cell [[ord::get_db] findMaster $master]
    set first [lindex $stages 0]
    $first swapMaster $cell
    $iterm disconnect
    foreach inst [lrange $stages 1 end] {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    lassign [[$first findITerm Y] getAvgXY] found start_x start_y
    lassign [$iterm getAvgXY] found end_x end_y
    set input [[$first findITerm Y] getNet]
    set changed [list $input {*}[stage_line $name $cell $input 1 $count $start_x $start_y $end_x $end_y]]
    $iterm connect [lindex $changed end]
    estimate_nets $changed
    return $changed
}

# Stages FIRST to COUNT - 1 of a line of COUNT stages of master CELL, stage k
# at k / COUNT of the way from the start to the end, each moved to the
# nearest point outside the macros, the first driven by net INPUT. Returns
# their output nets in order.
proc stage_line {name cell input first count start_x start_y end_x end_y} {
    set outputs {}
    for {set stage $first} {$stage < $count} {incr stage} {
        set fraction [expr {double($stage) / $count}]
        lassign [free_point [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
            [expr {int($start_y + ($end_y - $start_y) * $fraction)}] both] x y
        set input [leg_stage $name $stage $cell $input $x $y]
        lappend outputs $input
    }
    return $outputs
}

# Nets that this file builds or cuts get placement estimates: the timer
# reads an odb net with no parasitics as a net with no wire.
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

# Build a leg of COUNT stages of MASTER where a mux input hangs on the root
# net with no stage: the stages stand evenly on the line from the root net's
# driver to the mux input, each at the nearest point outside the macros, the
# first beside the driver. Returns the nets whose pins changed.
proc line_leg {mux count master} {
    set block [ord::get_db_block]
    set name [string map {. _} $mux]_scan_delay
    if {[llength [leg_stages $mux]]} {
        error "test legs: $mux has a leg already"
    }
    set iterm [[$block findInst $mux] findITerm B1]
    set root [$iterm getNet]
    set driver ""
    foreach pin [$root getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [$pin getAvgXY] found start_x start_y
            set driver $pin
        }
    }
    if {$driver eq ""} {
        error "test legs: the net [$root getName] at $mux has no driving cell"
    }
    lassign [$iterm getAvgXY] found end_x end_y
    set cell [[ord::get_db] findMaster $master]
    $iterm disconnect
    set changed [list $root {*}[stage_line $name $cell $root 0 $count $start_x $start_y $end_x $end_y]]
    $iterm connect [lindex $changed end]
    estimate_nets $changed
    return $changed
}

# Manhattan length from a leg's root driver to its mux input, in um
proc leg_span {mux} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $mux] findITerm B1]
    set stages [leg_stages $mux]
    set root [expr {[llength $stages] ? [[[lindex $stages 0] findITerm A] getNet] : [$iterm getNet]}]
    foreach pin [$root getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [$pin getAvgXY] found x0 y0
        }
    }
    lassign [$iterm getAvgXY] found x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
}

# Add COUNT stages of MASTER at the mux end of a leg, between its last stage
# (or its root net, if it has none) and the mux input, at the mux. Returns
# the nets whose pins changed.
proc append_stages {mux count master} {
    set block [ord::get_db_block]
    set name [string map {. _} $mux]_scan_delay
    set next [llength [leg_stages $mux]]
    set inst [$block findInst $mux]
    set iterm [$inst findITerm B1]
    set input [$iterm getNet]
    lassign [$inst getLocation] x y
    $iterm disconnect
    set cell [[ord::get_db] findMaster $master]
    set changed [list $input]
    for {set stage $next} {$stage < $next + $count} {incr stage} {
        set input [leg_stage $name $stage $cell $input $x $y]
        lappend changed $input
    }
    $iterm connect $input
    estimate_nets $changed
    return $changed
}

# delay per stage of a leg, from its first stage's input to the mux input
proc leg_per_stage {mux {min_max max}} {
    set stages [leg_stages $mux]
    set start [graph_arrival [get_pins [[lindex $stages 0] getName]/A] $min_max]
    set end [graph_arrival [get_pins $mux/B1] $min_max]
    return [expr {max(5.0, ($end - $start) / [llength $stages])}]
}

# The link_clk leg is set first, then the mac_clk leg, then the two are
# balanced, and the apb_clk leg last, each step timed on the routed
# parasitics of the untouched nets and placement estimates of the changed
# ones.
#
# On run dense_grid the link_clk mux's scan_clk input hung on the scan_clk
# port buffer's net, one BUFx4 that drove the wire across the die to the mux:
# 205 ps at SS and 201 ps at FF, since that delay is wire. The apb_clk leg, a
# chain of 23 BUFx2, took 19 ps a stage at SS and 9.3 ps at FF, so no length
# of it matched link_clk at both corners, and shift hold missed by 85.0 ps at
# SS (apb_pwdata inputs) and 69.6 ps at FF (apb_clk request register to the
# link_clk synchronizer). Each long leg is therefore a line of strong
# repeaters, whose delay is the cells' and scales with the corner as the
# delay chain's does.
#
# The mac_clk leg runs 360 um from the scan_clk port buffer in the south east
# corner to the mac_clk root mux on the west edge. On run eco_routed, cut from
# four BUFx2 stages to one, it put the mac_clk registers 254 ps after the
# link_clk reference in shift at SS: the one BUFx2 drove the whole wire in
# 187 ps and slowed the mux to 162 ps. A long leg is built as a line of
# strong repeaters, one per pitch down to two, and the earliest line stays.
#
# Of the two lines, the earlier domain then takes delay stages at its mux
# until it meets the later one at SS.
#
# The apb_clk mux stands beside the port buffer and its leg is a delay chain
# of close stages; it gains or loses stages at its measured delay per stage,
# and takes the length whose larger miss of the link_clk mean, at SS (latest
# arrivals) and at FF (earliest arrivals), is the smaller.
set leg_repeater BUFx12f_ASAP7_75t_SL
set leg_repeater_pitch 80.0
set leg_delay BUFx2_ASAP7_75t_L

# the earliest repeater line for a mux's leg, from one repeater per pitch
# down to two, judged by the mean arrival at PINS
proc earliest_line {mux pins} {
    global leg_repeater leg_repeater_pitch
    set span [leg_span $mux]
    set most [expr {max(2, int(ceil($span / $leg_repeater_pitch)))}]
    set choice {}
    for {set repeaters $most} {$repeaters >= 2} {incr repeaters -1} {
        rebuild_leg $mux $repeaters $leg_repeater
        sta::find_timing_cmd 0
        set now [mean_arrival $pins]
        puts [format "test legs: %s as %d x %s, %.1f ps" $mux $repeaters $leg_repeater $now]
        if {$choice eq "" || $now < [lindex $choice 1]} {
            set choice [list $repeaters $now]
        }
    }
    lassign $choice repeaters
    set changed [rebuild_leg $mux $repeaters $leg_repeater]
    sta::find_timing_cmd 0
    puts [format "test legs: %s keeps %d x %s, %.1f ps over %.1f um" $mux $repeaters $leg_repeater \
        [mean_arrival $pins] $span]
    return $changed
}

# Names, not handles, are kept of the nets that a step changed: a later
# rebuild of the same leg destroys some of them.
proc net_names {nets} {
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    return $names
}

proc report_legs {pins label} {
    foreach min_max {max min} corner {SS FF} {
        puts [format "test legs: %s at %s: link_clk %.1f, mac_clk %.1f, apb_clk %.1f ps" $label $corner \
            [mean_arrival [dict get $pins link_clk] $min_max] [mean_arrival [dict get $pins mac_clk] $min_max] \
            [mean_arrival [dict get $pins apb_clk] $min_max]]
    }
}

proc retune_test_legs {} {
    global leg_repeater leg_repeater_pitch leg_delay trunk_keepouts
    set trunk_keepouts [trunk_keepouts [ord::microns_to_dbu 1.0]]
    set pins [domain_clock_pins {link_clk apb_clk mac_clk}]

    unset_case_analysis [get_ports scan_clk]
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name scan_probe -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    sta::find_timing_cmd 0
    report_legs $pins before

    set changed {}

    # link_clk: a repeater line in place of the port buffer's wire
    set mux u_link_clk_mux.u_mux
    set span [leg_span $mux]
    set count [llength [leg_stages $mux]]
    puts [format "test legs: %s %.1f ps, %d stages over %.1f um" $mux \
        [mean_arrival [dict get $pins link_clk]] $count $span]
    if {$count == 0 && $span > $leg_repeater_pitch / 2} {
        lappend changed {*}[net_names [line_leg $mux 2 $leg_repeater]]
        lappend changed {*}[net_names [earliest_line $mux [dict get $pins link_clk]]]
    }

    # mac_clk: a repeater line
    set mux u_mac_clk_mux.u_mux
    set target [mean_arrival [dict get $pins link_clk]]
    set mac [mean_arrival [dict get $pins mac_clk]]
    set count [llength [leg_stages $mux]]
    set span [leg_span $mux]
    puts [format "test legs: %s %.1f ps against link_clk %.1f ps, %d stages over %.1f um" \
        $mux $mac $target $count $span]
    if {$count > 0 && $span > $leg_repeater_pitch / 2} {
        lappend changed {*}[net_names [earliest_line $mux [dict get $pins mac_clk]]]
    }

    # the earlier of the two lines takes delay stages at its mux
    set link [mean_arrival [dict get $pins link_clk]]
    set mac [mean_arrival [dict get $pins mac_clk]]
    if {abs($link - $mac) > 10.0} {
        if {$link < $mac} {
            lassign [list u_link_clk_mux.u_mux link_clk $mac] mux clock target
        } else {
            lassign [list u_mac_clk_mux.u_mux mac_clk $link] mux clock target
        }
        set before [mean_arrival [dict get $pins $clock]]
        lappend changed {*}[net_names [append_stages $mux 1 $leg_delay]]
        sta::find_timing_cmd 0
        set now [mean_arrival [dict get $pins $clock]]
        set per_stage [expr {max(5.0, $now - $before)}]
        set more [expr {int(round(($target - $now) / $per_stage))}]
        if {$more > 0} {
            lappend changed {*}[net_names [append_stages $mux $more $leg_delay]]
            sta::find_timing_cmd 0
        }
        puts [format "test legs: %s takes %d delay stages of %.1f ps, %.1f ps against %.1f ps" \
            $mux [expr {1 + max(0, $more)}] $per_stage [mean_arrival [dict get $pins $clock]] $target]
    }

    # apb_clk: a delay chain, judged at both corners
    set mux u_apb_clk_mux.u_mux
    set count [llength [leg_stages $mux]]
    if {$count > 0} {
        set best $count
        set worst_miss ""
        set per_ss [leg_per_stage $mux max]
        set per_ff [leg_per_stage $mux min]
        set miss_ss [expr {[mean_arrival [dict get $pins apb_clk] max] - [mean_arrival [dict get $pins link_clk] max]}]
        set miss_ff [expr {[mean_arrival [dict get $pins apb_clk] min] - [mean_arrival [dict get $pins link_clk] min]}]
        for {set stages 1} {$stages < 64} {incr stages} {
            set miss [expr {max(abs($miss_ss + ($stages - $count) * $per_ss),
                abs($miss_ff + ($stages - $count) * $per_ff))}]
            if {$worst_miss eq "" || $miss < $worst_miss} {
                set best $stages
                set worst_miss $miss
            }
        }
        puts [format "test legs: %s %.1f ps (SS) and %.1f ps (FF) from link_clk, %d stages of %.1f and %.1f ps, next %d" \
            $mux $miss_ss $miss_ff $count $per_ss $per_ff $best]
        if {$best < $count} {
            lappend changed {*}[net_names [list [cut_leg $mux $best]]]
        } elseif {$best > $count} {
            lappend changed {*}[net_names [append_stages $mux [expr {$best - $count}] $leg_delay]]
        }
        sta::find_timing_cmd 0
    }
    report_legs $pins after

    delete_clock [get_clocks scan_probe]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_clk]

    # every net once, and none that a later step destroyed
    set block [ord::get_db_block]
    set nets {}
    foreach name $changed {
        set kept [$block findNet $name]
        if {$kept ne "NULL"} {
            dict set nets $name $kept
        }
    }
    return [dict values $nets]
}

# SRAM clock chains on routed parasitics
# The tree stage sizes the last stage of each chain on placement estimates,
# and on the global routes of run trunk_mac the offsets came up to 20.4 ps
# from the Skew schedule. Each round moves the last stage of every chain more
# than 5 ps off one step along a ladder of cells towards its offset, and each
# chain ends on the step that came nearest. On the routed probe of run
# trunk_tree the step from BUFx2 to HB1xp67 added about 110 ps, so the slow
# end of the ladder has BUFx2 in the slower threshold voltages first.
proc retune_chains {{rounds 6}} {
    set block [ord::get_db_block]
    set sizes {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R
        BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
        BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    set schedule [read_schedule]

    set lasts {}
    dict for {sink offset} $schedule {
        set name [string map {/ _ . _} $sink]_delay_
        set last NULL
        for {set stage 0} {$stage < 64} {incr stage} {
            set inst [$block findInst $name$stage]
            if {$inst eq "NULL"} {
                break
            }
            set last $inst
        }
        if {$last eq "NULL"} {
            error "chains: $sink has no delay chain"
        }
        dict set lasts $sink $last
    }

    set best {}
    for {set round 0} {$round <= $rounds} {incr round} {
        lassign [clock_spread link_clk] mean
        set changes 0
        dict for {sink offset} $schedule {
            set last [dict get $lasts $sink]
            set master [[$last getMaster] getName]
            set deviation [expr {[clock_arrival [get_pins $sink]] - $mean - $offset}]
            if {![dict exists $best $sink] || abs($deviation) < abs([lindex [dict get $best $sink] 1])} {
                dict set best $sink [list $master $deviation]
            }
            if {$round == 0 || abs($deviation) > 5.0} {
                puts [format "chains: round %d %s %s, %.1f ps off" $round $sink $master $deviation]
            }
            if {$round == $rounds || abs($deviation) <= 5.0} {
                continue
            }
            set size [lsearch -exact $sizes $master]
            if {$size < 0} {
                continue
            }
            set size [expr {$deviation > 0 ? $size + 1 : $size - 1}]
            if {$size < 0 || $size >= [llength $sizes]} {
                continue
            }
            $last swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
            incr changes
        }
        if {$changes == 0} {
            break
        }
    }

    dict for {sink entry} $best {
        lassign $entry master deviation
        set last [dict get $lasts $sink]
        if {[[$last getMaster] getName] ne $master} {
            $last swapMaster [[ord::get_db] findMaster $master]
        }
        puts [format "chains: %s ends on %s, %.1f ps off" $sink $master $deviation]
    }
}
