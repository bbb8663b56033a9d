# Daroca-ISP sign-off configuration
include = "signoff/daroca_isp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/daroca_isp/base/1_synth.v"
odb = "build/flow/results/asap7/daroca_isp/base/6_final.odb"
gds = "build/flow/results/asap7/daroca_isp/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"
