set ::clock_tree_built 1
source flow/setup.tcl
load_design 10_route
routing_setup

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

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# scan_en stays free, as in the earlier repairs, for the shift paths' hold.
unset_case_analysis [get_ports scan_en]
remove_fillers
global_route -start_incremental

# test clock legs and SRAM chains
source flow/clock_procs.tcl
source flow/eco_clocks.tcl
set leg_nets [retune_test_legs]
retune_chains

repair_design
# The setup repair is bounded to 300 moves, since a move that touches a clock
# gate's enable re-times its whole gated tree.
repair_timing -setup -skip_last_gasp -max_iterations 300
repair_timing -hold -hold_margin 3 -max_buffer_percent 40

# Cells that the repairs left as they were are locked through legalisation,
# so that only new and resized cells move and the routes of the rest stand.
# Each keeps its placement status, the trunk buffers' FIRM too.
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

# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it afresh. Unchanged nets keep theirs.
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach net $leg_nets {
    dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

detailed_route -output_drc $build/11_eco.drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/11_eco.odb
extract_routed $build/11_eco.spef
report_stage 11_eco 0
