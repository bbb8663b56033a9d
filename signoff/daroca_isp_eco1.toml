# Daroca-ISP ECO 1 sign-off configuration
#
# A metal ECO on the routed block of revision 1 (make eco1). make signoff and
# make ci do not build it, and its stage last ran at commit 39b2b1c.
include = ["signoff/daroca_isp.limits.toml", "signoff/power_sources.toml", "signoff/daroca_isp_settings.toml"]
design = "build/eco1/design.json"
patience = 4

[vars]
flow = "build/flow"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$flow/results/asap7/daroca_isp/eco1/1_2_yosys.v"
odb = "$flow/results/asap7/daroca_isp/eco1/6_final.odb"
gds = "$flow/results/asap7/daroca_isp/eco1/6_final.gds"

# The routed base is the start
[frozen]
start = "$flow/results/asap7/daroca_isp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Targets of the ECO plan
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# Scan link hold recovery on the base (the Scan link hold recovery document,
# Expected result), with ECO 1's cells added
[[goal]]
figure = "cell_area_um2"
max = 6430

[[goal]]
figure = "power_mw"
max = 71.87
