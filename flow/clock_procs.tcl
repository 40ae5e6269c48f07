# Rows of the Skew schedule: a dict from INSTANCE/PIN to its offset in ps.
proc read_schedule {{path doc/skew_schedule.rst}} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set schedule {}
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        if {[regexp {^\s+\* - ``([^`]+/[^`]+)``\s*$} [lindex $lines $index] -> sink]} {
            if {![regexp {^\s+- (-?\d+)\s*$} [lindex $lines [expr {$index + 1}]] -> offset]} {
                error "$path: no offset after sink $sink"
            }
            dict set schedule $sink $offset
        }
    }
    return $schedule
}

# latest rising arrival of the clock at a pin, in ps, or "" if none arrives
# Arrivals are read from the timing graph, which is brought up to date first.
proc clock_arrival {pin} {
    sta::find_timing_cmd 0
    return [graph_arrival $pin]
}

# the same, from a timing graph known to be up to date
proc graph_arrival {pin {min_max max}} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# mean, earliest and latest arrival over the register clock pins of a clock
proc clock_spread {clock} {
    set total 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    sta::find_timing_cmd 0
    foreach pin [register_clock_pins $clock] {
        set arrival [graph_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    if {$count == 0} {
        error "no register of $clock has a clock arrival"
    }
    return [list [expr {$total / $count}] $earliest $latest $count]
}

# Tree balancing after the tree builder. Each net of a tree gets the earliest
# and latest register arrival below it (::early, ::late) and its children,
# as pairs of buffer or gate and output net (::children).
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match ICG* $master] || [string match INV* $master]}]
}

proc sink_arrivals {clock} {
    set arrivals {}
    sta::find_timing_cmd 0
    foreach pin [register_clock_pins $clock] {
        set arrival [graph_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
        }
    }
    return $arrivals
}

proc tree_span {net} {
    global arrivals early late children
    set lo 1e9
    set hi -1e9
    set kids {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $arrivals $name]} {
            set lo [expr {min($lo, [dict get $arrivals $name])}]
            set hi [expr {max($hi, [dict get $arrivals $name])}]
        } elseif {[tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
                tree_span $out
                lappend kids $inst $out
                set lo [expr {min($lo, $early($out))}]
                set hi [expr {max($hi, $late($out))}]
            }
        }
    }
    set early($net) $lo
    set late($net) $hi
    set children($net) $kids
}

# count buffers in series at x y after net input, named PREFIX_N with nets
# PREFIX_net_N, N taken from the global counter. Returns the last net.
proc stack_cells {input master prefix counter x y count type} {
    upvar #0 $counter next
    set block [ord::get_db_block]
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master ${prefix}_$next]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $input
        set output [odb::dbNet_create $block ${prefix}_net_$next]
        $output setSigType $type
        [$cell findITerm Y] connect $output
        set input $output
        incr next
    }
    return $input
}

proc insert_tree_chain {net count master} {
    global balance_count
    set block [ord::get_db_block]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set input [stack_cells $net $master clock_balance balance_count $x $y $count CLOCK]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
}

# Delay chains on the highest nets whose registers all end early, found as
# pairs of net and buffer count.
proc tree_pads {net target low high step} {
    global early late children
    if {$late($net) < $low} {
        set count [expr {int(floor(($target - ($early($net) + $late($net)) / 2.0) / $step))}]
        if {$count > 0 && $late($net) + $count * $step <= $high} {
            return [list $net $count]
        }
    }
    set pads {}
    foreach {inst out} $children($net) {
        lappend pads {*}[tree_pads $out $target $low $high $step]
    }
    return $pads
}

# Scan hold padding
# A chain step is a wire from one register's output to the next one's SI,
# with nothing in it, so that a few tens of ps of clock skew between them is
# a hold miss. Each SI whose hold slack, with scan_en free, lies below the
# margin gets a chain of delay cells next to it, as many as the miss needs
# at the measured delay per cell. Returns the number of cells added.
proc pad_scan_hold {corner margin master_name per_cell} {
    global pad_count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    set fixes {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        set pin_name [get_full_name $pin]
        if {[file tail $pin_name] ne "SI"} {
            continue
        }
        set slack [get_property $path slack]
        lappend fixes [list [sta::sta_to_db_pin $pin] [expr {int(ceil(($margin - $slack) / $per_cell))}]]
    }
    foreach fix $fixes {
        lassign $fix iterm count
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        $iterm disconnect
        $iterm connect [stack_cells $net $master scan_hold pad_count $x $y $count SIGNAL]
        incr added $count
    }
    return $added
}

# macro outlines widened by a margin, in dbu
proc trunk_keepouts {margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $boxes
}

