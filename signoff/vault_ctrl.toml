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

# the kit's Liberty without its placeholder energy, so that each macro draws the specification's power
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/lib/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = "build/lib/fakeregfile_64x64.lib"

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
modes = ["func", "shift"]
reason = "asynchronous reset, asserted and released through the D input of a two-stage synchronizer; in shift mode too, whose constraints leave scan_en free and keep the reset asynchronous"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset, asserted and released through the D input of a two-stage synchronizer; in shift mode too, whose constraints leave scan_en free and keep the reset asynchronous"

# supply bumps on a 43.2 um by 42 um array, each a 16 um pad over an M9 strap of its rail, given as five
# points along the strap under the pad, because M9 alone spreads a single point's current poorly
[power]
sources.VDD = [["M9", 6.28, 12.0], ["M9", 6.28, 16.0], ["M9", 6.28, 20.0], ["M9", 6.28, 24.0], ["M9", 6.28, 28.0], ["M9", 49.48, 12.0], ["M9", 49.48, 16.0], ["M9", 49.48, 20.0], ["M9", 49.48, 24.0], ["M9", 49.48, 28.0], ["M9", 92.68, 12.0], ["M9", 92.68, 16.0], ["M9", 92.68, 20.0], ["M9", 92.68, 24.0], ["M9", 92.68, 28.0], ["M9", 135.88, 12.0], ["M9", 135.88, 16.0], ["M9", 135.88, 20.0], ["M9", 135.88, 24.0], ["M9", 135.88, 28.0], ["M9", 179.08, 12.0], ["M9", 179.08, 16.0], ["M9", 179.08, 20.0], ["M9", 179.08, 24.0], ["M9", 179.08, 28.0], ["M9", 222.28, 12.0], ["M9", 222.28, 16.0], ["M9", 222.28, 20.0], ["M9", 222.28, 24.0], ["M9", 222.28, 28.0], ["M9", 6.28, 54.0], ["M9", 6.28, 58.0], ["M9", 6.28, 62.0], ["M9", 6.28, 66.0], ["M9", 6.28, 70.0], ["M9", 49.48, 54.0], ["M9", 49.48, 58.0], ["M9", 49.48, 62.0], ["M9", 49.48, 66.0], ["M9", 49.48, 70.0], ["M9", 92.68, 54.0], ["M9", 92.68, 58.0], ["M9", 92.68, 62.0], ["M9", 92.68, 66.0], ["M9", 92.68, 70.0], ["M9", 135.88, 54.0], ["M9", 135.88, 58.0], ["M9", 135.88, 62.0], ["M9", 135.88, 66.0], ["M9", 135.88, 70.0], ["M9", 179.08, 54.0], ["M9", 179.08, 58.0], ["M9", 179.08, 62.0], ["M9", 179.08, 66.0], ["M9", 179.08, 70.0], ["M9", 222.28, 54.0], ["M9", 222.28, 58.0], ["M9", 222.28, 62.0], ["M9", 222.28, 66.0], ["M9", 222.28, 70.0], ["M9", 6.28, 96.0], ["M9", 6.28, 100.0], ["M9", 6.28, 104.0], ["M9", 6.28, 108.0], ["M9", 6.28, 112.0], ["M9", 49.48, 96.0], ["M9", 49.48, 100.0], ["M9", 49.48, 104.0], ["M9", 49.48, 108.0], ["M9", 49.48, 112.0], ["M9", 92.68, 96.0], ["M9", 92.68, 100.0], ["M9", 92.68, 104.0], ["M9", 92.68, 108.0], ["M9", 92.68, 112.0], ["M9", 135.88, 96.0], ["M9", 135.88, 100.0], ["M9", 135.88, 104.0], ["M9", 135.88, 108.0], ["M9", 135.88, 112.0], ["M9", 179.08, 96.0], ["M9", 179.08, 100.0], ["M9", 179.08, 104.0], ["M9", 179.08, 108.0], ["M9", 179.08, 112.0], ["M9", 222.28, 96.0], ["M9", 222.28, 100.0], ["M9", 222.28, 104.0], ["M9", 222.28, 108.0], ["M9", 222.28, 112.0]]
sources.VSS = [["M9", 24.68, 12.0], ["M9", 24.68, 16.0], ["M9", 24.68, 20.0], ["M9", 24.68, 24.0], ["M9", 24.68, 28.0], ["M9", 67.88, 12.0], ["M9", 67.88, 16.0], ["M9", 67.88, 20.0], ["M9", 67.88, 24.0], ["M9", 67.88, 28.0], ["M9", 111.08, 12.0], ["M9", 111.08, 16.0], ["M9", 111.08, 20.0], ["M9", 111.08, 24.0], ["M9", 111.08, 28.0], ["M9", 154.28, 12.0], ["M9", 154.28, 16.0], ["M9", 154.28, 20.0], ["M9", 154.28, 24.0], ["M9", 154.28, 28.0], ["M9", 197.48, 12.0], ["M9", 197.48, 16.0], ["M9", 197.48, 20.0], ["M9", 197.48, 24.0], ["M9", 197.48, 28.0], ["M9", 240.68, 12.0], ["M9", 240.68, 16.0], ["M9", 240.68, 20.0], ["M9", 240.68, 24.0], ["M9", 240.68, 28.0], ["M9", 24.68, 54.0], ["M9", 24.68, 58.0], ["M9", 24.68, 62.0], ["M9", 24.68, 66.0], ["M9", 24.68, 70.0], ["M9", 67.88, 54.0], ["M9", 67.88, 58.0], ["M9", 67.88, 62.0], ["M9", 67.88, 66.0], ["M9", 67.88, 70.0], ["M9", 111.08, 54.0], ["M9", 111.08, 58.0], ["M9", 111.08, 62.0], ["M9", 111.08, 66.0], ["M9", 111.08, 70.0], ["M9", 154.28, 54.0], ["M9", 154.28, 58.0], ["M9", 154.28, 62.0], ["M9", 154.28, 66.0], ["M9", 154.28, 70.0], ["M9", 197.48, 54.0], ["M9", 197.48, 58.0], ["M9", 197.48, 62.0], ["M9", 197.48, 66.0], ["M9", 197.48, 70.0], ["M9", 240.68, 54.0], ["M9", 240.68, 58.0], ["M9", 240.68, 62.0], ["M9", 240.68, 66.0], ["M9", 240.68, 70.0], ["M9", 24.68, 96.0], ["M9", 24.68, 100.0], ["M9", 24.68, 104.0], ["M9", 24.68, 108.0], ["M9", 24.68, 112.0], ["M9", 67.88, 96.0], ["M9", 67.88, 100.0], ["M9", 67.88, 104.0], ["M9", 67.88, 108.0], ["M9", 67.88, 112.0], ["M9", 111.08, 96.0], ["M9", 111.08, 100.0], ["M9", 111.08, 104.0], ["M9", 111.08, 108.0], ["M9", 111.08, 112.0], ["M9", 154.28, 96.0], ["M9", 154.28, 100.0], ["M9", 154.28, 104.0], ["M9", 154.28, 108.0], ["M9", 154.28, 112.0], ["M9", 197.48, 96.0], ["M9", 197.48, 100.0], ["M9", 197.48, 104.0], ["M9", 197.48, 108.0], ["M9", 197.48, 112.0], ["M9", 240.68, 96.0], ["M9", 240.68, 100.0], ["M9", 240.68, 104.0], ["M9", 240.68, 108.0], ["M9", 240.68, 112.0]]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"
