# Routing beside the macro edges, on the routed database.
#
# The SRAM macros block M1 to M4 over their whole outline, and their edges do
# not fall on the routing grid: the macro widths (33.25 and 8.36 um) are not
# multiples of the 36 nm pitch of M2 and M3, so at least one side of each
# macro has its nearest outside track closer than a full pitch. Where that
# track lies 27 to 31 nm from the edge, a wire on it keeps the 18 nm spacing
# (half its 18 nm width plus 18), but a via on it does not: VIA23 lands on M2
# with 14 nm on each side along M2 and on M3 with 14 nm along M3, so a via on
# an M3 track beside an upright edge, or on an M2 track beside a level edge,
# comes 13 to 17 nm from the macro. VIA34 lands on M4 with 20 nm along M4,
# which keeps 24 nm from the macro only from 44 nm out. Those tracks are free
# to the detailed router for a wire and costly only at its vias, and the
# router can leave one of these vias in place when the channel beside the
# macro is crowded: the routed data macros' west edges (bank 1 hi and bank 3
# hi, whose M3 track stands 27 nm out) kept one each.
#
# The stage lays an obstruction over such a track beside every free macro
# edge, from the edge to the track's centre line, so that the track takes no
# wire at all, as the tracks nearer than 27 nm take none, takes up the wires
# of the nets that have a shape on or next to it, and routes those nets
# again with every other wire kept. The obstructions are taken away before
# the database is written, since they are not metal: the layout keeps the
# tracks free of the router's own accord, and running the stage again lays
# the same obstructions.
set ::clock_tree_built 1
source flow/setup.tcl
load_design 12_vt
source flow/extraction.tcl
routing_setup

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Distances in nm from a macro edge: a wire is legal on a track from
# wire_legal out, and every via onto it from via_legal out. For M3 beside an
# upright edge the via is VIA34 (20 nm of M4 along the track's normal, M4
# spacing 24); for M2 beside a level edge it is VIA23 (14 nm of M3, M3
# spacing 18). The wire's half width is 9 nm and M2 and M3 keep 18 nm.
set nm [expr {$dbu / 1000.0}]
set rules [dict create \
    M3 [dict create wire_legal [expr {round(27 * $nm)}] via_legal [expr {round(44 * $nm)}] axis x] \
    M2 [dict create wire_legal [expr {round(27 * $nm)}] via_legal [expr {round(32 * $nm)}] axis y]]
set spacing [expr {round(18 * $nm)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    error "macro_edges: no macro in the database"
}

# The tracks of a layer across its preferred direction.
proc track_coords {layer} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
        error "macro_edges: no track grid on $layer"
    }
    if {$layer eq "M3"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

# A box lies inside another macro when it abuts one: that side has no
# outside track.
proc inside_other {self x0 y0 x1 y1} {
    global macros
    foreach inst $macros {
        if {$inst eq $self} {
            continue
        }
        set box [$inst getBBox]
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# strips: layer, box, and the macro side they lie beside
set strips {}
foreach layer {M3 M2} {
    set rule [dict get $rules $layer]
    set wire_legal [dict get $rule wire_legal]
    set via_legal [dict get $rule via_legal]
    set coords [track_coords $layer]
    foreach inst $macros {
        set box [$inst getBBox]
        if {$layer eq "M3"} {
            set sides [list low [$box xMin] -1 high [$box xMax] 1]
            set span [list [$box yMin] [$box yMax]]
        } else {
            set sides [list low [$box yMin] -1 high [$box yMax] 1]
            set span [list [$box xMin] [$box xMax]]
        }
        foreach {side edge sign} $sides {
            set far 0
            set trap 0
            foreach coord $coords {
                set distance [expr {$sign * ($coord - $edge)}]
                if {$distance > 0 && $distance < $via_legal} {
                    set far [expr {max($far, $distance)}]
                    if {$distance >= $wire_legal} {
                        set trap 1
                    }
                }
            }
            if {!$trap} {
                continue
            }
            set outer [expr {$edge + $sign * $far}]
            set lo [expr {min($edge, $outer)}]
            set hi [expr {max($edge, $outer)}]
            lassign $span s0 s1
            if {$layer eq "M3"} {
                set strip [list $lo $s0 $hi $s1]
            } else {
                set strip [list $s0 $lo $s1 $hi]
            }
            if {[inside_other $inst {*}$strip]} {
                continue
            }
            lappend strips [list $layer $strip [$inst getName] $side [expr {$far / $nm}]]
        }
    }
}
set obstructions {}
foreach entry $strips {
    lassign $entry layer strip name side far
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip]
    puts [format "macro_edges: %s %s side, %s track %.0f nm out, obstruction %s" \
        $name $side $layer $far [join [lmap c $strip {format %.3f [expr {$c / double($dbu)}]}] " "]]
}

# nets with a shape on a strip's layer within spacing of the strip; a via's
# box is the union of its layers' boxes, which can only take up a net more
proc near_strip {layer x0 y0 x1 y1} {
    global strips spacing
    foreach entry $strips {
        lassign $entry strip_layer strip
        if {$strip_layer ne $layer} {
            continue
        }
        lassign $strip a b c d
        if {$x1 > $a - $spacing && $x0 < $c + $spacing && $y1 > $b - $spacing && $y0 < $d + $spacing} {
            return 1
        }
    }
    return 0
}
set taken {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in {M2 M3} && [near_strip $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    set hit 1
                }
            }
            if {$hit} {
                break
            }
        }
    }
    if {$hit} {
        lappend taken $net
    }
}
puts "macro_edges: [llength $strips] obstructions, [llength $taken] nets to route again"
foreach net [lrange $taken 0 39] {
    puts "macro_edges: route again [$net getName]"
}

