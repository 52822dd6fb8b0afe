source flow/common.tcl
load_stage $::env(INPUT)

# SLOW CORNER, FUNCTIONAL MODE

estimate_parasitics -placement
set report $build/reports/timing.rpt

report_units > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach group {core_clk ahb_hclk asynchronous} {
    report_checks -path_delay max -path_group $group -group_path_count $report_paths -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set endpoint_report $build/reports/timing_endpoints.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 200 -format end -digits 3 > $endpoint_report
report_checks -path_delay max -path_group ahb_hclk -group_path_count 50 -format end -digits 3 >> $endpoint_report

# Every output must come from a flop, so no path may run from an input to an output.
report_checks -from [all_inputs] -to [all_outputs] -unconstrained -digits 3 > $build/reports/timing_feedthrough.rpt

puts [format "Placed WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
