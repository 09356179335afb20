include = ["signoff/kochab_pwc.limits.toml", "signoff/kochab_pwc.power.toml"]
design = "design.json"
# a whole run on the routed block takes longer than the stock time-outs allow
patience = 4

# the final database; -D final=PATH (without .odb) judges another, for example a routed database
# before the eco stage, in a run with --only
[vars]
final = "build/flow/results/asap7/kochab_pwc/mend/6_final"

[files]
synth = "build/flow/results/asap7/kochab_pwc/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/kochab_pwc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kochab_pwc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; functional mode holds scan_enable and scan_mode low"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slice answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words at aligned addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]"]
reason = "no register field lies in write-data bits 9 to 15 or 17 to 30 of any register"

[[allow]]
what = "unread_input"
names = ["mrd_id[3]", "mrd_id[4]"]
reason = "the slice issues memory request IDs 0 to 7, so the two upper bits of a read return's ID are always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.release_stage"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released on clk through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axil_reset_sync.release_stage"]
modes = ["func"]
reason = "the AXI4-Lite reset asserts asynchronously and is released on aclk through its synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronisers, so in the shift mode, which times capture too with scan_enable free, the resets reach the registers as test inputs that the tester holds released through shift and capture, each bounded by its set_max_delay"
