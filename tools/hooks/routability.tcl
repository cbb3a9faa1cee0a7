# The router's own forecast of detailed routing, with its crowded places.
check_routability -report_file $::reports/global_route.crowded.rpt
