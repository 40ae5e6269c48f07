set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_procs.tcl
load_design 8_cts
routing_setup
source flow/global_route_layers.tcl
clock_wire_rc
source flow/extraction.tcl
cut_resistances

# Nets under case analysis are left out of repair_design, so with scan_en
# held the repair at the tree stage left its port net with 1,140 loads. Its
# global routes, torn up by a later repair, stopped incremental routing with
# GRT-0228 (an edge usage of 65535), so every net is repaired before routing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# The router orders no nets by slack. Its timing updates between rounds took
# a large share of the first pass's global routing, which did not finish.
# Layer assignment weighs each net's resistance, since the worst routed path
# of run leaf_gates ran 16 loads of a BUFx2 over M2 and M3 (690 ps).
type_pass_through CLOCK
global_route -congestion_iterations 30 -allow_congestion -critical_nets_percentage 0 \
    -resistance_aware -congestion_report_file $build/9_grt.congestion.rpt
type_pass_through SIGNAL
estimate_parasitics -global_routing
report_stage 9_grt_before_repair 0
report_clock_offsets 9_grt_before_repair

# repair on global routes
# scan_en stays free, as at the clock tree, for the shift paths' hold.
# The repairs run on the global routes' parasitics outside incremental
# routing, and each is followed by legalisation inside it.
# Slew and load are repaired on routed parasitics in the ECO stage, not here:
# on the global routes of run registered_enables, repair_design buffered 559
# nets and took setup from -64.1 ps to -108.9 ps, by buffering critical nets
# whose estimated slew was over the limit.
if {$::env(GRT_REPAIR)} {
    unset_case_analysis [get_ports scan_en]
    # The setup repair is bounded to 300 moves.
    repair_timing -setup -skip_last_gasp -max_iterations 300
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40
    global_route -start_incremental
    detailed_placement
    check_placement
    type_pass_through CLOCK
    global_route -end_incremental -congestion_report_file $build/9_grt.congestion_timing.rpt
    type_pass_through SIGNAL
    set_case_analysis 0 [get_ports scan_en]
}

global_connect
estimate_parasitics -global_routing
report_stage 9_grt 0
report_clock_offsets 9_grt
write_db $build/9_grt.odb
