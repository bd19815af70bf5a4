# CLOSING PASS OF THE ROUTER
# laypnr's finish_route mends the markers that the detailed router's last iteration left.
# The router's checker then writes the marker report again, from the wiring as it stands,
# for the routing figures. Sourced after detailed routing and after the routed ECO, with
# the report's path in ROUTE_DRC_REPORT.
set markers_left [finish_route -verbose]
utl::report "Router markers left after finish_route: $markers_left"
drt::check_drc -output_file $::env(ROUTE_DRC_REPORT)
