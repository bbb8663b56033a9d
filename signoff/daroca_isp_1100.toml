# Daroca-ISP sign-off configuration of the 1.1 GHz speed grade
#
# Revision 3 (the RTL in rtl/ with the patches of ECO 1 and ECO 2, copied to
# build/eco2) synthesized at a 909 ps core period and laid out in the 1.0 GHz
# block's outline and pin plan by the same flow, with the settings of
# flow/grade_1100.mk and 405 spare cells.
include = ["signoff/daroca_isp_1100.limits.toml", "signoff/power_sources.toml", "signoff/daroca_isp_settings.toml"]
design = "build/grade_1100/design.json"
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

[files]
synth = "$flow/results/asap7/daroca_isp/grade_1100/1_2_yosys.v"
odb = "$flow/results/asap7/daroca_isp/grade_1100/6_final.odb"
gds = "$flow/results/asap7/daroca_isp/grade_1100/6_final.gds"

# The grade's constraints, written from constraints/func.sdc
[[rebuilt]]
committed = "constraints/func_1100.sdc"
built = "$flow/func_1100.sdc"

# Expected figures of the grade (the Speed grade at 1.1 GHz document, Power
# and IR drop)
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "cell_area_um2"
max = 6700
