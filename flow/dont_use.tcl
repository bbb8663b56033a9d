# Cell restrictions

# The floorplan step repairs timing before it applies the flow's dont-use list,
# so apply it first to keep SLVT and the thin cells out of that repair.
set_dont_use $::env(DONT_USE_CELLS)
