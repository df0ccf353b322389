# ============================================================================
# pbuf_cluster.toml : sign-off configuration of the cluster partition
# ============================================================================

include = "signoff/pbuf_cluster.limits.toml"
design  = "designs/pbuf_cluster.json"

# In shift the copy of scan_clk on the port_clk port is a clock of its own, in step with scan_clk
related_clocks = [["scan_clk", "scan_port_clk"]]

[files]
synth = "build/pbuf_cluster/1_synth.v"
def   = "build/pbuf_cluster/7_final.def"
gds   = "build/pbuf_cluster/7_final.gds"

# ============================================================================
# Port budgets, derived from the top's floorplan
# ============================================================================

# The egress budgets are the top's 470 ps and 550 ps plus 100 ps of the top's wiring
[[timing.port]]
name      = "egress_drop"
input_ns  = [0.020, 0.400]
output_ns = [-0.030, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "egress_*"
input_ns  = [0.020, 0.570]
output_ns = [-0.030, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

# The pointer operations cross the top to its pointer pipeline and its round-robin acceptance
[[timing.port]]
name      = "next_*"
output_ns = [-0.030, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "*"
input_ns  = [0.020, 0.400]
output_ns = [-0.030, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

# ============================================================================
# Clocks beyond the specification's
# ============================================================================

# The shift mode's copy of scan_clk on the port_clk port keeps scan_clk's limits
[[timing.clock]]
name           = "scan_port_clk"
modes          = ["shift"]
period_ns      = 10.000
uncertainty_ns = [0.010, 0.300]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pbuf_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbuf_cluster.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

[[allow]]
what   = "unread_input"
names  = ["sched_entry[15]"]
reason = "bit 15 of the schedule entry is reserved and ignored"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.read_gray_q", "u_egress.write_gray_q"]
reason = "Gray-coded egress FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["port_rst_n"]
to     = ["u_egress.u_port_reset.stage1_q", "u_egress.u_port_reset.stage2_q"]
reason = "asynchronous port reset released through its synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["port_rst_n"]
reason = "in shift test_mode holds the synchronized port reset inactive"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_egress.port_alive_q"]
reason = "alive flags of the egress FIFO sides, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.g_entry[*].entry_q"]
to     = ["u_egress.out_data_q", "u_egress.out_frame_q"]
reason = "FIFO words read only after the synchronized write pointer shows them"

# The bench holds the whole top, whose SRAMs need their models
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
