# Slack, skew and limits of a stage: setup and skew at the slow corner,
# hold at both.
proc report_stage_timing {} {
    report_clock_skew -corner slow -digits 3
    report_clock_skew -hold -corner fast -digits 3
    report_clock_latency -corner slow -digits 3
    report_check_types -max_delay -corner slow -digits 3
    report_check_types -min_delay -corner slow -digits 3
    report_check_types -min_delay -corner fast -digits 3
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -digits 3
    report_design_area
}

# Markers in the detailed router's report.
proc route_violations {report} {
    if {![file exists $report]} { error "route: no report $report from the detailed router" }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
