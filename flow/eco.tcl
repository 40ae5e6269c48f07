set ::clock_tree_built 1
source flow/setup.tcl
load_design 10_route
routing_setup
# Clock nets that clock no register are estimated at the M6 and M7 rate, as
# in the tree and global route stages: the test clock legs that the stage
# rebuilds are such nets.
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]

# ECO=0 passes the routed database on unchanged.
if {!$::env(ECO)} {
    write_db $build/11_eco.odb
    exit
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
read_spef $build/11_eco_before.spef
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
read_spef $build/11_eco_before.spef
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
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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

# Global and detailed routing of the whole block, with every signal wire
# taken up. On run dense_grid the setup repair stopped in its first move with
# GRT-0703 (no routed segment at a pin position) while incremental global
# routing was open and the stage's new nets had placement estimates, so the
# block is routed globally again with the global route stage's settings.
# On run trunk_mac the incremental detailed route, with the wires of the
# 10,757 touched nets taken up and the rest kept, ended its first iteration
# with 6.3 million violations and did not converge. Taking up every wire and
# routing from the new guides is a whole detailed route (27.5 minutes on
# run rail_halo) with a known end. A net that has pins on two or more cells
# and no guide stops the stage, since the router would leave it open.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -congestion_iterations 30 -allow_congestion -critical_nets_percentage 0 \
    -resistance_aware -congestion_report_file $build/11_eco.congestion.rpt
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
