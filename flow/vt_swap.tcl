# Threshold-voltage swap on the routed database.
#
# The LVT, RVT and SLVT variants of an ASAP7 cell have the same outline and
# the same pin shapes, so a cell can change flavour after detailed routing
# with every wire left as it is. The stage moves the logic cells of the
# failing setup paths to SLVT, and the cells of the failing hold paths with
# setup to spare to RVT, on the ECO stage's database and its extraction.
#
# On run dense_grid the ECO stage's routed database read -132.4 ps of setup
# at SS, and its repairs had read -72.0 ps on placement estimates before the
# block was routed again. The resizer cannot make these moves here: with the
# routed database loaded, repair_timing -sequence vt_swap stops with a
# segmentation fault in the global router's netlist callback (it has no
# global routing to update), so the stage swaps cells itself.
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extraction.tcl
load_design 11_eco

set block [ord::get_db_block]

# The SLVT share stays below the specification's 25% of standard cells by
# count, with room for the sign-off figure.
set slvt_ceiling 24.0
# Setup paths within this margin at SS count as failing, for the difference
# between the flow's extraction and sign-off's.
set setup_margin 10.0
# A hold path within this margin at FF or SS counts as failing; a cell on it
# is slowed only if every setup path through it keeps this much at SS.
set hold_margin 3.0
set hold_setup_room 40.0

proc flavour_of {master} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        return [list $base $vt]
    }
    return {}
}

# logic cells only: registers, clock gates, latches and the cells that drive
# a clock net keep their flavour, so the trees and the scheduled offsets stay
# as routed
proc swappable {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
        return 0
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 0
            }
        }
    }
    return [expr {[llength [flavour_of $master]] == 2}]
}

proc census {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# the cells on a path, each as its database instance; the timer's instance
# of each is kept in sta_inst for the swaps
proc path_insts {path} {
    global sta_inst
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set sinst [$pin instance]
        if {$sinst eq "NULL" || $sinst eq "" || [catch {sta::sta_to_db_inst $sinst} inst]} {
            continue
        }
        if {$inst ne "NULL" && $inst ne ""} {
            dict set insts [$inst getName] $inst
            set sta_inst([$inst getName]) $sinst
        }
    }
    return [dict values $insts]
}

# the master of the same cell in another flavour, or NULL
proc flavour_master {inst vt} {
    lassign [flavour_of [[$inst getMaster] getName]] base
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
}

# a swap through the timer, so that it sees the new cell
proc swap_to {inst master} {
    global sta_inst
    replace_cell $sta_inst([$inst getName]) [lindex [get_lib_cells */[$master getName]] 0]
}

