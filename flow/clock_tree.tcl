source flow/setup.tcl
source flow/clock_procs.tcl
load_design 7_dpl
routing_setup

# The estimator takes the clock rate (clock_wire_rc) only for nets that
# clock no register: the trunks, the middle nets and the macro delay chains,
# which the global router keeps on M6 and M7. Leaf nets keep the signal rate.
clock_wire_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set schedule [read_schedule]
set cell_suffix _ASAP7_75t_SL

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

# port buffers and root muxes
# Each port buffer and its root mux stand at the clock pin, and the trunk's
# first wire runs from there. The link_clk port buffer stood 20 um from its
# pin, behind the tag way macros, and its routed port net read 17 fF, or
# 40 ps from the driving cell (run leaf_gates). The mac_clk root mux stood
# 165 um from its port buffer, and that net, with no rule of its own and on
# the lower layers, read 214 ps on global routes.
# Each port buffer becomes a BUFx12f in SL: as placed, a BUFx4 in L took
# 27 ps of mac_clk's insertion.
set trunk_keepouts [trunk_keepouts [expr {int(1.5 * $dbu)}]]
set link_port_buffer [pull_to_port link_clk [list [$block findInst u_link_clk_mux.u_mux]]]
set mac_port_buffer [pull_to_port mac_clk [list [$block findInst u_mac_clk_mux.u_mux]]]
foreach buffer [list $link_port_buffer $mac_port_buffer] {
    $buffer swapMaster [[ord::get_db] findMaster BUFx12f$cell_suffix]
}

# The root muxes, which the RTL instantiates as AO22x2 in RVT, become SLVT.
# On run park_admission the link_clk mux was SLVT when routed, and took 30
# ps at SS; on run late_gates it stayed RVT and took 48 ps, and every
# link_clk register came that much later.
foreach mux {u_link_clk_mux.u_mux u_mac_clk_mux.u_mux u_apb_clk_mux.u_mux} {
    set inst [$block findInst $mux]
    set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] $cell_suffix]
    $inst swapMaster [[ord::get_db] findMaster $name]
}

# trunks
# link_clk: a buffer beside the root mux drives the centres of the north and
# south halves, each of those an H to the centres of its quarters, and each
# of those an H to four taps, 32 taps on a grid of 73.5 by 24.7 um. mac_clk:
# the buffer beside its root mux drives two on the middle line of the die,
# clear of the SRAMs, each of which drives the centre of one flop column,
# and each of those two taps.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set trunk_master BUFx16f$cell_suffix

set trunk_sinks [trunk_sink_list link_clk]
set trunk_fit 0
set link_root [[[$block findInst u_link_clk_mux.u_mux] findITerm Y] getNet]
set link_taps [build_trunk link_clk u_link_clk_mux.u_mux $core_box {V HV HV {}} \
    [lrepeat 4 $trunk_master] 0]

set trunk_sinks [trunk_sink_list mac_clk]
set trunk_fit 1
set mac_root [[[$block findInst u_mac_clk_mux.u_mux] findITerm Y] getNet]
set mac_taps [build_trunk mac_clk u_mac_clk_mux.u_mux $core_box {H V {}} \
    [lrepeat 4 $trunk_master] 1]

# The mac_clk trunk reaches each flop column over two wires of about 193 um,
# from the root buffer to the centre buffers below the macro field and from
# there to the column. Routed on M6 beside the pass-through, the second took
# 63 ps at SS against 40 ps estimated (run park_admission, final database),
# and a wire's delay grows with the square of its length, so each such net
# gets a repeater halfway.
set mac_repeaters [repeat_trunks mac_clk 150 $trunk_master]
puts "clock tree: mac_clk $mac_repeaters trunk repeaters"

