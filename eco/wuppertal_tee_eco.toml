include = "signoff/wuppertal_tee.limits.toml"
# OUT_STALLS change, made as an ECO on the release 1.1 layout: the patched copy of the
# sources and the patched layout, held to the released layout where the change leaves it
design = "eco/design.json"
patience = 3

# aclk is core_clk divided by two at the chip from the same pad
related_clocks = [["aclk", "core_clk"]]

[files]
synth = "build/wuppertal_tee_eco/synth/synth.v"
def = "build/wuppertal_tee_eco/final.def"
gds = "build/wuppertal_tee_eco/final.gds"

# The released layout: its ports, pins and outline stay, and so does every released cell
# that the change keeps. The except list is written by eco/frozen_except.py from the
# netlist patch: the released cells that the patch removes.
[frozen]
start = "build/wuppertal_tee/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_33961_",
  "_35329_",
  "_36064_",
  "_36069_",
  "_36229_",
  "_36282_",
  "_36287_",
  "_36296_",
  "_36300_",
  "_36316_",
  "_36317_",
  "_39606_",
  "_39624_",
  "_39826_",
  "_39832_",
  "_40389_",
  "_40414_",
  "_40683_",
  "_40684_",
  "_40685_",
  "_40686_",
  "_40687_",
  "_40688_",
  "_40689_",
  "_40690_",
  "_40691_",
  "_40692_",
  "_40693_",
  "_40694_",
  "_40695_",
  "_40696_",
  "_40697_",
  "_40821_",
  "_40901_",
  "_40902_",
  "_40903_",
  "_40904_",
  "_40905_",
  "_40906_",
  "_40907_",
  "_40968_",
  "_44536_",
  "_44887_",
  "_44888_",
  "_44889_",
  "_44890_",
  "_44898_",
  "_44900_",
  "_44928_",
  "_48286_",
  "_48287_",
  "_48288_",
  "_48289_",
  "_48290_",
  "_48304_",
  "_48305_",
  "_48306_",
  "_48307_",
  "_48308_",
  "_48309_",
  "_48310_",
  "_48322_",
  "_48323_",
  "_48324_",
  "_48325_",
  "_48326_",
  "_48327_",
  "_48328_",
  "_48329_",
  "_48330_",
  "_48333_",
  "_48334_",
  "_48335_",
  "_48336_",
  "_48337_",
  "_48338_",
  "_49892_",
  "_49893_",
  "_49894_",
  "_49895_",
  "_49896_",
  "_49897_",
  "_49898_",
  "_49903_",
  "_49904_",
  "_49905_",
  "_49906_",
  "_49907_",
  "_49908_",
  "_49909_",
  "_49910_",
  "_49918_",
  "_50203_",
  "_50204_",
  "_50205_",
  "_50206_",
  "_50207_",
  "_50208_",
  "_50209_",
  "_50210_",
  "_50211_",
  "_50212_",
  "_50213_",
  "_50214_",
  "_50700_",
  "_50702_",
  "_50703_",
  "_50704_",
  "_50705_",
  "_50706_",
  "_50707_",
  "_50708_",
  "_50709_",
  "_50710_",
  "_50711_",
  "_50715_",
  "_50716_",
  "_50717_",
  "_50718_",
  "_50721_",
  "_50722_",
  "_50723_",
  "_50724_",
  "_50725_",
  "_50726_",
  "_50727_",
  "_50728_",
  "_50739_",
  "_50740_",
  "_50741_",
  "_50742_",
  "_50743_",
  "_50768_",
  "_50769_",
  "_50770_",
  "_50771_",
  "_50772_",
  "_50773_",
  "_50774_",
  "_50775_",
  "_50790_",
  "_50791_",
  "_50792_",
  "_50824_",
  "_50825_",
  "_50826_",
  "_50827_",
  "_50842_",
  "_50843_",
  "_50844_",
  "_50845_",
  "_51399_",
  "_51400_",
  "_51401_",
  "_51402_",
  "_51898_",
  "_51899_",
  "_51900_",
  "_51903_",
  "_51904_",
  "_51905_",
  "_51906_",
  "_51907_",
  "_51908_",
  "_51909_",
  "_51914_",
  "_51915_",
  "_52548_",
  "_52549_",
  "load_slew51862",
  "load_slew51863",
  "load_slew51864",
  "load_slew51865",
  "load_slew51866",
  "load_slew51867",
  "load_slew51868",
  "load_slew51970",
  "rebuffer14525",
  "rebuffer14526",
  "rebuffer14527",
  "rebuffer15131",
  "rebuffer15132",
  "rebuffer15133",
  "rebuffer15134",
  "rebuffer15148",
  "rebuffer16117",
  "rebuffer16118",
  "rebuffer16119",
  "rebuffer16120",
  "rebuffer16121",
  "rebuffer16123",
  "rebuffer16124",
  "rebuffer16125",
  "rebuffer16126",
  "rebuffer16127",
  "rebuffer16751",
  "rebuffer16753",
  "rebuffer16754",
  "rebuffer16755",
  "rebuffer24757",
  "rebuffer27187",
  "rebuffer27531",
  "rebuffer27829",
  "rebuffer28693",
  "rebuffer36813",
]
reason = "the patch removes released logic that the change leaves without loads"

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
scheme = "reset"
from = ["rx0_rst_n", "rx1_rst_n", "aresetn", "core_rst_n"]
reason = "each reset port is asserted asynchronously and released through a two-flop synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.core_alive", "u_lane1.core_alive"]
reason = "the core's reset state reaches each lane's rx side through a two-flop synchronizer there"

[[crossing]]
scheme = "other"
from = ["u_lane1.*"]
to = ["scan_out"]
reason = "the last flop of a scan chain drives scan_out, which carries no data in functional mode"
