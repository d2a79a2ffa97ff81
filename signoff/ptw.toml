include = "signoff/ptw.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ptw.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# DIRECTED BENCH
# Cases at the ports that the main bench's runs do not reach; the main bench's
# files are fixed by the sign-off's locked copies.
[[extra_bench]]
top = "ptw_directed_tb"
files = ["tb/ptw_tb_pkg.sv", "tests/bench/ptw_directed_tb.sv"]
plusargs = ["+test=retry_flag_reset"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; the RTL has the ports with outputs tied low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rd_rsp_data[52]", "rd_rsp_data[53]", "rd_rsp_data[54]", "rd_rsp_data[55]", "rd_rsp_data[56]", "rd_rsp_data[57]", "rd_rsp_data[58]", "rd_rsp_data[59]", "rd_rsp_data[60]", "rd_rsp_data[61]", "rd_rsp_data[62]", "rd_rsp_data[116]", "rd_rsp_data[117]", "rd_rsp_data[118]", "rd_rsp_data[119]", "rd_rsp_data[120]", "rd_rsp_data[121]", "rd_rsp_data[122]", "rd_rsp_data[123]", "rd_rsp_data[124]", "rd_rsp_data[125]", "rd_rsp_data[126]", "rd_rsp_data[180]", "rd_rsp_data[181]", "rd_rsp_data[182]", "rd_rsp_data[183]", "rd_rsp_data[184]", "rd_rsp_data[185]", "rd_rsp_data[186]", "rd_rsp_data[187]", "rd_rsp_data[188]", "rd_rsp_data[189]", "rd_rsp_data[190]", "rd_rsp_data[244]", "rd_rsp_data[245]", "rd_rsp_data[246]", "rd_rsp_data[247]", "rd_rsp_data[248]", "rd_rsp_data[249]", "rd_rsp_data[250]", "rd_rsp_data[251]", "rd_rsp_data[252]", "rd_rsp_data[253]", "rd_rsp_data[254]"]
reason = "bits 62 to 52 of each of the four page-table entries in a read beat are ignored by the walk, as the interface specification gives the entry format"

# POWER
[power]
workload = "test=workload"

# PORTS THAT THE LOCKED LIMITS LEAVE OPEN
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lk*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mnt_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_L"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.u_node.request", "u_ring_regs.u_registers.acknowledge"]
reason = "four-phase request and acknowledge of the register ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_out", "u_ring_reset.rst_out"]
reason = "each domain's in-reset level, read by the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.u_node.header_low", "u_ring_regs.u_node.write", "u_ring_regs.u_node.write_data"]
reason = "held by the ring node while request is high, captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.u_registers.response_data", "u_ring_regs.u_registers.response_unmapped"]
reason = "held by the register block while acknowledge is high, captured after the synchronized acknowledge"
