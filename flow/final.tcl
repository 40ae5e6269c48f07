set ::clock_tree_built 1
source flow/setup.tcl
load_design 13_edges

global_connect
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics for the timing views
source flow/extraction.tcl
extract_routed $build/final.spef
