include = "signoff/plb_top.limits.toml"
design = "designs/plb_top.json"
patience = 4

[files]
synth = "build/plb_top/1_synth.v"
odb = "build/plb_top/6_final.odb"
gds = "build/plb_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "plb_sweep"
lef = "build/plb_sweep/views/plb_sweep.lef"
gds = "build/plb_sweep/6_final.gds"
lib = { slow = "build/plb_sweep/views/plb_sweep_SS.lib", typical = "build/plb_sweep/views/plb_sweep_TT.lib", fast = "build/plb_sweep/views/plb_sweep_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/plb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plb_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/plb_top.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the buses and ties the outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_27"]
reason = "DLLx1 lockup latch between the clk chain and the cfg_clk flops that end it, both clocked by one tester clock in shift mode"
