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

# Cells that a stage adds, for scripts/hold_buffers.py
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc write_added_cells {before path} {
    set file [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $file "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $file
}
