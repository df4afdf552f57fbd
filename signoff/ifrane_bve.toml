include = "signoff/ifrane_bve.limits.toml"
design = "design.json"

# Tools get three times their time-out, since the block has 45,000 cells and ten SRAMs.
patience = 3

# The build folder of the flow; another may be given with -D build=FOLDER.
[vars]
build = "build/ifrane_bve"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Hold the committed LEF and Liberty views to those of a clean rebuild. make views-commit copies them into views/.
[[rebuilt]]
committed = "views/ifrane_bve.lef"
built = "$build/ifrane_bve.lef"

[[rebuilt]]
committed = "views/ifrane_bve.*.lib"
built = "$build/ifrane_bve.*.lib"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# functional mode, and scan shift with both clocks at 20 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at any corner.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/wmask0", "*.u_macro/addr1"]
reason = "the SRAM view's 0.04 ns slew limit on these pins is met by no driving cell, so they are held to the SDC's limit"

# The frame-store port registers are clocked ahead of the rest, because the port's budgets count from the clock pin
# (8.1 ns of the 12.5 ns period outside) and leave the output registers about 4 ns for clock latency, clock to
# output and the port buffer.
[[timing.offset]]
name = [
  "u_fs_port.fs_req_*", "u_fs_port.fs_rsp_ready*",
  "u_fs_port.arrival_data*", "u_fs_port.arrival_tag*", "u_fs_port.arrival_valid*",
]
reason = "the frame-store port registers are clocked early by the tree (clock_early_target) to meet the port's pin-timed budgets"

# scan, added at placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at placement"

# Clock and reset inputs, which have no budget, are driven as the other ports.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift mode the functional ports keep their drivers and loads, and have no budget.
[[timing.port]]
name = ["fs_*", "fld_*", "frame_start", "ring_in_*", "ring_out_*", "scan_en"]
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports in shift mode: 40% of the 50 ns shift period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports in functional mode: 40% of the clk period, as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# configuration copy handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "request and acknowledge of the configuration copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
to = ["u_ring.shadow"]
reason = "the holding register is loaded on the request and stays still until the synchronized acknowledge loads the shadow copy"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.ring_status"]
reason = "status is held in the clk domain and taken by the ring side only on the synchronized request"

# resets, sampled at clock edges through synchronizers that also drive the port clears
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.first_stage"]
modes = ["func"]
reason = "rst_n is sampled by the clk reset synchronizer, whose stages assert and release the domain reset and the port clear at clock edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.first_stage"]
modes = ["func"]
reason = "ring_rst_n is sampled by the ring reset synchronizer, whose stages assert and release the domain reset and the port clear at clock edges"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_ring.second_stage"]
to = ["u_ring.u_sync_ring_reset.first_stage"]
modes = ["func"]
reason = "the ring domain's own reset is synchronized into the clk domain, so that a short pin pulse is still seen there"

