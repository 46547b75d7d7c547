# the router's own mending of markers that detailed routing left, and its check of
# the wiring by metal alone, ahead of fill
set markers [finish_route]
utl::info FLW 962 "router markers left after finish_route: $markers"
set faults [check_wiring]
utl::info FLW 963 "wiring faults by metal: $faults"
