source flow/setup.tcl
source flow/clock_procs.tcl
load_design 7_dpl
routing_setup

# The platform estimates clock wires at the M2 rate; the trees route on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set schedule [read_schedule]

# macro clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops. They are hung on delay chains after the tree instead, whose
# length sets each macro's scheduled offset.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set sink [$inst getName]/$pin
        if {![dict exists $schedule $sink]} {
            error "$sink has no row in the Skew schedule"
        }
        dict set macro_clocks $sink [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
if {[dict size $macro_clocks] != [dict size $schedule]} {
    error "the Skew schedule has [dict size $schedule] rows for [dict size $macro_clocks] macro clock pins"
}
puts "clock tree: [dict size $macro_clocks] macro clock pins held off the tree"

# trees
# The trees carry no non-default rule. With one on the root of each of the
# 123 gated trees, global routing took the rules off net by net to relieve
# congestion and did not finish (run first_pass).
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_placement_padding -global -left 0 -right 0
detailed_placement

set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
write_db $build/8_cts_tree.odb

lassign [clock_spread link_clk] link_mean link_earliest link_latest link_count
puts [format "clock tree: built, link_clk %d registers, mean %.1f ps, %.1f to %.1f ps" $link_count $link_mean $link_earliest $link_latest]

# clock gates
# The tree builder leaves every gate at ICGx1, which takes about 160 ps into
# its gated tree. Sized up after the tree, the gated branches come early, and
# the balancing below evens them out with the free ones.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
detailed_placement

# link_clk balance
# The tree builder pads free branches against gated ones and leaves over
# 150 ps between registers. Each round aims the registers at a window around
# the median of their arrivals: it removes the builder's delay buffers above
# branches that end late, and adds chains of buffers above branches that end
# early. Aimed at a higher percentile, with the last buffers of late
# registers sized up, the window crept later from round to round.
set link_root [[[$block findInst u_link_clk_mux.u_mux] findITerm Y] getNet]
set pad_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set balance_count 0
set stage_delay 15.0
set window 50.0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals link_clk]
    set values [lsort -real [dict values $arrivals]]
    set target [lindex $values [expr {int(0.5 * ([llength $values] - 1))}]]
    set low [expr {$target - $window / 2}]
    set high [expr {$target + $window / 2}]

    array unset early
    array unset late
    array unset children
    tree_span $link_root
    set trimmed 0
    tree_trim $link_root $low $high $stage_delay
    set pads [tree_pads $link_root $target $low $high $stage_delay]
    foreach {net count} $pads {
        insert_tree_chain $net $count $pad_master
    }
    detailed_placement
    puts [format "clock tree: balance round %d, target %.1f ps, %d delay buffers removed, %d chains, %d buffers added in all" \
        $round $target $trimmed [expr {[llength $pads] / 2}] $balance_count]
}
estimate_parasitics -placement
lassign [clock_spread link_clk] link_mean link_earliest link_latest link_count
puts [format "clock tree: balanced, link_clk mean %.1f ps, %.1f to %.1f ps" $link_mean $link_earliest $link_latest]

# mac_clk root delay
# The pass-through meets the neighbours' ends only with 300 to 350 ps of
# insertion, so buffers go ahead of the mac_clk root mux until the mean is
# near the middle of that window.
set mac_port_buffer [[lindex [[[$block findBTerm mac_clk] getNet] getITerms] 0] getInst]

proc add_mac_delay {count} {
    global mac_port_buffer mac_delay
    for {set index 0} {$index < $count} {incr index} {
        set net [[[$mac_port_buffer findITerm Y] getNet] getName]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net \
            -buffer_name mac_clk_delay_$mac_delay -net_name mac_clk_delay_net_$mac_delay
        incr mac_delay
    }
    estimate_parasitics -placement
    return [lindex [clock_spread mac_clk] 0]
}

set mac_delay 0
lassign [clock_spread mac_clk] mac_mean
if {$mac_mean < 318.0} {
    set mac_start $mac_mean
    set mac_mean [add_mac_delay 1]
    set per_buffer [expr {max($mac_mean - $mac_start, 1.0)}]
    set missing [expr {int(ceil((325.0 - $mac_mean) / $per_buffer))}]
    if {$missing > 0} {
        set mac_mean [add_mac_delay $missing]
    }
}
puts [format "clock tree: mac_clk mean %.1f ps after %d root delay buffers" $mac_mean $mac_delay]

