# Capacity of the upper layers for the global router, read by the global route
# and ECO stages after routing_setup.
#
# M6 is the only horizontal layer over the macro field, whose macros block M1
# to M4, so every net between the west and east halves of the block crosses
# the field on M6 or goes round it. The pass-through bus alone puts 64 nets
# on each 10 um of the field's height. With the M6 straps and the 0.25
# adjustment of routing_setup the global router gave M6 about 4.6 tracks per
# 0.57 um cell, and on the tree stage database of run kept_guides it routed
# the 5,101 nets of 60 um span or more 1.66 times their half perimeter
# (median; 1.75 for the 1,551 over 100 um), with 28% of the long nets' wire on
# M2 and M3. With M6 and M7 derated by 0.05 the same routing gave 1.47 and
# 1.45, the pass-through nets 1.24 against 1.72 with 58% of their wire on M6
# and M7 against 33%, and 21.6% of the long nets' wire on M2 and M3; total
# wire fell from 1,708,533 to 1,587,611 um and the routing time from 45 to 19
# minutes. M6 and M7 hold no cell pins, so the detailed router needs little
# of their capacity held back for pin access.
set_global_routing_layer_adjustment M6-M7 0.05

# pass-through nets
# The nets between the two pass-through columns, with any buffers the repairs
# put on them, are typed CLOCK for the global route alone, because the router
# has no layer range per net and gives the clock range (M6 to M7) to every
# CLOCK net that clocks no register. They are typed SIGNAL again after it, for
# the timer, the resizer and the DEF.

# scan flops that the ports of a bus reach through buffers
# The ECO stage's hold repair puts chains of hold buffers on the mac_in
# inputs, so the search goes up to 32 cells deep.
proc port_flops {pattern direction} {
    set block [ord::get_db_block]
    set flops {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {[string match SDFH* [[$inst getMaster] getName]]} {
                        if {($direction eq "in" && $pin eq "D") || ($direction eq "out" && $pin eq "QN")} {
                            dict set flops [$inst getName] $inst
                        }
                        continue
                    }
                    if {$direction eq "in" && [$iterm isInputSignal]} {
                        set side isOutputSignal
                    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                        set side isInputSignal
                    } else {
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other $side] && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $flops
}

# nets from a stage 1 flop to a net, driver side first, or none
proc path_from_stage1 {net stage1 depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $stage1 [$inst getName]]} {
            return [list $net]
        }
        if {$depth == 0 || [string match SDFH* [[$inst getMaster] getName]]} {
            return {}
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set path [path_from_stage1 [$input getNet] $stage1 [expr {$depth - 1}]]
                if {[llength $path]} {
                    return [concat $path [list $net]]
                }
            }
        }
    }
    return {}
}

proc pass_through_nets {} {
    set stage1 [port_flops mac_in_* in]
    set stage2 [port_flops mac_out_* out]
    set nets {}
    dict for {name inst} $stage2 {
        set net [[$inst findITerm D] getNet]
        foreach piece [path_from_stage1 $net $stage1 12] {
            dict set nets [$piece getName] $piece
        }
    }
    if {[dict size $stage1] != 600 || [dict size $stage2] != 600 || [dict size $nets] < 600} {
        error "pass-through: [dict size $stage1] stage 1 flops, [dict size $stage2] stage 2 flops, [dict size $nets] nets between them"
    }
    return [dict values $nets]
}

proc type_pass_through {type} {
    set nets [pass_through_nets]
    foreach net $nets {
        $net setSigType $type
    }
    puts "pass-through: [llength $nets] nets typed $type"
}
