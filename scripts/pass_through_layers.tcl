# Layers of the pass-through nets between the two flop columns: guide length
# by layer (the global routes, measured as scripts/grt_detour.tcl does) and,
# on a routed database, wire length by layer, with the M2 to M5 wire that
# lies more than 2 um from every pin of its net. LAYERS_DB names the database.
if {![info exists ::env(LAYERS_DB)] || ![file readable $::env(LAYERS_DB)]} {
    error "pass_through_layers: no database (LAYERS_DB)"
}
read_db $::env(LAYERS_DB)
source flow/global_route_layers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $layers {
    set guide($layer) 0.0
    set wire($layer) 0.0
}
set away 0.0
set routed 0

set nets [pass_through_nets]
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net $nets {
    foreach item [$net getGuides] {
        set box [$item getBox]
        set layer [[$item getLayer] getName]
        set guide($layer) [expr {$guide($layer) + double(max([$box dx], [$box dy])) / $dbu}]
    }

    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend pins $x $y
        }
    }
    set net_wire [$net getWire]
    if {$net_wire eq "NULL"} {
        continue
    }
    incr routed
    $walker begin $net_wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            set length [expr {double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
            set wire($layer) [expr {$wire($layer) + $length}]
            if {$layer ni {M2 M3 M4 M5}} {
                continue
            }
            set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set nearest 1e12
            foreach {x y} $pins {
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$nearest > 2 * $dbu} {
                set away [expr {$away + $length}]
            }
        }
    }
}

proc shares {name values} {
    upvar $values value
    set total 0.0
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set total [expr {$total + $value($layer)}]
    }
    set parts {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
        lappend parts [format "%s %.0f um %.1f%%" $layer $value($layer) [expr {100.0 * $value($layer) / max($total, 1e-9)}]]
    }
    puts [format "pass_through_layers: %s %.0f um on M2 to M7, M6+M7 %.1f%%: %s" $name $total \
        [expr {100.0 * ($value(M6) + $value(M7)) / max($total, 1e-9)}] [join $parts ", "]]
}
puts "pass_through_layers: [llength $nets] nets in $::env(LAYERS_DB), $routed routed"
shares guides guide
if {$routed} {
    shares wire wire
    puts [format "pass_through_layers: M2 to M5 wire more than 2 um from every pin of its net %.0f um" $away]
}
