proc rc_rules {corner} {
    return $::env(RC_RULES).[dict get $::corner_rc $corner].calibre
}

# Both modes are timed at both corners in one session, one scene for each pair, so that every repair sees the shift
# paths too. The SRAMs' measured slow view serves the slow scenes and the kit's typical view the fast ones.
proc scene_name {mode corner} {
    return ${mode}_$corner
}

# Behind a built tree the constraints time the ports against the mean clock arrival at the registers, so the
# scenes stand before the constraints are read. Estimates take the slow corner's fitted values in every scene,
# since values given by corner did not hold apart in one session of several scenes. Hold at the fast corner is
# checked on minimum RC only after extraction, and the hold margin covers the difference until then.
proc load_corners {odb {tree_built 1}} {
    read_db $odb
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(FAST_LIB)
    set srams {}
    foreach {corner variable} {slow SRAM_LIBS fast SRAM_TYPICAL_LIBS} {
        set before [lmap lib [get_libs *] { get_name $lib }]
        foreach lib $::env($variable) {
            read_liberty $lib
        }
        set names [lmap lib [get_libs *] { get_name $lib }]
        dict set srams $corner [lmap name $names { if {$name in $before} continue; set name }]
    }
    set cells {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95}
    foreach mode $::modes {
        set_mode $mode
    }
    foreach mode $::modes {
        foreach corner $::corners {
            define_scene [scene_name $mode $corner] -mode $mode -liberty [concat [dict get $cells $corner] [dict get $srams $corner]]
        }
    }
    read_constraints $tree_built
    apply_rc_fit slow
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    foreach mode $::modes {
        read_sdc -mode $mode [set ::${mode}_sdc]
    }
    if {$tree_built} {
        foreach mode $::modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::modes 0]
}

# scan_en is held constant in both modes, so the timer gives its buffer tree no slew and timing repair sizes that
# tree down. For the electrical repair its case analysis is lifted, and the constraints are read again after it.
proc repair_electrical {} {
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis [get_ports $::scan_enable_port]
    }
    set_mode [lindex $::modes 0]
    repair_design -slew_margin $::slew_margin
    read_constraints 1
}

# Parasitics extracted from the routed layout, one file a corner, for the scenes of every mode.
proc read_corner_spefs {stem} {
    foreach mode $::modes {
        foreach corner $::corners {
            read_spef -corner [scene_name $mode $corner] $stem.$corner.spef
        }
    }
}

# Slack by scene, in ns, from the timer's own figures in seconds.
proc report_corners {title} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $title [$scene name] \
            {*}$figures]
    }
}
