include = ["signoff/plb_top.limits.toml", "signoff/plb_top.bumps.toml"]
design = "designs/plb_top.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/plb_top/1_synth.v"
odb = "build/plb_top/$stage.odb"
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
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port's address is a byte address of 32-bit registers, so its two low bits are ignored, as the interface specification states"

[[allow]]
what = "latch"
names = ["scan_lockup_27", "scan_lockup_27_out"]
reason = "DLLx1 lockup latches of the last chain: one on clk between the clk flops and the cfg_clk flops that end the chain, one on cfg_clk between those flops and scan_out[27], whose budget counts from clk; both clocks come from one tester clock in shift mode"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through the two-stage plb_reset_sync of its own domain; rst_n also through u_rst_at_cfg_sync on cfg_clk, which tells the register port's cfg_clk side that the clk domain is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives each reset directly and holds it through shifting"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_sweep*.scan_in"]
modes = ["func", "mbist"]
reason = "the top's scan inputs that feed the partitions' chains reach only scan flops' SI pins, which their multiplexers ignore while scan_en is low in func and mbist; both modes' constraints declare the scan_in paths false"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xreq_reg"]
reason = "register-port request, from the cfg_clk state machine into the two-stage u_xreq_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xack_reg"]
reason = "register-port acknowledge, from clk into the two-stage u_xack_sync on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.we_q_reg", "u_regs.addr_q[*]_reg", "u_regs.wdata_q[*]_reg"]
reason = "write enable, address and data are held from before xreq rises until the synchronized request has been used"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold[*]_reg"]
reason = "read data is held from before xack rises until the cfg_clk side has loaded cfg_rdata on the synchronized acknowledge"
