include = "signoff/plb_sweep.limits.toml"
design = "designs/plb_sweep.json"
patience = 2

[files]
synth = "build/plb_sweep/1_synth.v"
odb = "build/plb_sweep/6_final.odb"
gds = "build/plb_sweep/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/plb_sweep.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plb_sweep.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/plb_sweep.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the buses and ties the outputs low"

# Partition budgets: 60% of the period to the top's side, 40% inside
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5625]
output_ns = [0.0, 0.5625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives registered from the top's synchronizer, so the partition has no synchronizer for test_mode to bypass; the pin stays for a uniform test interface"