# Feed each supply only at the two ends of its met5 straps, where the chip's grid joins them, since met5 is the kit's
# top metal and the chip cannot reach the straps anywhere else.
[power]
# begin supply feeds, written by scripts/supply_feeds.py from the power grid; do not edit
sources.VDD = [
  ["met5", 8.620, 13.330],
  ["met5", 2796.920, 13.330],
  ["met5", 8.620, 21.760],
  ["met5", 2796.920, 21.760],
  ["met5", 8.620, 76.160],
  ["met5", 2796.920, 76.160],
  ["met5", 8.620, 130.560],
  ["met5", 2796.920, 130.560],
  ["met5", 8.620, 184.960],
  ["met5", 2796.920, 184.960],
  ["met5", 8.620, 239.360],
  ["met5", 2796.920, 239.360],
  ["met5", 8.620, 293.760],
  ["met5", 2796.920, 293.760],
  ["met5", 8.620, 348.160],
  ["met5", 2796.920, 348.160],
  ["met5", 8.620, 402.560],
  ["met5", 2796.920, 402.560],
  ["met5", 8.620, 456.960],
  ["met5", 2796.920, 456.960],
  ["met5", 8.620, 511.360],
  ["met5", 2796.920, 511.360],
  ["met5", 8.620, 565.760],
  ["met5", 2796.920, 565.760],
  ["met5", 8.620, 620.160],
  ["met5", 2796.920, 620.160],
  ["met5", 8.620, 674.560],
  ["met5", 2796.920, 674.560],
  ["met5", 8.620, 685.170],
  ["met5", 2796.920, 685.170],
  ["met5", 8.620, 728.960],
  ["met5", 2796.920, 728.960],
  ["met5", 8.620, 783.360],
  ["met5", 2796.920, 783.360],
  ["met5", 8.620, 837.760],
  ["met5", 2796.920, 837.760],
  ["met5", 8.620, 892.160],
  ["met5", 2796.920, 892.160],
  ["met5", 8.620, 946.560],
  ["met5", 2796.920, 946.560],
  ["met5", 8.620, 1000.960],
  ["met5", 2796.920, 1000.960],
  ["met5", 8.620, 1055.360],
  ["met5", 2796.920, 1055.360],
  ["met5", 8.620, 1069.030],
  ["met5", 2796.920, 1069.030],
  ["met5", 8.620, 1109.760],
  ["met5", 2796.920, 1109.760],
  ["met5", 8.620, 1164.160],
  ["met5", 2796.920, 1164.160],
  ["met5", 8.620, 1218.560],
  ["met5", 2796.920, 1218.560],
  ["met5", 8.620, 1272.960],
  ["met5", 2796.920, 1272.960],
  ["met5", 8.620, 1327.360],
  ["met5", 2796.920, 1327.360],
  ["met5", 8.620, 1381.760],
  ["met5", 2796.920, 1381.760],
  ["met5", 8.620, 1436.160],
  ["met5", 2796.920, 1436.160],
  ["met5", 8.620, 1490.560],
  ["met5", 2796.920, 1490.560],
  ["met5", 8.620, 1544.960],
  ["met5", 2796.920, 1544.960],
  ["met5", 8.620, 1599.360],
  ["met5", 2796.920, 1599.360],
  ["met5", 8.620, 1653.760],
  ["met5", 2796.920, 1653.760],
  ["met5", 8.620, 1708.160],
  ["met5", 2796.920, 1708.160],
  ["met5", 8.620, 1740.870],
  ["met5", 2796.920, 1740.870],
]
sources.VSS = [
  ["met5", 8.620, 9.930],
  ["met5", 2796.920, 9.930],
  ["met5", 8.620, 48.960],
  ["met5", 2796.920, 48.960],
  ["met5", 8.620, 103.360],
  ["met5", 2796.920, 103.360],
  ["met5", 8.620, 157.760],
  ["met5", 2796.920, 157.760],
  ["met5", 8.620, 212.160],
  ["met5", 2796.920, 212.160],
  ["met5", 8.620, 266.560],
  ["met5", 2796.920, 266.560],
  ["met5", 8.620, 320.960],
  ["met5", 2796.920, 320.960],
  ["met5", 8.620, 375.360],
  ["met5", 2796.920, 375.360],
  ["met5", 8.620, 429.760],
  ["met5", 2796.920, 429.760],
  ["met5", 8.620, 484.160],
  ["met5", 2796.920, 484.160],
  ["met5", 8.620, 538.560],
  ["met5", 2796.920, 538.560],
  ["met5", 8.620, 592.960],
  ["met5", 2796.920, 592.960],
  ["met5", 8.620, 647.360],
  ["met5", 2796.920, 647.360],
  ["met5", 8.620, 688.570],
  ["met5", 2796.920, 688.570],
  ["met5", 8.620, 701.760],
  ["met5", 2796.920, 701.760],
  ["met5", 8.620, 756.160],
  ["met5", 2796.920, 756.160],
  ["met5", 8.620, 810.560],
  ["met5", 2796.920, 810.560],
  ["met5", 8.620, 864.960],
  ["met5", 2796.920, 864.960],
  ["met5", 8.620, 919.360],
  ["met5", 2796.920, 919.360],
  ["met5", 8.620, 973.760],
  ["met5", 2796.920, 973.760],
  ["met5", 8.620, 1028.160],
  ["met5", 2796.920, 1028.160],
  ["met5", 8.620, 1065.630],
  ["met5", 2796.920, 1065.630],
  ["met5", 8.620, 1082.560],
  ["met5", 2796.920, 1082.560],
  ["met5", 8.620, 1136.960],
  ["met5", 2796.920, 1136.960],
  ["met5", 8.620, 1191.360],
  ["met5", 2796.920, 1191.360],
  ["met5", 8.620, 1245.760],
  ["met5", 2796.920, 1245.760],
  ["met5", 8.620, 1300.160],
  ["met5", 2796.920, 1300.160],
  ["met5", 8.620, 1354.560],
  ["met5", 2796.920, 1354.560],
  ["met5", 8.620, 1408.960],
  ["met5", 2796.920, 1408.960],
  ["met5", 8.620, 1463.360],
  ["met5", 2796.920, 1463.360],
  ["met5", 8.620, 1517.760],
  ["met5", 2796.920, 1517.760],
  ["met5", 8.620, 1572.160],
  ["met5", 2796.920, 1572.160],
  ["met5", 8.620, 1626.560],
  ["met5", 2796.920, 1626.560],
  ["met5", 8.620, 1680.960],
  ["met5", 2796.920, 1680.960],
  ["met5", 8.620, 1735.360],
  ["met5", 2796.920, 1735.360],
  ["met5", 8.620, 1744.270],
  ["met5", 2796.920, 1744.270],
]
# end supply feeds