proc free_of_macros {x y} {
    global trunk_keepouts
    set core [[ord::get_db_block] getCoreArea]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach box $trunk_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# The nearest point outside every macro, searched along x, along y or along
# both. A buffer that drives a cut along x is moved along y, where its two
# wires stay of equal length.
proc free_point {x y axis} {
    if {[free_of_macros $x $y]} {
        return [list $x $y]
    }
    set step [ord::microns_to_dbu 0.5]
    for {set distance $step} {$distance < [ord::microns_to_dbu 300]} {incr distance $step} {
        set candidates {}
        if {$axis ne "y"} {
            lappend candidates [list [expr {$x - $distance}] $y] [list [expr {$x + $distance}] $y]
        }
        if {$axis ne "x"} {
            lappend candidates [list $x [expr {$y - $distance}]] [list $x [expr {$y + $distance}]]
        }
        foreach point $candidates {
            if {[free_of_macros {*}$point]} {
                return $point
            }
        }
    }
    error "no free point near $x $y"
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# a buffer at x y on net input, with a clock net of its own
proc clock_buffer {name master_name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    place_centred $inst $x $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# The boxes that cuts along x (H) and y (V) give, in the order written.
proc cut_box {box cuts} {
    set boxes [list $box]
    foreach cut [split $cuts ""] {
        set next {}
        foreach part $boxes {
            lassign $part x0 y0 x1 y1
            if {$cut eq "H"} {
                set middle [expr {($x0 + $x1) / 2}]
                lappend next [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]
            } else {
                set middle [expr {($y0 + $y1) / 2}]
                lappend next [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]
            }
        }
        set boxes $next
    }
    return $boxes
}

# The outline of the sinks inside a box, or the box itself when it holds none
# or when the trunk is laid out on the box alone.
proc sink_box {box} {
    global trunk_sinks trunk_fit
    if {!$trunk_fit} {
        return $box
    }
    lassign $box x0 y0 x1 y1
    set found 0
    foreach sink $trunk_sinks {
        lassign $sink iterm x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            if {!$found} {
                lassign [list $x $y $x $y] lx ly hx hy
                set found 1
            }
            set lx [expr {min($lx, $x)}]
            set ly [expr {min($ly, $y)}]
            set hx [expr {max($hx, $x)}]
            set hy [expr {max($hy, $y)}]
        }
    }
    if {!$found} {
        return {}
    }
    return [list $lx $ly $hx $hy]
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# One trunk buffer and everything below it. The buffer stands at the centre
# of its box and drives the centres of the boxes that the cuts of its level
# give (H across x, V across y), so that the wires of one net are of equal
# length. levels holds the cuts of each level from this one down, and
# masters the cell of each. The taps, the last level, are gathered in
# ::trunk_taps as {net x y}.
proc trunk_node {name input box levels masters} {
    global trunk_taps trunk_nets
    lassign [box_centre $box] x y
    set cuts [lindex $levels 0]
    set axis [expr {$cuts eq "" ? "" : ([string index $cuts 0] eq "H" ? "y" : "x")}]
    lassign [free_point $x $y $axis] x y
    set net [clock_buffer $name [lindex $masters 0] $x $y $input]
    lappend trunk_nets $net
    if {$cuts eq ""} {
        lappend trunk_taps [list $net $x $y]
        return
    }
    set index 0
    foreach part [cut_box $box $cuts] {
        set part [sink_box $part]
        if {$part ne ""} {
            trunk_node ${name}_$index $net $part [lrange $levels 1 end] [lrange $masters 1 end]
        }
        incr index
    }
}

# The trunk of a clock: a root buffer beside the root mux, then the levels.
# With a centre, the root buffer drives one buffer on the line that halves
# the first cut, moved along it clear of the macros, so that the two halves
# are reached over equal wires.
proc build_trunk {clock mux box levels masters centre} {
    global trunk_taps trunk_nets
    set trunk_taps {}
    set trunk_nets {}
    set box [sink_box $box]
    set output [[[ord::get_db_block] findInst $mux] findITerm Y]
    lassign [$output getAvgXY] found x y
    set net [clock_buffer ${clock}_trunk [lindex $masters 0] $x $y [$output getNet]]
    lappend trunk_nets $net
    set masters [lrange $masters 1 end]
    # With a centre, each half gets a buffer of its own there, so that no
    # buffer drives both long wires: one BUFx16f driving both arms of the
    # mac_clk trunk took 54 ps, and the next level 62 ps behind its 56 ps slew.
    set centre_point {}
    if {$centre} {
        lassign [box_centre $box] cx cy
        set axis [expr {[string index [lindex $levels 0] 0] eq "H" ? "y" : "x"}]
        set centre_point [free_point $cx $cy $axis]
        set centre_master [lindex $masters 0]
        set masters [lrange $masters 1 end]
    }
    set index 0
    foreach part [cut_box $box [lindex $levels 0]] {
        set part [sink_box $part]
        if {$part ne ""} {
            set input $net
            if {$centre} {
                set input [clock_buffer ${clock}_trunk_centre_$index $centre_master {*}$centre_point $net]
                lappend trunk_nets $input
            }
            trunk_node ${clock}_trunk_$index $input $part [lrange $levels 1 end] $masters
        }
        incr index
    }
    return $trunk_taps
}

# Register clock pins of a clock as {iterm x y}, macros left out.
proc trunk_sink_list {clock} {
    set sinks {}
    foreach pin [register_clock_pins $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc nearest_tap {x y taps} {
    set best -1
    set best_distance 0
    set index 0
    foreach tap $taps {
        lassign $tap net tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc group_centre {group} {
    set sx 0
    set sy 0
    foreach sink $group {
        lassign $sink iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $group]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Groups of at most max_sinks sinks, none wider or taller than max_span, by
# repeated halving across the wider side of their spread.
proc split_local {sinks max_sinks max_span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign $sink iterm x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && max($wide, $tall) <= $max_span} {
        return [list $sinks]
    }
    set index [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_local [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [split_local [lrange $sorted $half end] $max_sinks $max_span]]
}

# Copy each clock gate until every copy clocks one group of split_local, and
# stand each copy at the centre of its group, on the net that clocks the
# gate. Returns the number of copies added.
proc copy_gates {max_sinks max_span sizes} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set added 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set name [$gate getName]
        set copy 0
        foreach group [split_local $sinks $max_sinks $max_span] {
            lassign [group_centre $group] x y
            set master [[ord::get_db] findMaster [sized_master $group $sizes]]
            if {$copy == 0} {
                set cell $gate
                $gate swapMaster $master
            } else {
                set cell [odb::dbInst_create $block $master ${name}_clone_$copy]
                foreach pin {CLK ENA SE} {
                    set net [[$gate findITerm $pin] getNet]
                    if {$net ne "NULL"} {
                        [$cell findITerm $pin] connect $net
                    }
                }
                set net [odb::dbNet_create $block ${name}_clone_net_$copy]
                $net setSigType CLOCK
                [$cell findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr added
            }
            place_centred $cell $x $y
            incr copy
        }
    }
    return $added
}

# The cell for a group of sinks, from a list of group size limit and cell.
proc sized_master {group sizes} {
    foreach {limit master} $sizes {
        if {[llength $group] <= $limit} {
            break
        }
    }
    return $master
}

# A buffer at the centre of a group of sinks {iterm x y}, which it drives.
proc group_buffer {name sizes group input} {
    lassign [group_centre $group] x y
    set net [clock_buffer $name [sized_master $group $sizes] $x $y $input]
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# Leaves built by hand below the taps of a clock. The free registers go in
# groups of split_local behind a leaf buffer, the gated ones behind the gate
# copies of copy_gates, which stand at the same depth. The leaf drivers of
# each tap go in groups behind a middle buffer on the tap net. Returns the
# number of middle buffers and leaf buffers.
proc hand_leaves {clock root_net taps leaf_sinks leaf_span middle_fanout middle_span leaf_sizes middle_sizes} {
    set free {}
    foreach sink [trunk_sink_list $clock] {
        if {[[lindex $sink 0] getNet] eq $root_net} {
            lappend free $sink
        }
    }
    array set by_tap {}
    foreach sink $free {
        lassign $sink iterm x y
        lappend by_tap([nearest_tap $x $y $taps]) $sink
    }
    set leaves 0
    foreach tap [array names by_tap] {
        foreach group [split_local $by_tap($tap) $leaf_sinks $leaf_span] {
            group_buffer ${clock}_leaf_$leaves $leaf_sizes $group $root_net
            incr leaves
        }
    }

    # leaf drivers, buffers and gates alike, by tap
    array unset by_tap
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst getName] eq "${clock}_trunk"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend by_tap([nearest_tap $x $y $taps]) [list $iterm $x $y]
    }
    set middles 0
    foreach tap [array names by_tap] {
        set tap_net [lindex $taps $tap 0]
        foreach group [split_local $by_tap($tap) $middle_fanout $middle_span] {
            group_buffer ${clock}_middle_$middles $middle_sizes $group $tap_net
            incr middles
        }
    }
    return [list $middles $leaves]
}

# Move the buffer of a clock port, and the cells named in chain, to the free
# point nearest the port pin.
proc pull_to_port {port chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
    lassign [free_point $x $y ""] x y
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    foreach inst [concat [list $buffer] $chain] {
        place_centred $inst $x $y
    }
    return $buffer
}

# Size each tap buffer to its fanout, from a list of fanout limit and cell.
proc size_taps {taps sizes} {
    foreach tap $taps {
        set net [lindex $tap 0]
        set driver [[$net getFirstOutput] getInst]
        set fanout [expr {[llength [$net getITerms]] - 1}]
        foreach {limit master} $sizes {
            if {$fanout <= $limit} {
                break
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $master]
    }
}

# Taps that received no sink are removed, and a tap with more than
# max_fanout loads gets more buffers beside it, each with a group of them.
# Returns the taps that remain, the added ones included.
proc share_taps {taps max_fanout span} {
    set block [ord::get_db_block]
    set kept {}
    foreach tap $taps {
        lassign $tap net x y
        set driver [[$net getFirstOutput] getInst]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found lx ly
                lappend loads [list $iterm $lx $ly]
            }
        }
        if {[llength $loads] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            continue
        }
        lappend kept $tap
        if {[llength $loads] <= $max_fanout} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        set groups [split_local $loads $max_fanout $span]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set name [$driver getName]_$index
            set extra [clock_buffer $name [[$driver getMaster] getName] $x $y $input]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $extra
            }
            lappend kept [list $extra $x $y]
        }
    }
    return $kept
}

# the output nets of the trunk buffers of a clock
# A repeater halfway along each trunk net that runs from its buffer to one
# place (its loads within 10 um of each other) over more than min_length um.
# The net is taken as an L whose level leg lies on the row of the end nearer
# the die's middle line, where the macro field leaves free columns, and the
# repeater stands at half its length, moved along x clear of the macros.
# Returns the number of repeaters.
proc repeat_trunks {clock min_length master_name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set near [ord::microns_to_dbu 10]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ${clock}_trunk* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $near
            || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $near} {
            continue
        }
        set x1 [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y1 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        lassign [$inst getLocation] x0 y0
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length <= [ord::microns_to_dbu $min_length]} {
            continue
        }
        set half [expr {$length / 2.0}]
        if {abs($y0 - $middle) <= abs($y1 - $middle)} {
            # level leg first, on the buffer's row
            set run [expr {abs($x1 - $x0)}]
            if {$half <= $run} {
                set x [expr {$x0 + ($x1 > $x0 ? $half : -$half)}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($half - $run)}]
            }
        } else {
            # upright leg first, then level on the loads' row
            set rise [expr {abs($y1 - $y0)}]
            if {$half <= $rise} {
                set x $x0
                set y [expr {$y0 + ($y1 > $y0 ? $half : -$half)}]
            } else {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($half - $rise)}]
                set y $y1
            }
        }
        lassign [free_point [expr {int($x)}] [expr {int($y)}] x] x y
        set name ${clock}_trunk_repeat_$count
        set output [clock_buffer $name $master_name $x $y $net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        set dbu [$block getDbUnitsPerMicron]
        puts [format "clock tree: %s on %s, %.1f um, at %.1f %.1f um" $name [$net getName] \
            [expr {$length / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr count
    }
    return $count
}

proc trunk_net_list {clock} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${clock}_trunk* [$inst getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

# Type every net below the root nets CLOCK, through buffers, inverters and
# clock gates. Returns the number of nets that were not.
proc type_clock_nets {roots} {
    set queue $roots
    set seen {}
    set retyped 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr retyped
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            set inst [$iterm getInst]
            if {![tree_cell $inst]} {
                continue
            }
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $retyped
}

# the largest slew at the register clock pins of a clock, in ps
proc clock_pin_slew {clock} {
    set worst 0.0
    foreach pin [register_clock_pins $clock] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# The clock spread and the macro offsets against the Skew schedule, written
# to STAGE.offsets in the build folder: a line per clock, then a line per
# scheduled pin with its scheduled and its present offset in ps.
proc report_clock_offsets {stage} {
    global build
    lassign [clock_spread link_clk] link_mean link_earliest link_latest
    lassign [clock_spread mac_clk] mac_mean mac_earliest mac_latest
    set file [open $build/$stage.offsets w]
    puts $file [format "link_clk mean %.1f, %.1f to %.1f ps" $link_mean $link_earliest $link_latest]
    puts $file [format "mac_clk mean %.1f, %.1f to %.1f ps" $mac_mean $mac_earliest $mac_latest]
    dict for {sink offset} [read_schedule] {
        set arrival [clock_arrival [get_pins $sink]]
        if {$arrival eq ""} {
            error "no clock arrives at $sink"
        }
        puts $file [format "%s %d %.1f" $sink $offset [expr {$arrival - $link_mean}]]
    }
    close $file
}