proc worst_setup_through {inst} {
    global sta_inst
    set worst 1e9
    foreach pin [get_pins -of_objects $sta_inst([$inst getName]) -filter "direction == output"] {
        foreach path [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# The hold paths within the margin at one corner. A path found here is
# used before the next search, which frees it: kept over a second search,
# reading one stopped the stage with a segmentation fault.
proc hold_paths {corner} {
    global hold_margin
    return [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $hold_margin]
}

# the cells of the hold paths within the margin at FF and SS, listed before
# any swap
proc hold_cells {} {
    set cells {}
    foreach corner {fast slow} {
        foreach path [hold_paths $corner] {
            foreach inst [path_insts $path] {
                dict set cells [$inst getName] $inst
            }
        }
    }
    return [dict values $cells]
}

# The flops that launch those paths. A flop that goes to RVT delays every
# path that it launches and none that it captures, so only launch flops are
# taken. The write data registers of the data macros launch through one
# inverter, RVT already, into the macro, and read -2.1 ps at FF at sign-off
# on run park_admission.
proc hold_launch_flops {} {
    global sta_inst
    set flops {}
    foreach corner {fast slow} {
        foreach path [hold_paths $corner] {
            set sinst [[get_property $path startpoint] instance]
            if {$sinst eq "NULL" || $sinst eq "" || [catch {sta::sta_to_db_inst $sinst} inst]} {
                continue
            }
            if {$inst eq "NULL" || ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
                continue
            }
            set sta_inst([$inst getName]) $sinst
            dict set flops [$inst getName] $inst
        }
    }
    return [dict values $flops]
}

proc hold_worst {} {
    return [expr {min([corner_slack fast min], [corner_slack slow min])}]
}

# parasitics of the routed wires, with sign-off's rules: the extraction that
# the ECO stage wrote of these wires (the routing stage's with ECO=0)
# The stage does not extract them itself. With an extraction in the same
# session, the database written after it had its wires encoded anew, and it
# streamed to a GDS with 19 wires missing and 32,653 V1 enclosure markers in
# sign-off's DRC on run dense_grid; the routing and ECO stages also write
# their databases before they extract. Placement estimates come first, as in
# the ECO stage, so that the timer has a source for any net the extraction
# leaves out.
set routed_spef [expr {$::env(ECO) ? "$build/11_eco.spef" : "$build/10_route.spef"}]
if {![file readable $routed_spef]} {
    error "vt: no extraction of the routed wires at $routed_spef"
}
estimate_parasitics -placement
read_routed $routed_spef
report_stage 12_vt_before 0
set hold_before [hold_worst]

set original {}
lassign [census] cells slvt
puts "vt: $cells standard cells, [format %.2f [expr {100.0 * $slvt / $cells}]]% SLVT"

# setup: every swappable cell on a path within the margin goes to SLVT, the
# worst paths first, until no path within the margin has a cell left to swap
for {set pass 1} {$pass <= 6} {incr pass} {
    set swaps 0
    set full 0
    # The cells of every path are listed before the first swap, since a
    # swap or a new search leaves the timer's path objects stale.
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
    set path_cells [lmap path $paths {path_insts $path}]
    foreach cells_on_path $path_cells {
        foreach inst $cells_on_path {
            if {![swappable $inst]} {
                continue
            }
            lassign [flavour_of [[$inst getMaster] getName]] base vt
            if {$vt eq "SL"} {
                continue
            }
            if {100.0 * ($slvt + 1) / $cells > $slvt_ceiling} {
                set full 1
                break
            }
            set target [flavour_master $inst SL]
            if {$target eq "NULL"} {
                continue
            }
            if {![dict exists $original [$inst getName]]} {
                dict set original [$inst getName] [$inst getMaster]
            }
            swap_to $inst $target
            incr slvt
            incr swaps
        }
        if {$full} {
            break
        }
    }
    puts [format "vt: setup pass %d, %d paths within %.0f ps, %d cells to SLVT, setup %.1f ps, SLVT %.2f%%" \
        $pass [llength $paths] $setup_margin $swaps [corner_slack slow max] [expr {100.0 * $slvt / $cells}]]
    if {$swaps == 0 || $full} {
        break
    }
}

# A swap that made a hold path fail is taken back. The check repeats until
# no failing hold path runs through a swapped cell.
for {set pass 1} {$pass <= 6} {incr pass} {
    set undone 0
    set failing [hold_cells]
    foreach inst $failing {
        set name [$inst getName]
        if {[dict exists $original $name] && [$inst getMaster] ne [dict get $original $name]} {
            swap_to $inst [dict get $original $name]
            if {[string match *_SL [[dict get $original $name] getName]] == 0} {
                incr slvt -1
            }
            incr undone
        }
    }
    puts "vt: hold pass $pass, $undone swaps taken back"
    if {$undone == 0} {
        break
    }
}

# hold: a cell on a failing hold path, or the flop that launches it, goes to
# RVT if every setup path through it keeps the room at SS
set slowed 0
set flops [hold_launch_flops]
foreach inst [concat [hold_cells] $flops] {
    if {!([swappable $inst] || $inst in $flops) || [dict exists $original [$inst getName]]} {
        continue
    }
    lassign [flavour_of [[$inst getMaster] getName]] base vt
    if {$vt eq "R"} {
        continue
    }
    set target [flavour_master $inst R]
    if {$target eq "NULL" || [worst_setup_through $inst] < $hold_setup_room} {
        continue
    }
    dict set original [$inst getName] [$inst getMaster]
    swap_to $inst $target
    if {$vt eq "SL"} {
        incr slvt -1
    }
    incr slowed
}
puts "vt: $slowed cells on failing hold paths to RVT"

# The wires are those of the ECO stage, so its extraction still holds; it is
# read again so that every net has its routed parasitics after the swaps.
read_routed $routed_spef
set changed 0
dict for {name master} $original {
    if {[[$block findInst $name] getMaster] ne $master} {
        incr changed
    }
}
lassign [census] cells slvt
puts [format "vt: %d cells changed flavour, %.2f%% SLVT; hold %.1f ps before, %.1f ps after" \
    $changed [expr {100.0 * $slvt / $cells}] $hold_before [hold_worst]]

write_db $build/12_vt.odb
report_stage 12_vt 0
