# Design-rule check of eco_route.tcl's result, in a session of its own

read_db $::env(ECO_ROUTE_CHECK_ODB)
drt::check_drc -box $::env(ECO_ROUTE_CHECK_BOX) -output_file $::env(ECO_ROUTE_CHECK_REPORT)
