# ==========================================================================
# final_report.tcl: final timing at each corner's capacitance
# ==========================================================================

# The stock report reads its one nominal extraction for both corners, which
# left run 08's final setup 0.42 ns above sign-off's
source [file join [file dirname [info script]] extract.tcl]
rxbf_read_corner_spefs $::env(RESULTS_DIR)/6_final
rxbf_stage_slack final extracted

set report [file join $::env(REPORTS_DIR) 6_final_corners.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 >> $report
report_check_types -max_capacitance -max_slew -max_fanout -violators -digits 3 >> $report

# The flow leaves scan_en free in function, so that it repairs the shift
# paths with function and times scan_en at the functional period. Sign-off's
# function mode holds it low, so the figure it compares with comes second.
set_case_analysis 0 [get_ports scan_en]
rxbf_stage_slack final_func extracted
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 >> $report
