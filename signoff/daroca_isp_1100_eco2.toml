# Daroca-ISP sign-off configuration of the 1.1 GHz grade after ECO 2
#
# Revision 3: revision 2 with the IDLE interrupt, at the grade's 909 ps core
# period and under the grade's limits.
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

# Layout of revision 3
# ECO 2 has no layout yet. The files below are where its flow is to write
# them; the frozen start on the grade's routed database and the goals of the
# ECO plan are added here with that flow.
[files]
synth = "$flow/results/asap7/daroca_isp/eco2/1_2_yosys.v"
odb = "$flow/results/asap7/daroca_isp/eco2/6_final.odb"
gds = "$flow/results/asap7/daroca_isp/eco2/6_final.gds"

# The grade's constraints, written from constraints/func.sdc
[[rebuilt]]
committed = "constraints/func_1100.sdc"
built = "$flow/func_1100.sdc"
