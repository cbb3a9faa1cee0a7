# The router's markers on the design after the hold cells are routed.
detailed_route -check_only -output_drc $::reports/eco_hold.drc.rpt
