# Row partition sign-off
include = "signoff/sps_row.limits.toml"
design = "designs/sps_row.json"

[[mode]]
name = "func"
sdc = ["constraints/sps_row.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sps_row.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
