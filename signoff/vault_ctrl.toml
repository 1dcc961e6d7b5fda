include = "signoff/vault_ctrl.limits.toml"
design = "design.json"
# about 90,000 cells and 300,000 fill cells flat, so every tool gets three times its usual time
patience = 3

# the folder of the final database, so that a trial database can be judged in a folder of its own
[vars]
layout = "build/flow"

[files]
synth = "build/synth/vault_ctrl.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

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

# clock-domain crossings, all through the APB register block
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_transfer.request", "u_apb_regs.u_transfer.acknowledge", "u_apb_regs.u_transfer.armed", "u_apb_regs.u_core_regs.resend"]
reason = "the request, acknowledge and armed levels of the transfer handshake, and the resend request after a core reset, each enter a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer_target", "u_apb_regs.transfer_write", "u_apb_regs.transfer_data"]
reason = "held on apb_clk from the request until the acknowledge; the core registers load them only while the synchronized request is valid"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core_regs.read_hold"]
to = ["u_apb_regs.read_out"]
reason = "held on core_clk from the acknowledge until the request falls; the APB side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted and released through the D input of a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted and released through the D input of a two-stage synchronizer"

# supply bumps on a 43.2 um by 42 um array, each on the centre line of an M9 strap of its rail
[power]
sources.VDD = [["M9", 6.28, 20.0], ["M9", 49.48, 20.0], ["M9", 92.68, 20.0], ["M9", 135.88, 20.0], ["M9", 179.08, 20.0], ["M9", 222.28, 20.0], ["M9", 6.28, 62.0], ["M9", 49.48, 62.0], ["M9", 92.68, 62.0], ["M9", 135.88, 62.0], ["M9", 179.08, 62.0], ["M9", 222.28, 62.0], ["M9", 6.28, 104.0], ["M9", 49.48, 104.0], ["M9", 92.68, 104.0], ["M9", 135.88, 104.0], ["M9", 179.08, 104.0], ["M9", 222.28, 104.0]]
sources.VSS = [["M9", 24.68, 20.0], ["M9", 67.88, 20.0], ["M9", 111.08, 20.0], ["M9", 154.28, 20.0], ["M9", 197.48, 20.0], ["M9", 240.68, 20.0], ["M9", 24.68, 62.0], ["M9", 67.88, 62.0], ["M9", 111.08, 62.0], ["M9", 154.28, 62.0], ["M9", 197.48, 62.0], ["M9", 240.68, 62.0], ["M9", 24.68, 104.0], ["M9", 67.88, 104.0], ["M9", 111.08, 104.0], ["M9", 154.28, 104.0], ["M9", 197.48, 104.0], ["M9", 240.68, 104.0]]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"
