# Daroca-ISP sign-off configuration of the 1.0 GHz block
#
# Revision 2 (the RTL in rtl/ with ECO 1's patches, copied to build/eco1)
# synthesized and laid out by the flow in flow/.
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
synth = "$flow/results/asap7/daroca_isp/base/1_2_yosys.v"
odb = "$flow/results/asap7/daroca_isp/base/6_final.odb"
gds = "$flow/results/asap7/daroca_isp/base/6_final.gds"

# Scan link hold recovery (the Scan link hold recovery document, Expected
# result), with the cells of revision 2's spacing check
[[goal]]
figure = "cell_area_um2"
max = 6430

[[goal]]
figure = "power_mw"
max = 71.87
