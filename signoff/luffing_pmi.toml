# Luffing-PMI sign-off configuration

include = "signoff/luffing_pmi.limits.toml"
design = "design.json"

# A flat block of about 236,000 cells with twelve SRAMs runs past the default time-outs
patience = 3

# The flow's work folder; a trial run can point elsewhere with -D work=...
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/luffing_pmi/base/1_2_yosys.v"
odb = "$work/results/asap7/luffing_pmi/base/6_final.odb"
gds = "$work/results/asap7/luffing_pmi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luffing_pmi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luffing_pmi_shift.sdc"]

[timing]
max_slew_ns = 0.120

# Scan ports, in both modes, against the clock of their chain
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# Functional ports in scan shift keep their functional shares of the period
[[timing.port]]
name = "ce_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each level through a pmi_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_address", "u_regs.held_wdata", "u_regs.read_data"]
reason = "the access fields are held on ctrl_clk while the request is up, and the read data on clk while the acknowledge is up. Each is taken only after the other side has seen that level through its synchronizer. Across a core reset the ctrl_clk side completes no access until rst_n's synchronizer on ctrl_clk releases; the clk side drops the acknowledge at its first edge in reset, and rst_n's release passes through two ctrl_clk flops as the dropped acknowledge does, so the acknowledge then taken is the one raised when the access is performed again, and the read data has been held since it was raised"

# Resets assert asynchronously and are released through pmi_reset_sync in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
reason = "rst_n and ctrl_rst_n are asynchronous inputs, and each reaches only two-flop reset synchronizers: rst_n one on clk and one on ctrl_clk, ctrl_rst_n one on ctrl_clk"

[[allow]]
what = "constant_output"
names = ["rpt_data[0]", "rpt_data[1]", "rpt_data[2]", "rpt_data[3]", "rpt_data[4]", "rpt_data[5]", "rpt_data[6]", "rpt_data[7]"]
reason = "bits 7 to 0 are 0 in both the header and the subband beats (interface document, report link), so synthesis ties them low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement, and scan_en is 0 in functional mode"

[power]
workload = "test=workload"
