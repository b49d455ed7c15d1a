detailed_route -check_only -output_drc $marker_report
