source flow/setup.tcl
load_design 6_scan_stitch
routing_setup

# electrical repair, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# setup repair at SS before the clock tree
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
global_connect

design_checks
report_stage 7_dpl
write_db $build/7_dpl.odb
write_def $build/7_dpl.def
