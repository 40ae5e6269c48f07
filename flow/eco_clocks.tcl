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

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [graph_arrival $pin]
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
    set changed [list $input]
    for {set stage 1} {$stage < $count} {incr stage} {
        set fraction [expr {double($stage) / $count}]
        set input [leg_stage $name $stage $cell $input [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
            [expr {int($start_y + ($end_y - $start_y) * $fraction)}]]
        lappend changed $input
    }
    $iterm connect $input
    estimate_nets $changed
    return $changed
}

# Nets that this file builds or cuts get placement estimates: the timer
# reads an odb net with no parasitics as a net with no wire. The root net's
# A rebuilt leg keeps its root net's pins, and with them its extraction.
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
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
proc leg_per_stage {mux} {
    set stages [leg_stages $mux]
    set start [graph_arrival [get_pins [[lindex $stages 0] getName]/A]]
    set end [graph_arrival [get_pins $mux/B1]]
    return [expr {max(5.0, ($end - $start) / [llength $stages])}]
}

# The mac_clk leg is set first and the apb_clk leg then, each step timed on
# the routed parasitics of the untouched nets and placement estimates of the
# changed ones.
#
# The mac_clk leg runs 360 um from the scan_clk port buffer in the south east
# corner to the mac_clk root mux on the west edge. On run eco_routed, cut from
# four BUFx2 stages to one, it put the mac_clk registers 254 ps after the
# link_clk reference in shift at SS: the one BUFx2 drove the whole wire in
# 187 ps and slowed the mux to 162 ps. A late long leg is rebuilt as a line of
# strong repeaters, one per pitch down to two, and the earliest line stays.
#
# The mac_clk tree below its mux is about 30 ps longer than link_clk's, so
# the line alone leaves the mac_clk registers late. Delay stages on the
# scan_clk input of the link_clk mux would close that, but that input hangs
# on the scan_clk root net, whose routed parasitics are lost once its pins
# change: on the routed database of run eco_routed, four BUFx2 stages there
# raised the link_clk mean by 264.6 ps, most of it the placement estimate of
# the root net, a signal net estimated at the signal rate, in place of its
# routed 110 ps to that mux. The stage leaves link_clk's leg alone.
#
# The apb_clk mux stands beside the port buffer and its leg is a delay chain
# of close stages; it gains or loses stages at its measured delay per stage
# to meet the link_clk mean.
set leg_repeater BUFx12f_ASAP7_75t_SL
set leg_repeater_pitch 80.0
set leg_delay BUFx2_ASAP7_75t_L
proc retune_test_legs {} {
    global leg_repeater leg_repeater_pitch leg_delay
    set pins [domain_clock_pins {link_clk apb_clk mac_clk}]

    unset_case_analysis [get_ports scan_clk]
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name scan_probe -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    sta::find_timing_cmd 0

    set changed {}
    set target [mean_arrival [dict get $pins link_clk]]

    # mac_clk: a repeater line
    set mux u_mac_clk_mux.u_mux
    set mac [mean_arrival [dict get $pins mac_clk]]
    set count [llength [leg_stages $mux]]
    set span [leg_span $mux]
    puts [format "test legs: %s %.1f ps against link_clk %.1f ps, %d stages over %.1f um" \
        $mux $mac $target $count $span]
    if {$count > 0 && $mac > $target + 10.0} {
        set most [expr {max(2, int(ceil($span / $leg_repeater_pitch)))}]
        set choice {}
        for {set repeaters $most} {$repeaters >= 2} {incr repeaters -1} {
            rebuild_leg $mux $repeaters $leg_repeater
            sta::find_timing_cmd 0
            set now [mean_arrival [dict get $pins mac_clk]]
            puts [format "test legs: %s as %d x %s, %.1f ps" $mux $repeaters $leg_repeater $now]
            if {$choice eq "" || $now < [lindex $choice 1]} {
                set choice [list $repeaters $now]
            }
        }
        lassign $choice repeaters mac
        lappend changed {*}[rebuild_leg $mux $repeaters $leg_repeater]
        sta::find_timing_cmd 0
        set mac [mean_arrival [dict get $pins mac_clk]]
        puts [format "test legs: %s keeps %d x %s, %.1f ps" $mux $repeaters $leg_repeater $mac]
    }

    set target [mean_arrival [dict get $pins link_clk]]

    # apb_clk: a delay chain
    set mux u_apb_clk_mux.u_mux
    set now [mean_arrival [dict get $pins apb_clk]]
    set count [llength [leg_stages $mux]]
    if {$count > 0} {
        set per_stage [leg_per_stage $mux]
        set best [expr {max(0, $count + int(round(($target - $now) / $per_stage)))}]
        puts [format "test legs: %s %.1f ps against link_clk %.1f ps, %d stages of %.1f ps, next %d" \
            $mux $now $target $count $per_stage $best]
        if {$best < $count} {
            lappend changed [cut_leg $mux $best]
        } elseif {$best > $count} {
            lappend changed {*}[append_stages $mux [expr {$best - $count}] $leg_delay]
        }
        sta::find_timing_cmd 0
        puts [format "test legs: %s %.1f ps with %d stages" $mux [mean_arrival [dict get $pins apb_clk]] $best]
    }
    puts [format "test legs: link_clk %.1f, mac_clk %.1f, apb_clk %.1f ps" \
        [mean_arrival [dict get $pins link_clk]] [mean_arrival [dict get $pins mac_clk]] \
        [mean_arrival [dict get $pins apb_clk]]]

    delete_clock [get_clocks scan_probe]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_clk]

    # every net once, and none that a later step destroyed
    set block [ord::get_db_block]
    set nets {}
    foreach net $changed {
        set name [$net getName]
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