# leaves
# Every register is clocked by a leaf driver among at most 16 registers
# within 20 um: a leaf buffer, or a copy of its clock gate where it is gated.
# The leaf drivers of a tap go in groups of at most 16 within 40 um behind a
# middle buffer, so that every register stands six cells below its root mux.
# The tree builder is left out of both clocks. Run on the tap nets, it put a
# root buffer, an H level and a cluster buffer above each gate, and the
# latest register of link_clk came 28 ps later, with a spread of 98 ps
# against 63 ps here (placement parasitics, SS).
set leaf_span [expr {20 * $dbu}]
set middle_span [expr {40 * $dbu}]
set gate_sizes [list 8 ICGx4$cell_suffix 16 ICGx5$cell_suffix]
set leaf_sizes [list 8 BUFx4$cell_suffix 16 BUFx6f$cell_suffix]
set middle_sizes [list 8 BUFx8$cell_suffix 16 BUFx12f$cell_suffix]
set tap_sizes [list 2 BUFx8$cell_suffix 6 BUFx12f$cell_suffix 12 BUFx16f$cell_suffix 99 BUFx24$cell_suffix]

set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gate_count
    }
}
set gate_copies [copy_gates 16 $leaf_span $gate_sizes]
lassign [hand_leaves link_clk $link_root $link_taps 16 $leaf_span 16 $middle_span $leaf_sizes $middle_sizes] \
    link_middles link_leaves
set link_taps [share_taps $link_taps 12 $middle_span]
size_taps $link_taps $tap_sizes
lassign [hand_leaves mac_clk $mac_root $mac_taps 16 $leaf_span 16 $middle_span $leaf_sizes $middle_sizes] \
    mac_middles mac_leaves
set mac_taps [share_taps $mac_taps 12 $middle_span]
size_taps $mac_taps $tap_sizes
puts "clock tree: link_clk [llength $link_taps] taps, $link_middles middle buffers, $link_leaves leaf buffers, $gate_count clock gates and $gate_copies copies"
puts "clock tree: mac_clk [llength $mac_taps] taps, $mac_middles middle buffers, $mac_leaves leaf buffers"
detailed_placement

# The enables now fan out to the copies, and the scan enable nets that
# stitching left unbuffered reached slews of 9 ns (run sliced_pass).
estimate_parasitics -placement
repair_design
detailed_placement

# apb_clk
# Its 85 registers lie in the south-east corner beside the root mux, and the
# tree builder serves them.
repair_clock_inverters
clock_tree_synthesis -clk_nets apb_clk_root -root_buf BUFx12f$cell_suffix \
    -buf_list [list BUFx4$cell_suffix BUFx8$cell_suffix BUFx12f$cell_suffix] \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
    -apply_ndr none

# trunk buffers
# The trunk wires carry no non-default rule. The global router takes such a
# rule off a net where it meets overflow and then restarts its whole overflow
# loop, once for each net: with double width and spacing on the 57 trunk
# nets and the express chains, global routing of run trunk_tree had not
# finished after 95 minutes. The trunks keep the resistance of M6 and M7.
set trunk_nets [concat [trunk_net_list link_clk] [trunk_net_list mac_clk]]
set_placement_padding -global -left 0 -right 0
detailed_placement

