# Slew margin after global routing

# Global-route parasitics are the closest to the routed ones, so only the
# repair after global routing gets a slew margin. The earlier repairs keep the
# flow's default.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
puts "route: slew margin $::env(SLEW_MARGIN)% for the repair after global routing"
