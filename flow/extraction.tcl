# The technology LEF gives the cuts no resistance, and sign-off's extraction
# gives each cut of V1 to V3 17.2 ohm, of V4 and V5 11.8, of V6 and V7 8.2 and
# of V8 and V9 6.3. Global routing estimates count the cuts too, once they
# have a resistance.
proc cut_resistances {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "no cut layer $layer"
        }
        $cut setResistance $ohms
    }
}

# parasitics of the routed wires, as sign-off extracts them
# extract_parasitics leaves its result in the database, and the timer does
# not read it from there: without the SPEF read back, the routed timing of
# run leaf_gates read -20.2 ps of setup slack where sign-off read -743.1 ps.
proc extract_routed {spef} {
    global platform extraction_corner
    cut_resistances
    if {![info exists extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set extraction_corner X
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_routed $spef
}

# The extraction is read once for each corner. Read once with no corner, in
# a session with the slow and fast corners, it gave the fast corner other
# wire delays on the SRAM clock chains: on the final database of run
# park_admission the write data of data macro bank 0 lo read +10.0 ps of
# hold at FF so, where sign-off, one corner a session, and this session with
# a read for each corner both read -2.1 ps.
proc read_routed {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
