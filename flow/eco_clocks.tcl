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
    return $input
}

proc retune_test_legs {} {
    set legs {u_apb_clk_mux.u_mux apb_clk u_mac_clk_mux.u_mux mac_clk}
    set pins [domain_clock_pins {link_clk apb_clk mac_clk}]

    unset_case_analysis [get_ports scan_clk]
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name scan_probe -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    sta::find_timing_cmd 0

    set target [mean_arrival [dict get $pins link_clk]]
    set changed {}
    set cuts {}
    foreach {mux clock} $legs {
        set now [mean_arrival [dict get $pins $clock]]
        set stages [leg_stages $mux]
        set count [llength $stages]
        if {$count == 0} {
            puts [format "test legs: %s %.1f ps against link_clk %.1f ps, no stage" $mux $now $target]
            continue
        }
        set first [lindex $stages 0]
        set start [graph_arrival [get_pins [$first getName]/A]]
        set end [graph_arrival [get_pins $mux/B1]]
        set per_stage [expr {max(5.0, ($end - $start) / $count)}]
        set best [expr {$count + int(round(($target - $now) / $per_stage))}]
        set best [expr {min($count, max(0, $best))}]
        puts [format "test legs: %s %.1f ps against link_clk %.1f ps, %d stages of %.1f ps, keep %d" \
            $mux $now $target $count $per_stage $best]
        if {$best < $count} {
            lappend cuts $mux $best
        }
    }

    delete_clock [get_clocks scan_probe]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_clk]

    foreach {mux best} $cuts {
        lappend changed [cut_leg $mux $best]
    }
    return $changed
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
