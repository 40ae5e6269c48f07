set ::clock_tree_built 1
source flow/setup.tcl
load_design 10_route
routing_setup
source flow/global_route_layers.tcl
# Clock nets that clock no register are estimated at the routed clock rate
# (clock_wire_rc), as in the tree and global route stages: the test clock
# legs that the stage rebuilds are such nets.
clock_wire_rc

set block [ord::get_db_block]

# ECO=0 passes the routed database on unchanged.
if {!$::env(ECO)} {
    write_db $build/11_eco.odb
    exit
}

# Guides and pins of every signal net as routed. After the repairs the
# block is routed globally again, and each net whose pins the stage left as
# they were gets its routed guides back, so that the detailed router lays it
# where it lay. On run dense_grid, with new guides for every net, setup went
# from -72.0 ps in the repair, on the routed parasitics of the untouched
# nets, to -132.4 ps on the new routes.
proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}
proc net_pin_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set routed_guides {}
set guide_count 0
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    incr guide_count [llength $guides]
    dict set routed_guides [$net getName] [list [net_pin_key $net] $guides]
}
puts "eco: $guide_count routed guides on [dict size $routed_guides] signal nets"
if {$guide_count == 0} {
    error "eco: the routed database holds no global route guides"
}

# parasitics of the routed wires
source flow/extraction.tcl
extract_routed $build/11_eco_before.spef
report_stage 11_eco_before 0

# Nets that the repairs create or change need wire parasitics of some kind.
# Without an estimate the resizer reads them with no wire (EST-0027, wire
# load models), and on run eco_routed that placed its new buffers with no
# regard to distance: a slew buffer 100 um from its scan enable loads read
# 2.1 ns at sign-off, a setup clone 45 um from its driver 167 ps, and the
# mac_clk test leg came 254 ps late. Placement estimates are made for every
# net, and the extraction is then read over them, so that untouched nets
# keep their routed parasitics and each changed net is estimated anew.
estimate_parasitics -placement
read_routed $build/11_eco_before.spef
report_stage 11_eco_estimated 0

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# scan_en stays free, as in the earlier repairs, for the shift paths' hold.
unset_case_analysis [get_ports scan_en]
remove_fillers

# test clock legs and SRAM chains
source flow/clock_procs.tcl
source flow/eco_clocks.tcl
set leg_nets [retune_test_legs]
retune_chains

# The edits above leave nets that the estimator has marked and not updated,
# and repair_design stops on them (EST-0104, inconsistent parasitics state).
# Every net is estimated again and the extraction read over the estimates
# once more; the test legs' nets, whose pins the extraction no longer
# matches, are estimated last.
estimate_parasitics -placement
read_routed $build/11_eco_before.spef
estimate_nets $leg_nets

# Slew and load. test_mode is freed for this repair only: case analysis keeps
# its nets out of repair_design, and on run rail_halo the test_mode nets into
# the root muxes read 2.51 ns of slew at sign-off.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# The setup repair is bounded to 300 moves, since a move that touches a clock
# gate's enable re-times its whole gated tree.
repair_timing -setup -skip_last_gasp -max_iterations 300
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# Cells that the repairs left as they were are locked through legalisation,
# so that only new and resized cells move. Each keeps its placement status,
# the trunk buffers' FIRM too.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # A cell counts as left alone only with its master, location and
    # orientation as before: a stage that the test legs rebuild can take
    # the name and master of one they removed, and on run kept_guides such a
    # stage was locked where it had been laid, on the mac_clk root mux.
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now
        && [$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement

# Every net on a new, resized or moved cell gets new global routes.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $leg_nets {
    dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets with new or changed pins"
set_case_analysis 0 [get_ports scan_en]

# Global routing of the whole block, with every signal wire taken up, gives
# guides to the new and changed nets; the others get their routed guides
# back below, and the detailed router lays every net from its guides.
# Incremental global routing is not used: on run dense_grid the setup repair
# stopped in its first move with GRT-0703 (no routed segment at a pin
# position) while incremental global routing was open and the stage's new
# nets had placement estimates. On run trunk_mac the incremental detailed
# route, with the wires of the 10,757 touched nets taken up and the rest
# kept, ended its first iteration with 6.3 million violations and did not
# converge. Taking up every wire and routing from the guides is a whole
# detailed route (27.5 minutes on run rail_halo) with a known end. A net
# that has pins on two or more cells and no guide stops the stage, since the
# router would leave it open.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
type_pass_through CLOCK
global_route -congestion_iterations 30 -allow_congestion -critical_nets_percentage 0 \
    -resistance_aware -congestion_report_file $build/11_eco.congestion.rpt
type_pass_through SIGNAL
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
        incr unguided
        if {$unguided <= 10} {
            puts "eco: [$net getName] has no guide"
        }
    }
}
if {$unguided} {
    error "eco: $unguided nets have no global route guide"
}

# routed guides back on each net whose pins and cells are unchanged
set kept 0
dict for {name entry} $routed_guides {
    if {[dict exists $touched $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    lassign $entry key guides
    if {![llength $guides] || $key ne [net_pin_key $net]} {
        continue
    }
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1 congested jumper term
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        set new [odb::dbGuide_create $net $layer $via $box $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $term
        odb::delete_Rect $box
    }
    incr kept
}
puts "eco: $kept nets keep their routed guides"

set_thread_count 14
detailed_route -output_drc $build/11_eco.drc.rpt -output_maze $build/11_eco.maze.log \
    -save_guide_updates -verbose 1
set_thread_count 8
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/11_eco.odb
extract_routed $build/11_eco.spef
report_stage 11_eco 0
