set corner [string toupper [expr {[info exists ::env(TARGET_CORNER)] ? $::env(TARGET_CORNER) : "SS"}]]
if {$corner ni {SS FF}} {
    error "TARGET_CORNER is $corner, not SS or FF"
}
set judged [expr {$corner eq "SS"}]
set label [string tolower $corner]
set schedule [expr {[info exists ::env(TARGET_SCHEDULE)] ? $::env(TARGET_SCHEDULE) : "doc/skew_schedule.rst"}]
set targets {"link_clk insertion" "link_clk skew" "mac_clk insertion" "mac_clk skew" "scheduled offsets"}

source scripts/target_results.tcl

proc unmeasured {reason} {
    global targets
    foreach target $targets {
        result UNMEASURED "$target: $reason"
    }
    finish
}

# figures of the other corner, printed beside these
set beside {}
if {[info exists ::env(TARGET_BESIDE)] && $::env(TARGET_BESIDE) ne ""} {
    if {[file readable $::env(TARGET_BESIDE)]} {
        set file [open $::env(TARGET_BESIDE)]
        foreach line [split [read $file] \n] {
            if {[regexp {^REPORT ([^:]+): ([^;]*) at (\w+)(;|$)} $line -> target figure other]} {
                dict set beside $target "$other $figure"
            }
        }
        close $file
    }
}
proc beside {target} {
    global beside
    if {![info exists ::env(TARGET_BESIDE)] || $::env(TARGET_BESIDE) eq ""} {
        return ""
    }
    if {[dict exists $beside $target]} {
        return " ([dict get $beside $target])"
    }
    return " (other corner not measured)"
}

# target lines, judged at ss only
proc target {target passed figure limit detail} {
    global judged label
    if {$judged} {
        result [expr {$passed ? "PASS" : "FAIL"}] "$target: $figure at $label[beside $target], $limit; $detail"
    } else {
        result REPORT "$target: $figure at $label; $detail"
    }
}

# liberty, one corner
# The SRAMs have a typical view only, which is read at both corners.
set_thread_count 2
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}

if {![info exists ::env(TARGET_DB)] || ![file readable $::env(TARGET_DB)]} {
    unmeasured "no database at [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : {TARGET_DB (not set)}}]"
}
read_db $::env(TARGET_DB)

# constraints with propagated clocks
# OpenSTA only warns about a name that matches nothing, so such a warning
# stops the measurement as it stops the flow.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/func.sdc
set log [utl::teeStringEnd]
set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $log]
if {$misses} {
    unmeasured "constraints/func.sdc has $misses names that match nothing"
}
source $platform/setRC.tcl

# parasitics
if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
    read_spef $::env(TARGET_SPEF)
    set parasitics "from $::env(TARGET_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "NOTE corner $label, parasitics $parasitics, database $::env(TARGET_DB)"

# sinks and their late arrivals
# A sink is the clock pin of a flop or a macro that the clock reaches. The
# regfiles' write clocks have checks but no output arc, so OpenSTA does not
# count them among the register clock pins, and they are added here. Names
# are kept without the backslashes that the database puts before brackets.
proc sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set pins [string map {\\ {}} [get_full_name $pin]] $pin
    }
    foreach cell [all_registers -clock $clock -cells] {
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
                dict set pins [string map {\\ {}} [get_full_name $pin]] $pin
            }
        }
    }
    set arrivals {}
    dict for {name pin} $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e30 && $arrival < 1e30} {
            dict set arrivals $name $arrival
        }
    }
    return [list [dict size $pins] $arrivals]
}

proc spread {arrivals} {
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    foreach {name arrival} $arrivals {
        if {$arrival == $latest} {
            break
        }
    }
    return [list $earliest $mean $latest $name]
}

# schedule rows
# Rows come from the list-table whose header names the columns Sink and
# Offset (ps). A row left blank in every cell is skipped.
proc schedule_rows {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set tables {}
    set rows {}
    set inside 0
    foreach line $lines {
        if {$inside && [regexp {^\S} $line]} {
            lappend tables $rows
            set inside 0
        }
        if {[regexp {^\.\. list-table::} $line]} {
            set inside 1
            set rows {}
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*\*\s+-\s*(.*)$} $line -> text]} {
            lappend rows [list [string trim $text]]
        } elseif {[llength $rows] && [regexp {^\s+-(\s+.*)?$} $line -> text]} {
            set row [lindex $rows end]
            lset rows end [linsert $row end [string trim $text]]
        } elseif {[llength $rows] && [string trim $line] ne ""} {
            set row [lindex $rows end]
            lset row end [string trim "[lindex $row end] [string trim $line]"]
            lset rows end $row
        }
    }
    if {$inside} {
        lappend tables $rows
    }
    foreach rows $tables {
        set header [lindex $rows 0]
        set sink [lsearch -exact $header Sink]
        set offset [lsearch -exact $header "Offset (ps)"]
        if {$sink < 0 || $offset < 0} {
            continue
        }
        set found {}
        foreach row [lrange $rows 1 end] {
            if {[string trim [join $row ""]] eq ""} {
                continue
            }
            lappend found [list [string map {`` {} \\ {}} [lindex $row $sink]] [string map {`` {}} [lindex $row $offset]]]
        }
        return $found
    }
    error "no list-table with the columns Sink and Offset (ps)"
}