# macro delay chains
# Each chain starts on the net that clocked the pin before the tree and runs in
# a straight line to the pin, so that its delay follows its length. The length
# is set from the measured delay per stage, in up to three rounds.
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc build_chain {sink count} {
    global block chain_master macro_clocks
    lassign [dict get $macro_clocks $sink] iterm root_net
    set name [string map {/ _ . _} $sink]
    for {set stage 0} {$stage < 64} {incr stage} {
        set old [$block findInst ${name}_delay_$stage]
        if {$old ne "NULL"} {
            odb::dbInst_destroy $old
        }
        set old [$block findNet ${name}_delay_net_$stage]
        if {$old ne "NULL"} {
            odb::dbNet_destroy $old
        }
    }
    $iterm disconnect

    set driver [$root_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "[$root_net getName] has no driver"
    }
    lassign [$driver getAvgXY] found start_x start_y
    lassign [$iterm getAvgXY] found end_x end_y

    set input_net $root_net
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $chain_master ${name}_delay_$stage]
        set fraction [expr {($stage + 1.0) / $count}]
        $buffer setLocation [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
            [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        set output_net [odb::dbNet_create $block ${name}_delay_net_$stage]
        $output_net setSigType CLOCK
        [$buffer findITerm Y] connect $output_net
        set input_net $output_net
    }
    $iterm connect $input_net
}

proc root_arrival {sink} {
    global macro_clocks
    set driver [[lindex [dict get $macro_clocks $sink] 1] getFirstOutput]
    return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# one strong buffer beside the driver of each net that clocked the SRAMs, so
# that the chains do not load the root muxes, which also drive the trees
set chain_roots {}
dict for {sink entry} $macro_clocks {
    lassign $entry iterm root_net
    set name [$root_net getName]
    if {![dict exists $chain_roots $name]} {
        set driver [$root_net getFirstOutput]
        set index [dict size $chain_roots]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] sram_clk_root_$index]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root_net
        set output [odb::dbNet_create $block sram_clk_root_net_$index]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        dict set chain_roots $name $output
    }
    dict set macro_clocks $sink [list $iterm [dict get $chain_roots $name]]
}

set counts {}
dict for {sink entry} $macro_clocks {
    dict set counts $sink 4
    build_chain $sink 4
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    lassign [clock_spread link_clk] link_mean
    set changed 0
    dict for {sink entry} $macro_clocks {
        set target [expr {$link_mean + [dict get $schedule $sink]}]
        set arrival [clock_arrival [get_pins $sink]]
        set root [root_arrival $sink]
        set count [dict get $counts $sink]
        set per_stage [expr {max(1.0, ($arrival - $root) / $count)}]
        set best [expr {max(1, int(round(($target - $root) / $per_stage)))}]
        puts [format "clock tree: round %d %s target %.1f arrival %.1f root %.1f, %d stages of %.1f ps, next %d" \
            $round $sink $target $arrival $root $count $per_stage $best]
        if {$best != $count} {
            dict set counts $sink $best
            build_chain $sink $best
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
global_connect
detailed_placement
check_placement

# schedule as built
estimate_parasitics -placement
lassign [clock_spread link_clk] link_mean link_earliest link_latest link_count
set report [open $build/8_cts.offsets w]
dict for {sink entry} $macro_clocks {
    set offset [expr {[clock_arrival [get_pins $sink]] - $link_mean}]
    puts $report [format "%s %d %.1f" $sink [dict get $schedule $sink] $offset]
}
close $report

# timing repair after the tree
# scan_en is left free here, so that the shift paths get their hold repair
# with the functional trees that they share.
# Setup repair is left to the stage after global routing. Here it spent over
# 35 minutes on its first pass over 2,085 endpoints, most of them clock gate
# enables that meet a clock some 250 ps earlier than their launching flops.
# REPAIR=0 leaves out every repair after placement, for a pass that measures
# the layout as it comes.
if {$::env(REPAIR)} {
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 8 -max_buffer_percent 40
    detailed_placement
    check_placement
    set_case_analysis 0 [get_ports scan_en]
}

global_connect
report_stage 8_cts
lassign [clock_spread link_clk] link_mean link_earliest link_latest
lassign [clock_spread mac_clk] mac_mean mac_earliest mac_latest
set summary [open $build/8_cts.summary a]
puts $summary [format "8_cts: link_clk mean %.1f, %.1f to %.1f ps; mac_clk mean %.1f, %.1f to %.1f ps" \
    $link_mean $link_earliest $link_latest $mac_mean $mac_earliest $mac_latest]
close $summary
report_clock_skew > $build/8_cts.skew.rpt
write_db $build/8_cts.odb
