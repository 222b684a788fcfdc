# Top level of release 1.4: spare modules on the routed 1.3 top, with the 1.4 partition
include = "signoff/tdoa_top.limits.toml"
design = "designs/tdoa_top_eco1.json"
patience = 3

[files]
synth = "build/eco1/tdoa_top/synth.v"
def = "build/spares/tdoa_top/final.def"
gds = "build/spares/tdoa_top/final.gds"

# The routed 1.3 top is the start: only the spares may differ
[frozen]
start = "build/eco1/tdoa_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  # the spare scan flops, two a module, tied and on no chain
  "spare_m*_sdfh_*",
]
reason = "the spare flops are new registers, each with its clock pin on its module's tie-low net; the spare gates and tie cells, the fill and the tie nets' wiring are not start items of these checks"

[[mode]]
name = "func"
sdc = ["constraints/tdoa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdoa_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "tdoa_panel"
lef = "build/spares/tdoa_panel/tdoa_panel.lef"
gds = "build/spares/tdoa_panel/final.gds"
lib = { slow = "build/spares/tdoa_panel/tdoa_panel_SS.lib", typical = "build/spares/tdoa_panel/tdoa_panel_TT.lib", fast = "build/spares/tdoa_panel/tdoa_panel_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and ordered by clock leaf after the tree"

# drivers, loads and the ports that the specification leaves to the implementation
[[timing.port]]
name = ["pnl*_axis_*", "bus_*", "desc_*", "rpt_*", "ring_rx_*", "ring_tx_*", "scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_clk", "pnl_clk*", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "pnl_rst_n*", "ring_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]


# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_write.request", "u_register_write.acknowledge", "u_register_copy.request", "u_register_copy.acknowledge"]
reason = "toggle requests and acknowledges of the ring's register handshakes, each through tdoa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_write.held_data", "u_register_copy.held_data"]
reason = "held handshake words, taken only when the synchronized request toggles"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "pnl_rst_n*"]
to = ["u_panel*.core_rst_n", "u_panel*.ring_rst_n", "u_panel*.pnl_rst_n"]
reason = "raw resets into the hardened partitions, which synchronize them in every domain inside; the partition's own sign-off checks that scheme"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "raw resets, asserted and released through tdoa_reset_sync in every domain of the top that they reach"