lassign [sinks link_clk] link_count link_arrivals
lassign [sinks mac_clk] mac_count mac_arrivals
if {[dict size $link_arrivals] == 0} {
    foreach target {"link_clk insertion" "link_clk skew" "scheduled offsets"} {
        result UNMEASURED "$target: no link_clk sink has an arrival ($link_count sinks found)"
    }
    set link_arrivals {}
}

# scheduled sinks
set rows {}
set schedule_error ""
if {![file readable $schedule]} {
    set schedule_error "no schedule at $schedule"
} elseif {[catch {schedule_rows $schedule} rows]} {
    set schedule_error "$schedule: $rows"
    set rows {}
}
set scheduled {}
foreach row $rows {
    dict set scheduled [lindex $row 0] 1
}

# link_clk insertion and skew
if {[dict size $link_arrivals]} {
    set unscheduled {}
    dict for {name arrival} $link_arrivals {
        if {![dict exists $scheduled $name]} {
            dict set unscheduled $name $arrival
        }
    }
    lassign [spread $link_arrivals] earliest mean latest latest_sink
    lassign [spread $unscheduled] free_earliest free_mean free_latest
    target "link_clk insertion" [expr {$latest <= 350.0}] [format "%.1f ps" $latest] "limit 350 ps" \
        [format "latest arrival from the port over all %d sinks (%s), %.1f ps over the %d unscheduled, mean of those %.1f ps" \
            [dict size $link_arrivals] $latest_sink $free_latest [dict size $unscheduled] $free_mean]
    set skew [expr {$free_latest - $free_earliest}]
    target "link_clk skew" [expr {$skew <= 80.0}] [format "%.1f ps" $skew] "limit 80 ps" \
        [format "over %d unscheduled sinks from %.1f to %.1f ps, mean %.1f ps" \
            [dict size $unscheduled] $free_earliest $free_latest $free_mean]
}

# mac_clk insertion and skew
if {[dict size $mac_arrivals] == 0} {
    foreach target {"mac_clk insertion" "mac_clk skew"} {
        result UNMEASURED "$target: no mac_clk sink has an arrival ($mac_count sinks found)"
    }
} else {
    lassign [spread $mac_arrivals] earliest mean latest latest_sink
    target "mac_clk insertion" [expr {$latest >= 300.0 && $latest <= 350.0}] [format "%.1f ps" $latest] "window 300 to 350 ps" \
        [format "latest arrival from the port over %d sinks (%s), mean %.1f ps" \
            [dict size $mac_arrivals] $latest_sink $mean]
    set skew [expr {$latest - $earliest}]
    target "mac_clk skew" [expr {$skew <= 80.0}] [format "%.1f ps" $skew] "limit 80 ps" \
        [format "over %d sinks from %.1f to %.1f ps" [dict size $mac_arrivals] $earliest $latest]
}

# scheduled offsets
# Each offset counts from the mean link_clk arrival over the unscheduled sinks.
if {[dict size $link_arrivals] && $schedule_error ne ""} {
    result UNMEASURED "scheduled offsets: $schedule_error"
} elseif {[dict size $link_arrivals]} {
    set misses {}
    set worst_deviation 0.0
    set worst_offset 0.0
    set seen {}
    foreach row $rows {
        lassign $row sink wanted
        if {[dict exists $seen $sink]} {
            lappend misses "$sink listed twice"
            continue
        }
        dict set seen $sink 1
        if {![string is double -strict $wanted]} {
            lappend misses "$sink has offset '$wanted', not a number"
            continue
        }
        if {![dict exists $link_arrivals $sink]} {
            lappend misses "$sink not found among the link_clk sinks"
            continue
        }
        set offset [expr {[dict get $link_arrivals $sink] - $free_mean}]
        set deviation [expr {$offset - $wanted}]
        # each row's figure, for the measured column of the Skew schedule
        puts [format "REPORT offset %s: %+.1f ps, schedule %+.1f ps, deviation %+.1f ps" \
            $sink $offset $wanted $deviation]
        set worst_deviation [expr {max($worst_deviation, abs($deviation))}]
        set worst_offset [expr {max($worst_offset, abs($offset))}]
        if {abs($deviation) > 15.0 || abs($offset) > 120.0} {
            lappend misses [format "%s at %+.1f ps, schedule %+.1f ps" $sink $offset $wanted]
        }
    }
    if {[llength $misses] > 5} {
        set misses [concat [lrange $misses 0 4] [list "[expr {[llength $misses] - 5}] more"]]
    }
    set detail [format "%d rows in %s, offsets from the unscheduled mean of %.1f ps" \
        [llength $rows] $schedule $free_mean]
    if {[llength $misses]} {
        append detail ", missed by [join $misses {, }]"
    }
    if {[llength $rows]} {
        set figure [format "largest deviation %.1f ps, largest offset %.1f ps" $worst_deviation $worst_offset]
    } else {
        set figure "no rows"
    }
    target "scheduled offsets" [expr {[llength $misses] == 0}] $figure \
        "limits 15 ps from the schedule and 120 ps from the mean" $detail
}

finish
