# Panel partition of release 1.4: spare modules on the routed 1.2 partition
include = "signoff/tdoa_panel.limits.toml"
design = "designs/tdoa_panel.json"

[files]
synth = "build/tdoa_panel/synth.v"
def = "build/spares/tdoa_panel/final.def"
gds = "build/spares/tdoa_panel/final.gds"

# The routed 1.2 partition is the start: only the spares may differ
[frozen]
start = "build/tdoa_panel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  # the spare scan flops, two a module, tied and on no chain
  "spare_m*_sdfh_*",
]
reason = "the spare flops are new registers, each with its clock pin on its module's tie-low net; the spare gates and tie cells, the fill and the tie nets' wiring are not start items of these checks"

[[mode]]
name = "func"
sdc = ["constraints/tdoa_panel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdoa_panel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and ordered by clock leaf after the tree"

# memories of the rest of the design, for the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# drivers, loads and the ports that the specification leaves to the implementation
[[timing.port]]
name = ["axis_*", "scan_*[0]", "scan_*[1]", "scan_*[2]"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["region_en", "cfg_*", "rd_*", "pnl_reset", "scan_*[3]"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_rx_*", "ring_tx_*", "panel_index*", "scan_*[4]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_clk", "pnl_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "pnl_rst_n", "ring_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_config.u_handshake.request", "u_config.u_handshake.acknowledge", "u_status.u_clear_handshake.request", "u_status.u_clear_handshake.acknowledge", "u_status.u_copy_handshake.request", "u_status.u_copy_handshake.acknowledge"]
reason = "Gray FIFO pointers and toggle handshake requests and acknowledges, each through tdoa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_fifo.read_data", "u_fifo.read_overflow"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_handshake.held_data", "u_status.u_clear_handshake.held_data", "u_status.u_copy_handshake.held_data"]
reason = "held handshake words, taken only when the synchronized request toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "pnl_rst_n", "ring_rst_n"]
reason = "raw resets, asserted and released through tdoa_reset_sync in every domain that they reach"

# the partition's own testbench, at its ports
[[extra_bench]]
top = "tdoa_panel_tb"
files = ["tb/tdoa_panel_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=capture",
  "+test=capture +panel=3 +gaps +seed=4",
  "+test=late",
  "+test=overflow",
  "+test=saturate",
  "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
  "+test=ring +panel=3",
]
