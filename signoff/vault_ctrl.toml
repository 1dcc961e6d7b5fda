include = "signoff/vault_ctrl.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vault_ctrl.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/vault_ctrl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vault_ctrl_shift.sdc"]
