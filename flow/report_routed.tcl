source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT)
read_corner_spefs $::env(SPEF_STEM)

# ROUTED TIMING

set report $build/reports/routed.rpt
report_units > $report
foreach scene [sta::scenes] {
    foreach side {max min} {
        report_checks -path_delay $side -scenes [$scene name] -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 3 >> $report
report_corners Routed