# The trunk buffers keep their places through every later legalisation.
foreach net $trunk_nets {
    [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
puts "clock tree: [llength $trunk_nets] trunk nets"

set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
write_db $build/8_cts_tree.odb

lassign [clock_spread link_clk] link_mean link_earliest link_latest link_count
puts [format "clock tree: built, link_clk %d registers, mean %.1f ps, %.1f to %.1f ps" $link_count $link_mean $link_earliest $link_latest]

# link_clk balance
# Each round adds chains of buffers above branches that end early. With
# every register six cells below the root, the spread comes from the loads
# of the taps and middle buffers, and the rounds pad only what lies more than
# 70 ps under the latest register.
set pad_master [[ord::get_db] findMaster BUFx8$cell_suffix]
set balance_count 0
set stage_delay 15.0
set window 70.0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals link_clk]
    set values [lsort -real [dict values $arrivals]]
    if {$round == 0} {
        set high [lindex $values [expr {int(0.999 * ([llength $values] - 1))}]]
        set low [expr {$high - $window}]
        set target [expr {$high - $window / 2}]
    }

    array unset early
    array unset late
    array unset children
    tree_span $link_root
    set pads [tree_pads $link_root $target $low $high $stage_delay]
    foreach {net count} $pads {
        insert_tree_chain $net $count $pad_master
    }
    detailed_placement
    puts [format "clock tree: balance round %d, target %.1f ps, %d chains, %d buffers added in all" \
        $round $target [expr {[llength $pads] / 2}] $balance_count]
    if {[llength $pads] == 0} {
        break
    }
}
estimate_parasitics -placement
lassign [clock_spread link_clk] link_mean link_earliest link_latest link_count
puts [format "clock tree: balanced, link_clk mean %.1f ps, %.1f to %.1f ps" $link_mean $link_earliest $link_latest]

# mac_clk root delay
# The pass-through meets the neighbours' ends only with 300 to 350 ps of
# insertion, so buffers go ahead of the mac_clk root mux until the mean is
# near the middle of that window. A buffer takes about 21 ps (run
# park_admission), so the first goes in only where the mean lies more than
# half that below 325 ps, where the buffer brings it nearer: with the bound
# at 318 ps, as before, a mean of 317 ps would take one buffer to about
# 338 ps.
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
if {$mac_mean < 314.5} {
    set mac_start $mac_mean
    set mac_mean [add_mac_delay 1]
    set per_buffer [expr {max($mac_mean - $mac_start, 1.0)}]
    set missing [expr {int(ceil((325.0 - $mac_mean) / $per_buffer))}]
    if {$missing > 0} {
        set mac_mean [add_mac_delay $missing]
    }
}
puts [format "clock tree: mac_clk mean %.1f ps after %d root delay buffers" $mac_mean $mac_delay]

# test clock legs
# In test mode scan_clk drives all three trees through the root muxes. The
# apb_clk and mac_clk trees are far shorter than link_clk's, and on the routed
# pass paths between the domains and the ports of the short domains missed
# hold in shift by up to 529 ps (run sliced_pass). A delay chain on the
# scan_clk leg of those two muxes, which the functional clocks never pass,
# brings their test insertion to link_clk's.
set leg_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# the net ahead of each leg, taken before any chain is built
set leg_roots {}
foreach mux {u_apb_clk_mux.u_mux u_mac_clk_mux.u_mux} {
    dict set leg_roots $mux [[[$block findInst $mux] findITerm B1] getNet]
}

proc build_leg {mux count} {
    global block leg_master leg_roots
    set iterm [[$block findInst $mux] findITerm B1]
    set name [string map {. _} $mux]_scan_delay
    for {set stage 0} {$stage < 256} {incr stage} {
        set old [$block findInst ${name}_$stage]
        if {$old ne "NULL"} {
            odb::dbInst_destroy $old
        }
        set old [$block findNet ${name}_net_$stage]
        if {$old ne "NULL"} {
            odb::dbNet_destroy $old
        }
    }
    set root [dict get $leg_roots $mux]
    $iterm disconnect
    lassign [[$root getFirstOutput] getAvgXY] found start_x start_y
    lassign [$iterm getAvgXY] found end_x end_y
    set input $root
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $leg_master ${name}_$stage]
        set fraction [expr {($stage + 1.0) / ($count + 1)}]
        $buffer setLocation [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
            [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set output [odb::dbNet_create $block ${name}_net_$stage]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        set input $output
    }
    $iterm connect $input
}

# arrival of scan_clk at a pin, while scan_clk is timed as a probe clock that
# test_mode stops at the root muxes
proc scan_arrival {pin} {
    return [clock_arrival [get_pins $pin]]
}

proc test_offset {clock mux} {
    set mean [lindex [clock_spread $clock] 0]
    return [expr {[scan_arrival $mux/B1] + $mean - [clock_arrival [get_pins $mux/A1]]}]
}

