# Slew margin after global routing

# Global-route parasitics are the closest to the routed ones, so only the
# repair after global routing gets a slew margin. The earlier repairs keep the
# flow's default.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
puts "route: slew margin $::env(SLEW_MARGIN)% for the repair after global routing"

# Keep every buffer in the timing repair after global routing
# No slew repair follows that timing repair. On route 13 it removed one
# buffer and joined its 56 loads to a BUFx5 net of 81, whose routed slew
# reached 357 ps at SS against the 320 ps limit.
set ::env(SKIP_BUFFER_REMOVAL) 1
puts "route: the timing repair after global routing removes no buffer"
