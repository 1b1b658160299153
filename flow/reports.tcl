# Stage reports for scripts/check_flow.py

# Constraint gaps, and the worst path of each group by check and corner
proc write_stage_reports {folder corners checks} {
    check_setup -verbose > $folder/check_setup.rpt
    foreach corner $corners {
        foreach check $checks {
            set delay [dict get {setup max hold min} $check]
            report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 \
                > $folder/slack_${check}_$corner.rpt
        }
    }
}
