# Daroca-ISP sign-off configuration of the 1.1 GHz grade after ECO 2
#
# Revision 3 made by a metal ECO on the spare cells of a revision 2 grade (make
# eco2), at the grade's 909 ps core period and under the grade's limits. make
# signoff and make ci do not build it, and its stage last ran at commit
# 39b2b1c.
include = ["signoff/daroca_isp_1100.limits.toml", "signoff/power_sources.toml", "signoff/daroca_isp_settings.toml"]
design = "build/eco2/design.json"
patience = 4

[vars]
flow = "build/flow_1100"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Layout of revision 3, from the grade's routed database
[files]
synth = "$flow/results/asap7/daroca_isp/eco2/1_2_yosys.v"
odb = "$flow/results/asap7/daroca_isp/eco2/6_final.odb"
gds = "$flow/results/asap7/daroca_isp/eco2/6_final.gds"

# The grade's routed database is the start, and only metal may change
# Routing of the change stays on M5 and below, so every wire, via and fill
# shape from V5 up is the grade's.
[frozen]
start = "$flow/results/asap7/daroca_isp/grade_1100/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Nets of the change, 50 on the trial layout: 25 new nets of the patch, the
# old D nets of irq, prdata[8] and prdata[10], the tie nets of the five
# clusters used, and 17 nets that gain a branch to a spare (14 taps and three
# pclk leaves)
[[goal]]
figure = "nets_rerouted"
max = 55

# The grade's figures
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "cell_area_um2"
max = 6700

# The grade's constraints, written from constraints/func.sdc
[[rebuilt]]
committed = "constraints/func_1100.sdc"
built = "$flow/func_1100.sdc"