set leg_counts {u_apb_clk_mux.u_mux 0 u_mac_clk_mux.u_mux 0}
set per_stage 20.0
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set target [test_offset link_clk u_link_clk_mux.u_mux]
    set changed 0
    foreach {mux clock} {u_apb_clk_mux.u_mux apb_clk u_mac_clk_mux.u_mux mac_clk} {
        set now [test_offset $clock $mux]
        set count [dict get $leg_counts $mux]
        if {$count > 0} {
            set driver [[dict get $leg_roots $mux] getFirstOutput]
            set start [scan_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set per_stage [expr {max(5.0, ([scan_arrival $mux/B1] - $start) / $count)}]
        }
        set best [expr {max(0, $count + int(round(($target - $now) / $per_stage)))}]
        puts [format "clock tree: test leg round %d %s, %.1f ps against link_clk %.1f ps, %d stages of %.1f ps, next %d" \
            $round $mux $now $target $count $per_stage $best]
        if {$best != $count} {
            build_leg $mux $best
            dict set leg_counts $mux $best
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports scan_clk]
detailed_placement

# macro delay chains
# Each chain starts on the net that clocked the pin before the tree and runs in
# a straight line to the pin, so that its delay follows its length. Each has
# a root buffer of its own beside the common one. With the chains' first
# wires on one common net, that net spanned the die, and each rebuilt chain
# moved the others' arrivals by up to 130 ps.
# A chain longer than 100 um is an express chain, of BUFx12f stages. The
# choice follows the length alone: made from the stage spacing, it changed
# with the stage count, and two bank chains between 120 and 160 um long
# swung between three fast and four slow stages, 30 ps early and 48 ps late,
# for six rounds (run trunk_rerun). The order macro lies
# 280 um from the link_clk root mux and is scheduled 120 ps early; its chain
# of one BUFx4 stage behind an unbuffered 280 um wire came 92 ps late, and
# four BUFx4 stages took 60 ps each. Every chain has a stage at least every
# 80 um.
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set express_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set chain_root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set express_length [expr {100 * $dbu}]
set chain_step [expr {80 * $dbu}]
# Each chain's root buffer stands on the chain's line, 10 um from the driver of
# the net that clocked the pin before the tree or halfway to the pin if that is
# nearer. Beside the driver, the 18 root buffers and the common root stood in
# one cluster of about 4 um in the top channel, where run release_1_0 read its
# worst static drop (34.9 mV, 4.99%); with M6 to M9 taken as lossless the
# cluster still read 12.0 mV, against 4.6 mV anywhere else.
set chain_root_reach [expr {10 * $dbu}]

# the distance from the driver of a sink's root net to the sink, in dbu
proc chain_length {sink} {
    global macro_clocks
    lassign [dict get $macro_clocks $sink] iterm root_net
    lassign [[$root_net getFirstOutput] getAvgXY] found start_x start_y
    lassign [$iterm getAvgXY] found end_x end_y
    return [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
}

proc min_chain_count {sink} {
    global chain_step
    return [expr {max(1, int(ceil(double([chain_length $sink]) / $chain_step)))}]
}

proc build_chain {sink count} {
    global block chain_master express_master express_length chain_root_master macro_clocks chain_root_reach
    set express [expr {[chain_length $sink] > $express_length}]
    set stage_master [expr {$express ? $express_master : $chain_master}]
    lassign [dict get $macro_clocks $sink] iterm root_net
    set name [string map {/ _ . _} $sink]
    set old [$block findInst ${name}_delay_root]
    if {$old ne "NULL"} {
        odb::dbInst_destroy $old
    }
    set old [$block findNet ${name}_delay_root_net]
    if {$old ne "NULL"} {
        odb::dbNet_destroy $old
    }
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

    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set root_fraction [expr {$length > 0 ? min(0.5, $chain_root_reach / double($length)) : 0.0}]
    set start_x [expr {$start_x + ($end_x - $start_x) * $root_fraction}]
    set start_y [expr {$start_y + ($end_y - $start_y) * $root_fraction}]
    set buffer [odb::dbInst_create $block $chain_root_master ${name}_delay_root]
    $buffer setLocation [expr {int($start_x)}] [expr {int($start_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set input_net [odb::dbNet_create $block ${name}_delay_root_net]
    $input_net setSigType CLOCK
    [$buffer findITerm Y] connect $input_net
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $stage_master ${name}_delay_$stage]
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
    set count [expr {max(4, [min_chain_count $sink])}]
    dict set counts $sink $count
    build_chain $sink $count
}

# The stage count is set from the measured delay per stage, and where the
# count is right the last stage is sized one step at a time, until every pin
# is within 5 ps of its target or eight rounds have passed. Every pin is
# measured before any chain changes.
set chain_sizes [list HB1xp67 BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f]

# the place in chain_sizes of the last stage of a sink's chain
proc last_stage_size {sink} {
    global block chain_sizes counts cell_suffix
    set last [$block findInst [string map {/ _ . _} $sink]_delay_[expr {[dict get $counts $sink] - 1}]]
    set name [string map [list $cell_suffix ""] [[$last getMaster] getName]]
    return [lsearch -exact $chain_sizes $name]
}

set tried {}
set settled {}
set nearest {}
set chain_size {}
dict for {sink entry} $macro_clocks {
    dict set chain_size $sink [last_stage_size $sink]
}
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    lassign [clock_spread link_clk] link_mean
    set changes {}
    dict for {sink entry} $macro_clocks {
        set target [expr {$link_mean + [dict get $schedule $sink]}]
        set arrival [clock_arrival [get_pins $sink]]
        set root [root_arrival $sink]
        set count [dict get $counts $sink]
        set per_stage [expr {max(1.0, ($arrival - $root) / $count)}]
        puts [format "clock tree: chain round %d %s target %.1f arrival %.1f root %.1f, %d stages of %.1f ps" \
            $round $sink $target $arrival $root $count $per_stage]
        set off [expr {abs($arrival - $target)}]
        if {![dict exists $nearest $sink] || $off < [lindex [dict get $nearest $sink] 2]} {
            dict set nearest $sink [list $count [dict get $chain_size $sink] $off]
        }
        if {$off <= 5.0} {
            continue
        }
        dict set tried $sink $count $arrival
        set best [expr {max([min_chain_count $sink], int(round(($target - $root) / $per_stage)))}]
        if {![dict exists $settled $sink]} {
            if {$best != $count && ![dict exists $tried $sink $best]} {
                lappend changes $sink count $best
                continue
            }
            # Once the best count has been tried, the chain settles on the
            # latest count that arrived early, whose last stage can still
            # be made slower, down to a delay cell, and is sized from then on.
            dict set settled $sink 1
            set early_count $count
            set early_arrival -1e9
            dict for {tried_count tried_arrival} [dict get $tried $sink] {
                if {$tried_arrival < $target && $tried_arrival > $early_arrival} {
                    set early_count $tried_count
                    set early_arrival $tried_arrival
                }
            }
            if {$early_count != $count} {
                lappend changes $sink count $early_count
                continue
            }
        }
        set size [dict get $chain_size $sink]
        set size [expr {$arrival > $target ? min($size + 1, [llength $chain_sizes] - 1) : max($size - 1, 0)}]
        if {$size != [dict get $chain_size $sink]} {
            lappend changes $sink size $size
        }
    }
    if {[llength $changes] == 0 || $round == 7} {
        break
    }
    foreach {sink kind value} $changes {
        if {$kind eq "count"} {
            dict set counts $sink $value
            build_chain $sink $value
            dict set chain_size $sink [last_stage_size $sink]
        } else {
            dict set chain_size $sink $value
            set last [$block findInst [string map {/ _ . _} $sink]_delay_[expr {[dict get $counts $sink] - 1}]]
            $last swapMaster [[ord::get_db] findMaster [lindex $chain_sizes $value]$cell_suffix]
        }
    }
}

# A chain whose last stage swung between two sizes on either side of its
# target ends on the one that came nearer, if its stage count is the same:
# on run late_gates the tag way 0 write clock alternated between 5.7 ps early
# and 11.7 ps late and was left late after the eighth round.
dict for {sink entry} $nearest {
    lassign $entry count size off
    if {$count == [dict get $counts $sink] && $size != [dict get $chain_size $sink]} {
        dict set chain_size $sink $size
        set last [$block findInst [string map {/ _ . _} $sink]_delay_[expr {$count - 1}]]
        $last swapMaster [[ord::get_db] findMaster [lindex $chain_sizes $size]$cell_suffix]
        puts [format "clock tree: chain %s ends on %s, %.1f ps off when measured" $sink [lindex $chain_sizes $size] $off]
    }
}
global_connect
detailed_placement
check_placement

# schedule as built
estimate_parasitics -placement
lassign [clock_spread link_clk] link_mean link_earliest link_latest link_count
puts [format "clock tree: chains built, link_clk mean %.1f ps, %.1f to %.1f ps" $link_mean $link_earliest $link_latest]
set report [open $build/8_cts.offsets w]
dict for {sink entry} $macro_clocks {
    set offset [expr {[clock_arrival [get_pins $sink]] - $link_mean}]
    puts $report [format "%s %d %.1f" $sink [dict get $schedule $sink] $offset]
}
close $report

# clock net types
# The global router keeps a net to the clock layers only when it is typed
# CLOCK and clocks no register. Every net from the root muxes down is typed
# here, leaf nets too, for the estimator and the reports.
set retyped [type_clock_nets [list $link_root $mac_root \
    [[[$block findInst u_apb_clk_mux.u_mux] findITerm Y] getNet]]]
puts "clock tree: $retyped clock nets typed CLOCK here"

# scan hold
# scan_en is left free here, so that the chain steps are timed with the
# functional trees that they share.
unset_case_analysis [get_ports scan_en]
set pad_count 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set padded [pad_scan_hold fast 10.0 HB1xp67_ASAP7_75t_L 12.0]
    estimate_parasitics -placement
    incr padded [pad_scan_hold slow 10.0 HB1xp67_ASAP7_75t_L 20.0]
    detailed_placement
    puts "clock tree: scan hold round $round, $padded delay cells added, $pad_count in all"
    if {$padded == 0} {
        break
    }
}
set_case_analysis 0 [get_ports scan_en]

# timing repair after the tree
# Setup is repaired here, bounded to 300 moves; hold is left to global
# routing, whose parasitics count the cuts.
# REPAIR=0 leaves out every repair after placement, for a pass that measures
# the layout as it comes.
if {$::env(REPAIR)} {
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp -max_iterations 300
    detailed_placement
    check_placement
}

global_connect
report_stage 8_cts
lassign [clock_spread link_clk] link_mean link_earliest link_latest
lassign [clock_spread mac_clk] mac_mean mac_earliest mac_latest
set link_slew [clock_pin_slew link_clk]
set mac_slew [clock_pin_slew mac_clk]
set summary [open $build/8_cts.summary a]
puts $summary [format "8_cts: link_clk mean %.1f, %.1f to %.1f ps; mac_clk mean %.1f, %.1f to %.1f ps" \
    $link_mean $link_earliest $link_latest $mac_mean $mac_earliest $mac_latest]
puts $summary [format "8_cts: clock pin slew at ss, link_clk %.1f ps, mac_clk %.1f ps; %d clock gates, %d copies" \
    $link_slew $mac_slew $gate_count $gate_copies]
close $summary
report_clock_skew > $build/8_cts.skew.rpt
write_db $build/8_cts.odb
