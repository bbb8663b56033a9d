# Slew margin for the repair after global routing
#
# The flow's repair after global routing fixes a net only when its estimated
# slew passes the Liberty limit (320 ps at SS). On route 6 one scan-enable
# net, a BUFx3 driving 27 registers beside it and one clock gate's SE pin
# 86 um away, read 324 ps at that pin in sign-off's extraction at SS. That
# repair alone sees global-route parasitics, the closest to the routed ones,
# so it alone gets ROUTE_SLEW_MARGIN percent of margin; the earlier repairs
# keep the flow's default.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
puts "route: slew margin $::env(SLEW_MARGIN)% for the repair after global routing"
