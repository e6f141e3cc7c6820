# Ringlet port partition sign-off

include = "signoff/ringlet_port.limits.toml"
design = "designs/ringlet_port.json"

# Flow outputs
[files]
synth = "build/ringlet_port/synth/ringlet_port.v"
def = "build/ringlet_port/final/ringlet_port.def"
gds = "build/ringlet_port/orfs/results/ihp-sg13g2/ringlet_port/base/6_final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's topology tables, which the top-level bench that tests the partition also simulates
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/ringlet_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ringlet_port_shift.sdc"]

# Port budgets, derived from the top's in the constraints
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ing_*", "egr_*", "cfg_*", "evt_*", "port_up", "port_wrap", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ing_*", "egr_*", "cfg_*", "evt_*", "port_up", "port_wrap"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk_core", "rclk", "core_rst_n", "rrst_n", "scan_mode", "scan_en"]
driver = "sg13g2_buf_2"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_pointer_gray", "u_rx_fifo.read_pointer_gray", "u_tx_fifo.write_pointer_gray",
        "u_tx_fifo.read_pointer_gray", "u_rx_status_fifo.write_pointer_gray", "u_rx_status_fifo.read_pointer_gray",
        "u_drop_events.crc_count_gray", "u_drop_events.length_count_gray"]
reason = "Gray-coded FIFO pointers and drop counts, of which one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_stop_detect.rclk_toggle", "u_status_sync.publish_toggle"]
reason = "stop detector and MAC status toggles, which change at most once in three ringlet cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_ctrl.rclk_run"]
reason = "the controller's request for the ringlet-side resets, taken on an rclk edge through a two-flop synchronizer so that the MAC outputs change only on rclk edges"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.status_hold"]
to = ["u_status_sync.fair_rate", "u_status_sync.wrap"]
reason = "MAC status held for three ringlet cycles and taken on a change of the synchronized publish toggle"

[[crossing]]
scheme = "qualified"
from = ["u_rx_status_fifo.status_bits"]
reason = "frame status bits, read only once the Gray write pointer that covers them has crossed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "enters the core side's reset synchronizer alone, which asserts at once and releases on a clk_core edge; the ringlet side sees the core reset only through the controller's request, which crosses on an rclk edge"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_toggle_reset.*", "u_mac_reset.*"]
modes = ["func"]
reason = "clears the stop detector's toggle and the MAC-facing registers at once through u_toggle_reset, and only the pins and a synchronizer read them; the rest of the ringlet side takes rrst_n through the two-flop u_mac_reset, so its assertion too arrives just after an rclk edge"


# Inputs that the design reads in part or not at all
[[allow]]
what = "unread_input"
names = ["mac_rx_bvalid", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
         "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the frame length sets the valid bytes of a received word, and no port register is wider than 17 bits"

# Scan lockup latches, added where a chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain changes clock tree only through a lockup latch, which holds the last bit of one tree for the half cycle of the next"

# Latch files, written one word at a time behind a flop write stage and opened by a word clock gate
[[allow]]
what = "latch"
names = ["u_egress.g_lane*.u_lane.u_buffer.g_word*.g_bit*.g_latch.u_latch"]
reason = "each egress lane holds its ring of five words in a latch file, which the lane writes one word per cycle and reads from the cycle after"

[[allow]]
what = "latch"
names = ["u_config.g_context*.g_field*.g_bit*.g_stored.u_latch"]
reason = "the meter settings are latches written by one configuration write at a time and read by the meters from the cycle after"

[[allow]]
what = "latch"
names = ["u_rx_check.u_queue.g_word*.g_bit*.g_latch.u_latch"]
reason = "the receive check queues its header words in a latch file, written one word per cycle and read from the cycle after"

[[allow]]
what = "latch"
names = ["u_ingress.u_queue.g_word*.g_bit*.g_latch.u_latch"]
reason = "the ingress word queue is a latch file, written one word per cycle and read from the cycle after"

[[allow]]
what = "latch"
names = ["u_mac_tx.u_buffer.g_word*.g_bit*.g_latch.u_latch"]
reason = "the MAC transmit prefetch slots are a latch file, written one word per cycle and read from the cycle after"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The kit's DRC deck, main rules only, as a release of over 10,000 cells runs it
# With the extra rules the deck ran for over 50 minutes on this layout without ending.
[decks]
extra_rules = false

# Partition bench, which drives ing_stall itself to fill the receive path, as the top-level bench cannot
[[extra_bench]]
top = "ringlet_port_tb"
files = ["model/mrb_model_pkg.sv", "tb/mrb_bench_pkg.sv", "tb/ringlet_port_tb.sv"]
plusargs = ["+test=rx_fill", "+test=egress_rollback", "+test=lane_share", "+test=reset_cut", "+test=scan_capture",
            "+test=shaper_zero_rate", "+test=refused_rate", "+test=mac_reset_window"]

# Top path bench, with the rest of the top's RTL: flood flags, the status crossing, a cut frame dropped at the switch, two lanes into one queue memory
[[extra_bench]]
top = "tonopah_mrb_paths_tb"
files = ["rtl/common/sram_1p_256x32.v", "rtl/top/ahb_slave.v", "rtl/top/config_relay.v", "rtl/top/egress_arbiter.v",
         "rtl/top/event_counters.v", "rtl/top/forwarding_engine.v", "rtl/top/frame_switch.v", "rtl/top/ingress_buffer.v",
         "rtl/top/register_block.v", "rtl/top/tonopah_mrb.v",
         "model/mrb_model_pkg.sv", "tb/mrb_bench_pkg.sv", "tb/tonopah_mrb_paths_tb.sv"]
plusargs = ["+test=flood_lanes", "+test=status", "+test=restart_drain", "+test=lane_share_ringlet0", "+test=lane_share_ringlet1"]
