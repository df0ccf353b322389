# ============================================================================
# pbuf_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/pbuf_top.limits.toml"
design   = "designs/pbuf_top.json"
patience = 4

[files]
synth = "build/pbuf_top/1_synth.v"
def   = "build/pbuf_top/7_final.def"
gds   = "build/pbuf_top/7_final.gds"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Scan ports are the project's own, timed against their chains' clocks in the functional mode and against
# scan_clk in shift. In the functional mode they carry no data, so the outside gets 100 ps of the period there.
# The interfaces keep their functional budgets in shift too.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.020, 0.100]
output_ns = [-0.030, 0.100]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.020, 0.400]
output_ns = [-0.030, 0.400]

[[timing.port]]
name      = "egress_*"
modes     = ["shift"]
input_ns  = [0.020, 0.470]
output_ns = [-0.030, 0.550]

[[timing.port]]
name      = "mcr_*"
modes     = ["shift"]
input_ns  = [0.020, 0.500]
output_ns = [-0.030, 0.500]

[[timing.port]]
name      = "fetch_*"
modes     = ["shift"]
output_ns = [-0.030, 0.450]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.020, 5.000]
output_ns = [-0.030, 5.000]

[[timing.port]]
name      = "sched_*"
modes     = ["shift"]
input_ns  = [0.020, 0.400]
output_ns = [-0.030, 0.400]

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.020, 0.440]
output_ns = [-0.030, 0.440]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 2

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pbuf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbuf_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of this register file has the ports of a single-port RAM
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "pbuf_cluster"
lef  = "build/pbuf_cluster/pbuf_cluster.lef"
gds  = "build/pbuf_cluster/7_final.gds"
lib  = { slow = "build/pbuf_cluster/pbuf_cluster_slow.lib", typical = "build/pbuf_cluster/pbuf_cluster_typical.lib", fast = "build/pbuf_cluster/pbuf_cluster_fast.lib" }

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

# ============================================================================
# Inputs that the specification ignores
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word aligned, so the byte address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_prot[0]", "apb_prot[1]", "apb_prot[2]"]
reason = "PPROT is accepted and ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]",
          "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]",
          "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]",
          "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]",
          "apb_wdata[31]", "apb_strb[1]", "apb_strb[2]", "apb_strb[3]"]
reason = "the only writable field is SHARE[c] bits 6:0 in byte lane 0, so the other write data bits and byte strobes are ignored"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.response_toggle_q", "u_regs.u_apb_slave.request_toggle_q", "u_return.advance_ack_q", "u_return.advance_request_q", "u_return.epoch_gray_mc_q", "u_return.u_queue_bank0.read_gray_q", "u_return.u_queue_bank0.write_gray_q", "u_return.u_queue_bank1.read_gray_q", "u_return.u_queue_bank1.write_gray_q"]
reason = "APB and epoch-advance handshake toggles, the Gray-coded epoch and the return FIFO's Gray pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["mc_rst_n"]
to     = ["u_mc_reset_sync.stage1_q", "u_mc_reset_sync.stage2_q"]
reason = "the controller reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_epoch_reset_sync.stage1_q", "u_epoch_reset_sync.stage2_q"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in core_clk and one in mc_clk. The epoch's joint reset is the overlap of the mc_clk synchronizer's output and the synchronized controller reset, sampled by a two-flop synchronizer in mc_clk, so no gate combines the reset pins"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
reason = "the APB reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_regs.core_alive_q", "u_regs.u_apb_slave.pclk_alive_q", "u_regs.u_apb_slave.u_core_sync.sync_stage2_q", "u_return.core_alive_q", "u_return.mc_alive_q"]
reason = "alive flags of each side of the APB crossing and the return FIFO, and the pclk side's view of the core's flag sent back to the core, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_error_q", "u_regs.response_rdata_q"]
to     = ["u_regs.u_apb_slave.slverr_q", "u_regs.u_apb_slave.rdata_q"]
reason = "APB response words change only when the core answers a request that the pclk side sent and is waiting on, and are taken only after the synchronized response toggle shows that answer while the core is seen alive. A core reset keeps the words and changes the toggle only after the pclk side has seen the core go down, so that change is never taken as an answer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_apb_slave.request_strb_q", "u_regs.u_apb_slave.request_wdata_q", "u_regs.u_apb_slave.request_addr_q", "u_regs.u_apb_slave.request_write_q"]
to     = ["u_regs.response_error_q", "u_regs.response_rdata_q", "u_regs.share_q"]
reason = "APB request held in the pclk domain and taken only after the synchronized request toggle shows it"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["port_rst_n"]
to     = ["u_cluster*.port_rst_n"]
reason = "each port reset goes to its partition pin, where the partition's own reset synchronizer takes it; judged in the partition's sign-off"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "mc_rst_n", "presetn", "port_rst_n"]
reason = "in shift test_mode holds every synchronized reset inactive, and the synchronizer flops shift through their scan muxes"
