# Top level sign-off
include = "signoff/sps_top.limits.toml"
design = "designs/sps_top.json"

[[mode]]
name = "func"
sdc = ["constraints/sps_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sps_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