# The router can stop with DRT-1231 on a pin of a net that it did not take
# up but ripped up later beside a repair, when that pin found no access
# point beside the kept wires (seen in the first start of this stage, on a
# scan enable pin, in the third iteration). The stage then adds that net to
# build/flow/13_edges.access_nets and exits with status 3, and make starts
# it again. A start takes up the nets of that file as well, if the file's
# first line is the checksum of the stage's input stamp, so that a list
# left by the starts of other inputs is not read.
set access_file $build/13_edges.access_nets
set stamp [lindex [exec md5sum $build/13_edges.md5] 0]
set access_nets {}
if {[file exists $access_file]} {
    set in [open $access_file]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    if {[lindex $lines 0] eq "stamp $stamp"} {
        set access_nets [lrange $lines 1 end]
    } else {
        puts "macro_edges: $access_file is of other inputs and is not read"
    }
}
foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "macro_edges: $access_file names $name, which is not a net of the block"
    }
    if {[$net getWire] ne "NULL" && [lsearch -exact $taken $net] < 0} {
        puts "macro_edges: route $name again, which stopped an earlier start"
        lappend taken $net
    }
}

set unguided 0
foreach net $taken {
    if {[llength [$net getGuides]] == 0} {
        incr unguided
        puts "macro_edges: [$net getName] has no guide"
    }
    odb::dbWire_destroy [$net getWire]
}
if {$unguided} {
    error "macro_edges: $unguided nets to route again have no guide"
}

if {[llength $taken]} {
    set_thread_count 14
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $build/13_edges.drc.rpt -output_maze $build/13_edges.maze.log \
            -save_guide_updates -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error "macro_edges: detailed route failed: $message"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "macro_edges: DRT-1231 names $pin, whose cell is not in the block"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[lsearch -exact $taken $net] >= 0} {
            error "macro_edges: DRT-1231 on $pin, whose net [$net getName] was already taken up"
        }
        set out [open $access_file w]
        puts $out [join [concat [list "stamp $stamp"] $access_nets [list [$net getName]]] "\n"]
        close $out
        puts "macro_edges: stopped at $pin without an access point; the next start routes [$net getName] again too"
        exit 3
    }
    set_thread_count 8
} else {
    set out [open $build/13_edges.drc.rpt w]
    close $out
}

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
global_connect
check_placement

write_db $build/13_edges.odb
extract_routed $build/13_edges.spef
report_stage 13_edges 0
