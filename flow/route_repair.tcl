source flow/common.tcl
load_routed_stage 1

# REPAIR ON THE ROUTES
# Slew, setup and hold at this session's corner on extracted parasitics. Each round routes
# the nets that it touched again, so the database stays routed.
set corner $::env(SIGNOFF_CORNER)
hook route_repair

# ROUTED TIMING AT THIS CORNER
set prefix $reports/route_repair.$corner
extract_routes $prefix.spef
report_worst_slack -max -digits 1 > $prefix.slack.txt
report_worst_slack -min -digits 1 >> $prefix.slack.txt
report_tns -digits 1 >> $prefix.slack.txt
report_tns -min -digits 1 >> $prefix.slack.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $prefix.electrical.txt

save_stage
