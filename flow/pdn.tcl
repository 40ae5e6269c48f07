source flow/setup.tcl
load_design 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock M6 to M7 via arrays put their cuts 34 nm apart, under the 45 nm spacing
# that the rule deck asks for, so the cut pitch is given here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# stock M8 to M9 arrays break the wire rules of the stream-out
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins run on M4 across the macro. With the core's M5 straps
# alone, a tag way macro met one or two straps of each net, and its pins
# dropped 16 mV below the cells beside it (run sliced_pass).
# The halo above the macros is 1.8 um: at 2.0 um the core's M5 straps stopped
# 0.072 um short of the VDD rail 2 um above the upper data macro row, which
# then had no M2 to M5 stack for 75.6 um and dropped 8.29% on the routed
# probe of run trunk_tree.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -orient {R0 MY} -halo {2.0 2.0 2.0 1.8}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

report_stage 3_pdn 0
write_db $build/3_pdn.odb
