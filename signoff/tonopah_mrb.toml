# Tonopah-MRB top-level sign-off

include = "signoff/tonopah_mrb.limits.toml"
design = "designs/tonopah_mrb.json"

# Flow outputs
[files]
synth = "build/tonopah_mrb/synth/tonopah_mrb.v"
def = "build/tonopah_mrb/final/tonopah_mrb.def"
gds = "build/tonopah_mrb/orfs/results/ihp-sg13g2/tonopah_mrb/base/6_final.gds"

# Kit memories, those inside the partitions included
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Ringlet port partition, placed four times
[[macro]]
name = "ringlet_port"
lef = "build/ringlet_port/abstract/ringlet_port.lef"
gds = "build/ringlet_port/orfs/results/ihp-sg13g2/ringlet_port/base/6_final.gds"
lib = { slow = "build/ringlet_port/abstract/ringlet_port_slow.lib", typical = "build/ringlet_port/abstract/ringlet_port_typ.lib", fast = "build/ringlet_port/abstract/ringlet_port_fast.lib" }

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/tonopah_mrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tonopah_mrb_shift.sdc"]

# Port budgets beyond the locked MAC and AHB ones
[[timing.port]]
name = "port_up*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["mac*", "ahb_*", "port_up*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk_core", "hclk", "rclk*", "scan_clk", "core_rst_n", "hresetn", "rrst*", "scan_mode", "scan_en"]
driver = "sg13g2_buf_2"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_block.bus_acknowledge"]
reason = "AHB request and acknowledge toggles, each of which waits for the other before it flips again"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
to = ["u_register_block.address", "u_register_block.write", "u_register_block.wdata"]
reason = "request words held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.bus_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "read data held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_west_reset.*", "u_centre_reset.*", "u_counter_reset.*", "u_fabric_core_reset.*"]
modes = ["func"]
reason = "asserts the core side's synchronizers at once and releases on a clk_core edge; the AHB side takes it through the two-flop u_fabric_core_reset, so that it asserts there too just after an hclk edge"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.*", "u_register_block.u_bus_reset_sync.*"]
modes = ["func"]
reason = "taken through the two-flop u_fabric_reset, so that the AHB state machine, which the request registers sample, enters and leaves reset on hclk edges; the register decode takes it as data through u_bus_reset_sync on clk_core and drops a request launched after it fell"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.hreadyout", "u_ahb_slave.hresp", "u_ahb_slave.state", "u_ahb_slave.core_wait", "u_ahb_slave.phase_in_reset"]
modes = ["func"]
reason = "hresetn drives HREADYOUT high and HRESP OKAY at once, and no register samples them; the state machine is cleared only just after the hclk edge at which u_fabric_reset falls, and hresetn releases all of them at once; at the first edge after the release every input of these registers equals its reset value, because the master leaves reset on the same hresetn and can drive a transfer no sooner than that edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rrst*_n"]
to = ["u_port*.core_rst_n", "u_port*.rrst_n"]
modes = ["func"]
reason = "each partition releases its resets through its own synchronizers, which its own sign-off checks"


# AHB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave takes word transfers of any burst and protection, tells NONSEQ and SEQ from IDLE and BUSY by HTRANS bit 1, and decodes address bits 15 to 2"

# Scan lockup latches, added where a chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain changes clock tree only through a lockup latch, which holds the last bit of one tree for the half cycle of the next"

# Switch input stores, held in latch files
[[allow]]
what = "latch"
names = ["u_frame_switch.g_source*.u_buffer.u_word_file.g_word*.g_bit*.g_latch.u_latch", "u_frame_switch.g_source*.u_buffer.u_frame_file.g_word*.g_bit*.g_latch.u_latch", "u_frame_switch.g_source*.u_buffer.u_decision_file.g_word*.g_bit*.g_latch.u_latch"]
reason = "each ingress buffer keeps its words, frame fields and decisions in latch files, written one word a cycle from a flop write stage and opened by the word's clock gate in the high phase after the write"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The kit's DRC deck at the top, main rules only, as a release of over 10,000 cells runs it
# The extra rules take over an hour on this 8.21 mm2 die. Neither level's sign-off runs them (the partition's run
# also leaves them out), so the extra rules stay unchecked at both levels.
[decks]
extra_rules = false

# AHB reset bench, which cuts accesses with hresetn alone while its master resets at once
[[extra_bench]]
top = "tonopah_mrb_reset_tb"
files = ["tb/tonopah_mrb_reset_tb.sv"]
plusargs = ["+test=hresetn_cut"]

# Switch path bench: flood flags, the status crossing, a cut frame dropped at the switch, two lanes into one queue memory
[[extra_bench]]
top = "tonopah_mrb_paths_tb"
files = ["model/mrb_model_pkg.sv", "tb/mrb_bench_pkg.sv", "tb/tonopah_mrb_paths_tb.sv"]
plusargs = ["+test=flood_lanes", "+test=status", "+test=restart_drain", "+test=lane_share_ringlet0", "+test=lane_share_ringlet1"]
