source flow/setup.tcl
load_design 7_dpl
routing_setup

# Placement's congestion map, for the run records. The clock nets are left
# out, since the tree does not exist yet.
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_iterations 10 \
    -congestion_report_file $build/7_dpl.congestion.rpt

set report [open $build/7_dpl.congestion.rpt]
set overflow {Horizontal 0 Vertical 0}
foreach {match direction amount} [regexp -all -inline {(Horizontal|Vertical) congestion\n[^\n]*\n\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)} [read $report]] {
    dict incr overflow $direction $amount
}
close $report
set summary [open $build/7_dpl.overflow w]
puts $summary "7_dpl: overflow horizontal [dict get $overflow Horizontal], vertical [dict get $overflow Vertical]"
close $summary
