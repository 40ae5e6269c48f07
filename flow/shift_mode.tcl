# Shift mode beside func in one session.
#
# The repairs of the earlier stages and the ECO stage's first repairs read
# the func constraints alone, with scan_en free, so they see the scan paths
# on the functional clocks. In shift mode every port counts from the mean
# scan_clk arrival instead (constraints/shift.sdc). On run kept_guides,
# sign-off on the VT stage's database read shift hold -67.2 ps at SS and
# -49.1 ps at FF, every miss from an input port (apb_pwdata into the APB
# bridge, scan_in[6] and the mac_in inputs into the pass-through), which no
# repair had seen, while hold in func was met at every corner.
#
# add_shift_mode defines the scenes shift_slow and shift_fast of a mode named
# shift, on the Liberty of the func scenes slow and fast, and reads
# constraints/shift.sdc into that mode. repair_timing works over every scene
# of every mode, so a hold repair after it repairs hold in both modes and
# keeps setup in both.

# the Liberty files of a corner, as flow/setup.tcl reads them
proc corner_liberty_files {corner} {
    global platform macro_masters
    set suffix [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    return $files
}

# The scenes are defined after the database is read and before
# prepare_design sets the wire rates: with the rates set first, the
# estimator stopped on an index past the end of its per-scene table, here
# and again when the rates were set a second time. The constraints are read once
# the clock trees stand as they will be repaired, since shift.sdc takes its
# port reference from the mean scan_clk arrival.
# In this OpenSTA, set_mode renames the session's mode while that is still
# the unnamed default, and otherwise makes a new mode without switching to
# it; define_scene switches the session to the new scene and its mode; and
# set_scene stops on a command that does not exist (set_scene_cmd). The
# session is put back on its func scene, and with it its mode, with
# sta::set_cmd_scene.
proc define_shift_scenes {} {
    set scene [sta::cmd_scene]
    if {[sta::cmd_mode_name] eq "default"} {
        set_mode func
    }
    set func [sta::cmd_mode_name]
    set_mode shift
    foreach {shift_scene corner} {shift_slow slow shift_fast fast} {
        define_scene $shift_scene -mode shift -liberty [corner_liberty_files $corner]
    }
    # Once a second mode stands, the scenes that define_corners made find no
    # path; defined again by name on their mode, they time as before.
    foreach corner {slow fast} {
        define_scene $corner -mode $func -liberty [corner_liberty_files $corner]
    }
    sta::set_cmd_scene $scene
    if {[sta::cmd_mode_name] ne $func || [sta::cmd_scene] ne $scene} {
        error "shift mode: the session did not return to scene $scene of mode $func"
    }
}

# The SDC helper that both SDCs source has two limits with two modes in a
# session. It keeps one list of the ports whose input delay has a reference
# pin, and refuses a second such delay on a port, since OpenSTA can neither
# replace nor unset one; the func and shift delays belong to two modes,
# whose constraints are kept apart, so the list is kept for each mode. And
# at_mean_arrival looks up, in the session's mode, the clock of every
# register arrival of every scene: with the func clocks in their mode it
# stopped on link_clk while shift.sdc was read. The shift mode therefore
# gets a virtual clock of each func clock's name and period first; a
# virtual clock has no source and times no path.
proc read_shift_constraints {} {
    global shift_referenced
    set scene [sta::cmd_scene]
    set func [sta::cmd_mode_name]
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock] [get_property $clock period]
    }
    namespace eval ::clock_arrival {}
    set func_referenced {}
    if {[info exists ::clock_arrival::referenced]} {
        set func_referenced $::clock_arrival::referenced
    }
    set ::clock_arrival::referenced {}
    sta::set_cmd_scene shift_slow
    if {[sta::cmd_mode_name] ne "shift"} {
        error "shift mode: scene shift_slow is not in mode shift"
    }
    foreach {name period} $clocks {
        create_clock -name $name -period $period
    }
    read_constraints constraints/shift.sdc
    sta::set_cmd_scene $scene
    set shift_referenced $::clock_arrival::referenced
    set ::clock_arrival::referenced $func_referenced
    if {[sta::cmd_mode_name] ne $func} {
        error "shift mode: the session did not return to mode $func"
    }
}

# worst setup and hold slack of the shift scenes, in ps, for the stage log
proc report_shift {label} {
    set figures {}
    foreach {scene min_max} {shift_slow max shift_slow min shift_fast min} {
        lappend figures [format %.1f [corner_slack $scene $min_max]]
    }
    puts [format "%s: shift setup ss %s ps, shift hold ss %s ps, shift hold ff %s ps" $label {*}$figures]
}

# load_design with the shift scenes beside func; shift.sdc is read later,
# with read_shift_constraints
proc load_design_with_shift {stage} {
    global build
    read_db $build/$stage.odb
    define_shift_scenes
    prepare_design
}

# Clock arrivals of the func scenes only. graph_arrival (flow/clock_procs.tcl)
# takes a vertex's worst arrival over every scene, and until shift.sdc is
# read the shift scenes have no clock, so the port paths reach the register
# clock pins there unclocked: on run m6_capacity's routed database a link_clk
# register of the APB bridge read 1,105.2 ps at SS, an unclocked arrival of
# scene shift_slow, against 320.5 ps in a session without the shift scenes,
# and the ECO stage's test legs were sized on such figures. Once shift.sdc
# is read, the shift scenes' scan_clk arrivals would mix in the same way.
# use_func_arrivals puts in its place the latest (max) or earliest (min)
# arrival of a rising clock edge over the scenes of the func mode.
proc func_graph_arrival {pin {min_max max}} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag] -> scene]} {
            continue
        }
        if {$scene in {shift_slow shift_fast}} {
            continue
        }
        set arrival [$path arrival]
        if {$best eq "" || ($min_max eq "max" ? $arrival > $best : $arrival < $best)} {
            set best $arrival
        }
    }
    $paths finish
    if {$best eq ""} {
        return ""
    }
    return [expr {$best * 1e12}]
}

proc use_func_arrivals {} {
    if {[info procs graph_arrival] eq ""} {
        error "shift mode: graph_arrival is not defined yet; source flow/clock_procs.tcl first"
    }
    rename graph_arrival {}
    interp alias {} graph_arrival {} func_graph_arrival
}
