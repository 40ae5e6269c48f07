set_thread_count 8

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set build $::env(FLOW_DIR)
}
set macro_masters {fakeram7_64x256 fakeregfile_64x64}

# liberty, slow and fast
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    }
    # the SRAMs have a typical view only, which serves both corners
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

proc read_physical {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Read an SDC and stop on any name in it that matches nothing, since OpenSTA
# only warns about those.
proc read_constraints {path} {
    utl::teeStringBegin
    read_sdc $path
    set log [utl::teeStringEnd]
    set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $log]
    if {$misses} {
        error "$path: $misses names match nothing"
    }
}

# after the netlist is linked
proc prepare_design {} {
    global platform
    read_constraints constraints/func.sdc
    source $platform/setRC.tcl

    # the flops without a scan twin, the negative-edge cells and the weakest drives
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASRHQN* DHL* DLL*}
}

# Signals on M2 to M7. The global router gives the clock range only to
# clock nets that clock no register: the trunks, the middle nets and the
# macro delay chains. On M4 to M7 it laid the trunks on M4 and M5; M6 and M7
# have the lower resistance, and the estimator takes their rate for clocks.
set max_routing_layer M7
proc routing_setup {} {
    global max_routing_layer
    set_routing_layers -signal M2-$max_routing_layer -clock M6-$max_routing_layer
    set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
}

# The placement estimate of the nets that clock no register: the trunks, the
# middle nets and the macro delay chains, which the global router keeps on
# M6 and M7. The rate is fitted to run park_admission's tree as routed: its
# tree stage database, estimated at 15.0 ohm and 0.180 fF per um, reads the
# link_clk registers at a mean of 314.1 ps and the mac_clk registers at 361.5
# to 363.8 ps at SS, against 313.7 ps and 368.3 to 372.8 ps in sign-off's
# extraction of its final database. The mean of the platform's M6 and M7
# values (12.2 ohm, 0.162 fF), taken before, read 301.5 ps and 338.9 to
# 341.0 ps, and the trunk and chain nets' own routed rate (19.4 ohm, 0.189
# fF per um of routed wire, half the capacitance to neighbours on M6) read
# 335.9 ps and 398.2 to 401.0 ps.
proc clock_wire_rc {} {
    set_wire_rc -clock -resistance 1.500E-02 -capacitance 1.800E-01
}

proc load_design {stage} {
    global build
    read_db $build/$stage.odb
    prepare_design
}

proc corner_slack {corner min_max} {
    set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return 0.0
    }
    return [get_property $path slack]
}

proc corner_tns {corner} {
    set total 0.0
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

# one line of figures for the stage log and the run records
proc report_stage {stage {placed 1}} {
    global build
    if {$placed} {
        estimate_parasitics -placement
    }
    set block [ord::get_db_block]
    set core [[$block getCoreArea] area]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flavours {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
                dict incr flavours $vt
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
    set summary [format "%s: cells %d, area %.0f um2, utilization %.1f%%, slvt %.1f%%, setup ss %.1f ps, tns ss %.0f ps, hold ff %.1f ps, hold ss %.1f ps" \
        $stage $cells [expr {$cell_area / $dbu / $dbu}] $utilization \
        [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}] \
        [corner_slack slow max] [corner_tns slow] [corner_slack fast min] [corner_slack slow min]]
    puts $summary
    set file [open $build/$stage.summary w]
    puts $file $summary
    close $file

    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/$stage.setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack > $build/$stage.hold.rpt
}

# Hold the database to what global placement needs: every endpoint
# constrained, legal macros and every supply pin on the grid.
proc design_checks {} {
    set block [ord::get_db_block]
    set failures {}

    # constraints
    foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lrange $problem 1 end]
        lappend failures "check_setup: [lindex $problem 0] [lrange $objects 0 9]"
    }

    # macros
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro [$macro getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$macro getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $macro || [$other getName] < [$macro getName]} {
                continue
            }
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend failures "macros [$macro getName] and [$other getName] overlap"
            }
        }
    }

    # supplies
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend failures "power grid $net: $message"
        }
    }
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                incr floating
                if {$floating <= 10} {
                    lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net"
                }
            }
        }
    }

    foreach failure $failures {
        puts "FAILED $failure"
    }
    if {[llength $failures]} {
        error "design checks failed: [llength $failures]"
    }
    puts "design checks passed: constraints, [llength $macros] macros, supplies"
}
