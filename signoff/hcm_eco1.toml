# Torbernite-HCM top level after ECO 1 (the point charge cut): sign-off configuration
include = "signoff/hcm.limits.toml"
name = "hcm_eco1"
design = "design_eco1.json"

# The routed partition's views; early sign-off in CI reads the placed partition's instead
[vars]
partition_views = "build/hcm_partition/final"

# Equivalence against the patched RTL's synthesis, and the ECO's routed top
[files]
synth = "build/hcm_eco1/synth.v"
odb = "build/hcm_eco1/6_final.odb"
gds = "build/hcm_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hcm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcm.shift.sdc"]

# The kit's SRAMs, read through the flow's copy of their abstract with antenna gate areas
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/hcm/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/hcm/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The hardened partition, placed four times
[[macro]]
name = "hcm_partition"
lef = "$partition_views/hcm_partition.lef"
gds = "build/hcm_partition/6_final.gds"
lib = { slow = "$partition_views/hcm_partition_slow.lib", typical = "$partition_views/hcm_partition_typical.lib", fast = "$partition_views/hcm_partition_fast.lib" }

# Drivers, loads and the scan port budgets

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "hit_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "point_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

# Shift mode keeps the functional budgets, which the slower clock meets easily
[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "point_*"
modes = ["shift"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10

[[timing.macro_pin]]
name = ["u_bitmap_*.u_macro/addr0*", "u_bitmap_*.u_macro/addr1*", "u_bitmap_*.u_macro/wmask0*",
        "u_charge_*.u_macro/addr0*", "u_charge_*.u_macro/addr1*", "u_charge_*.u_macro/wmask0*"]
reason = "the SRAMs' address and mask pins are characterised to 0.04 ns of input slew, which no cell drives at the slow corner; the constraints hold them to the design's 0.75 ns"

# Scan flops, their enable and the chain ports are added by the flow. The seven clk chains also
# run through the partitions' own chains, each entered through a lockup latch.
[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches seven chains on clk, through the partitions' chains, and one on pclk after global placement"

[[allow]]
what = "unread_input"
names = ["apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]",
         "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]",
         "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]",
         "apb_wdata[31]"]
reason = "no register of the register map is wider than 16 bits, so write data bits 31 to 16 are read by nothing"

[[allow]]
what = "unread_input"
names = ["hit_data[0]", "hit_data[1]"]
reason = "every lower bound of the charge code table is a multiple of 4, so the charge's two low bits decide no code"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sky130_fd_sc_hd__dlxtn_1) in front of the partitions' scan inputs, open while clk is low, so that the partitions' later clock can't take a shifted bit a cycle early"

# Resets: asserted asynchronously, released through the two-flop reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, released through u_reset_sync_core and u_reset_sync_apb"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive during the shift"

# APB bridge: request and acknowledge levels, and the core's reset state, through two-flop
# synchronizers; the held access and the answer are read only after the handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_reset_sync_core.stage_2"]
reason = "request to clk, acknowledge and the core's reset state to pclk, each through its own hcm_sync"

# The holding registers u_apb_bridge.hold_write, hold_addr and hold_wdata go by their output nets
# in the final netlist
[[crossing]]
scheme = "qualified"
from = ["register_write", "register_addr", "register_wdata"]
reason = "held from the start of the access until the request has passed u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_rdata", "u_apb_bridge.answer_slverr"]
reason = "held from the access until the acknowledge has passed u_acknowledge_sync"

# Feed points at both ends of every met5 strap, where it meets the outline (printed by
# scripts/power_sources.tcl from the floorplan)
[power]
sources.VPWR = [
    ["met5", 1.00, 2567.68],
    ["met5", 1.00, 2513.28],
    ["met5", 1.00, 2458.88],
    ["met5", 1.00, 2404.48],
    ["met5", 1.00, 2350.08],
    ["met5", 1.00, 2295.68],
    ["met5", 1.00, 2241.28],
    ["met5", 1.00, 2186.88],
    ["met5", 1.00, 2132.48],
    ["met5", 1.00, 2078.08],
    ["met5", 1.00, 2023.68],
    ["met5", 1.00, 1969.28],
    ["met5", 1.00, 1914.88],
    ["met5", 1.00, 1860.48],
    ["met5", 1.00, 1806.08],
    ["met5", 1.00, 1751.68],
    ["met5", 1.00, 1697.28],
    ["met5", 1.00, 1642.88],
    ["met5", 1.00, 1588.48],
    ["met5", 1.00, 1534.08],
    ["met5", 2429.00, 1534.08],
    ["met5", 1.00, 1479.68],
    ["met5", 2429.00, 1479.68],
    ["met5", 1.00, 1425.28],
    ["met5", 2429.00, 1425.28],
    ["met5", 1.00, 1370.88],
    ["met5", 2429.00, 1370.88],
    ["met5", 1.00, 1316.48],
    ["met5", 2429.00, 1316.48],
    ["met5", 1.00, 1262.08],
    ["met5", 2429.00, 1262.08],
    ["met5", 1.00, 1207.68],
    ["met5", 2429.00, 1207.68],
    ["met5", 1.00, 1153.28],
    ["met5", 2429.00, 1153.28],
    ["met5", 1.00, 1098.88],
    ["met5", 2429.00, 1098.88],
    ["met5", 1.00, 1044.48],
    ["met5", 2429.00, 1044.48],
    ["met5", 1.00, 990.08],
    ["met5", 2429.00, 990.08],
    ["met5", 1.00, 935.68],
    ["met5", 2429.00, 935.68],
    ["met5", 1.00, 881.28],
    ["met5", 2429.00, 881.28],
    ["met5", 1.00, 826.88],
    ["met5", 2429.00, 826.88],
    ["met5", 1.00, 772.48],
    ["met5", 2429.00, 772.48],
    ["met5", 1.00, 718.08],
    ["met5", 2429.00, 718.08],
    ["met5", 1.00, 663.68],
    ["met5", 2429.00, 663.68],
    ["met5", 1.00, 609.28],
    ["met5", 2429.00, 609.28],
    ["met5", 1.00, 554.88],
    ["met5", 2429.00, 554.88],
    ["met5", 1.00, 500.48],
    ["met5", 2429.00, 500.48],
    ["met5", 1.00, 446.08],
    ["met5", 2429.00, 446.08],
    ["met5", 1.00, 391.68],
    ["met5", 2429.00, 391.68],
    ["met5", 1.00, 337.28],
    ["met5", 2429.00, 337.28],
    ["met5", 1.00, 282.88],
    ["met5", 2429.00, 282.88],
    ["met5", 1.00, 228.48],
    ["met5", 2429.00, 228.48],
    ["met5", 1.00, 174.08],
    ["met5", 2429.00, 174.08],
    ["met5", 1.00, 119.68],
    ["met5", 2429.00, 119.68],
    ["met5", 1.00, 65.28],
    ["met5", 2429.00, 65.28],
]
sources.VGND = [
    ["met5", 1.00, 2540.48],
    ["met5", 1.00, 2486.08],
    ["met5", 1.00, 2431.68],
    ["met5", 1.00, 2377.28],
    ["met5", 1.00, 2322.88],
    ["met5", 1.00, 2268.48],
    ["met5", 1.00, 2214.08],
    ["met5", 1.00, 2159.68],
    ["met5", 1.00, 2105.28],
    ["met5", 1.00, 2050.88],
    ["met5", 1.00, 1996.48],
    ["met5", 1.00, 1942.08],
    ["met5", 1.00, 1887.68],
    ["met5", 1.00, 1833.28],
    ["met5", 1.00, 1778.88],
    ["met5", 1.00, 1724.48],
    ["met5", 1.00, 1670.08],
    ["met5", 1.00, 1615.68],
    ["met5", 1.00, 1561.28],
    ["met5", 1.00, 1506.88],
    ["met5", 2429.00, 1506.88],
    ["met5", 1.00, 1452.48],
    ["met5", 2429.00, 1452.48],
    ["met5", 1.00, 1398.08],
    ["met5", 2429.00, 1398.08],
    ["met5", 1.00, 1343.68],
    ["met5", 2429.00, 1343.68],
    ["met5", 1.00, 1289.28],
    ["met5", 2429.00, 1289.28],
    ["met5", 1.00, 1234.88],
    ["met5", 2429.00, 1234.88],
    ["met5", 1.00, 1180.48],
    ["met5", 2429.00, 1180.48],
    ["met5", 1.00, 1126.08],
    ["met5", 2429.00, 1126.08],
    ["met5", 1.00, 1071.68],
    ["met5", 2429.00, 1071.68],
    ["met5", 1.00, 1017.28],
    ["met5", 2429.00, 1017.28],
    ["met5", 1.00, 962.88],
    ["met5", 2429.00, 962.88],
    ["met5", 1.00, 908.48],
    ["met5", 2429.00, 908.48],
    ["met5", 1.00, 854.08],
    ["met5", 2429.00, 854.08],
    ["met5", 1.00, 799.68],
    ["met5", 2429.00, 799.68],
    ["met5", 1.00, 745.28],
    ["met5", 2429.00, 745.28],
    ["met5", 1.00, 690.88],
    ["met5", 2429.00, 690.88],
    ["met5", 1.00, 636.48],
    ["met5", 2429.00, 636.48],
    ["met5", 1.00, 582.08],
    ["met5", 2429.00, 582.08],
    ["met5", 1.00, 527.68],
    ["met5", 2429.00, 527.68],
    ["met5", 1.00, 473.28],
    ["met5", 2429.00, 473.28],
    ["met5", 1.00, 418.88],
    ["met5", 2429.00, 418.88],
    ["met5", 1.00, 364.48],
    ["met5", 2429.00, 364.48],
    ["met5", 1.00, 310.08],
    ["met5", 2429.00, 310.08],
    ["met5", 1.00, 255.68],
    ["met5", 2429.00, 255.68],
    ["met5", 1.00, 201.28],
    ["met5", 2429.00, 201.28],
    ["met5", 1.00, 146.88],
    ["met5", 2429.00, 146.88],
    ["met5", 1.00, 92.48],
    ["met5", 2429.00, 92.48],
    ["met5", 1.00, 38.08],
    ["met5", 2429.00, 38.08],
]
