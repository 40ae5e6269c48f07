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
# The upper grid is twice as dense as on run release_1_0, whose static drop
# of 34.9 mV (4.99%) lay over the four tag way macros at the north edge (23.4
# mW between x 110 and 184 um) and the SRAM chain roots beside them. Sign-off's
# own drop analysis, run again on that database with one group of layers at a
# time made lossless, read 15.1 mV with M8 and M9 lossless and 12.0 mV with M6
# to M9 lossless, so 20 mV of the drop lay in M8 and M9 and 3 mV in M6 and M7.
# With the resistance of each layer scaled to the straps below, the drop
# outside the chain root cluster came to 17.1 mV (2.44%); the cluster itself
# read 22.8 mV, which the tree stage's spread of the chain roots is for.
# M8 and M9 straps are 1.7 um wide, under the 2 um width limit, and 1 um
# apart, the spacing that the deck asks of edges over 1 um long (M8.S.8,
# M9.S.8). M6 and M7 keep their widths at half the pitch.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0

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
