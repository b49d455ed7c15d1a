report_failing_paths > $build_dir/reports/5_place_failing.rpt
