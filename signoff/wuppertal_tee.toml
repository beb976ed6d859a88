include = "signoff/wuppertal_tee.limits.toml"
design = "design.json"
patience = 3

# aclk is core_clk divided by two at the chip from the same pad
related_clocks = [["aclk", "core_clk"]]

[files]
synth = "build/wuppertal_tee/synth/synth.v"
def = "build/wuppertal_tee/final.def"
gds = "build/wuppertal_tee/final.gds"

[decks]
# The extra rules run on one core and take most of an hour at this size; a release runs without them
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan is stitched into the layout after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# Scan ports in functional mode: the chains carry no data, so a nominal budget keeps them timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Shift mode at 25 MHz: the scan ports take a quarter of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Shift mode keeps the functional budgets on the other ports
[[timing.port]]
name = ["rx0_hit_*", "rx1_hit_*"]
modes = ["shift"]
input_ns = [0.5, 4.5]

[[timing.port]]
name = ["ev_*"]
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join two clock domains in a scan chain; they pass data only in shift"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word aligned, so the byte address bits are not decoded, and the slave gives every access the same protection"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.core_open", "u_lane0.drop_gray", "u_lane0.read_gray", "u_lane0.rx_ready", "u_lane0.write_gray", "u_lane1.core_open", "u_lane1.drop_gray", "u_lane1.read_gray", "u_lane1.rx_ready", "u_lane1.write_gray"]
reason = "Gray-coded FIFO pointers and drop counters, and the lane open handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_axi.u_core_up.*", "u_out_port_reset.*"]
reason = "the control port's readies and the event port's flops see the core reset through two-flop synchronizers in aclk and in the output's clock, so both its assertion and its release reach those ports at clock edges"

[[crossing]]
scheme = "reset"
from = ["rx0_rst_n", "rx1_rst_n", "aresetn", "core_rst_n"]
to = ["u_core_reset.*", "u_axi_reset.*", "gen_engine*.u_reset.*", "u_lut_reset.*", "u_out_reset.*", "u_lane0.u_rx_reset.*", "u_lane1.u_rx_reset.*"]
reason = "each reset port clears its own domain's reset synchronizers asynchronously, and they release it through two flops in that domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.core_alive", "u_lane1.core_alive"]
reason = "the core's reset state reaches each lane's rx side through a two-flop synchronizer there"

[[crossing]]
scheme = "other"
from = ["u_lane1.*"]
to = ["scan_out"]
reason = "the last flop of a scan chain drives scan_out, which carries no data in functional mode"
