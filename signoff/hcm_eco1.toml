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

# The ECO starts at release 1.0's routed top and keeps its ports, pins, pin order, outline, the
# place of every cell and its clock trees. Fill cells are not judged.
[frozen]
start = "build/hcm/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The cells removed are release 1.0's gates and buffers that fed only the cones which the ECO \
replaces (point_data, point_valid, u_merger.spare_point, u_merger.spare_point_valid, \
u_apb_bridge.answer_rdata and answer_slverr), swept once they had no load; the list is the first \
run's, in the record of run R11. The clock sinks added are the 56 new flops (charge_min, \
u_registers.points_cut, count_point_cut and register_wdata[15:9]), each on the clock net of a \
release flop beside it in the same clock domain."""
except = [
    # removed: swept cells of the replaced cones
    "_30632_", "_30638_", "_30639_", "_30641_", "_30642_", "_30646_", "_30647_", "_30648_",
    "_30649_", "_30659_", "_30664_", "_30665_", "_30668_", "_30669_", "_30671_", "_30672_",
    "_30673_", "_30675_", "_30676_", "_30684_", "_30685_", "_30686_", "_30687_", "_30690_",
    "_30691_", "_30694_", "_30695_", "_30696_", "_30697_", "_30698_", "_30699_", "_30702_",
    "_30707_", "_30708_", "_30709_", "_30710_", "_30711_", "_30712_", "_30715_", "_30718_",
    "_30719_", "_30721_", "_30722_", "_30723_", "_30724_", "_30727_", "_30728_", "_30731_",
    "_30732_", "_30733_", "_30734_", "_30735_", "_30736_", "_30737_", "_30740_", "_30743_",
    "_30744_", "_30745_", "_30746_", "_30747_", "_30748_", "_30751_", "_30754_", "_30755_",
    "_30756_", "_30757_", "_30758_", "_30759_", "_30760_", "_30761_", "_30763_", "_30765_",
    "_30766_", "_30768_", "_30769_", "_30770_", "_30771_", "_30772_", "_30773_", "_30774_",
    "_30775_", "_30776_", "_30777_", "_30778_", "_30784_", "_30789_", "_30790_", "_30793_",
    "_30795_", "_30798_", "_30800_", "_30802_", "_30804_", "_30807_", "_30810_", "_30811_",
    "_30812_", "_30813_", "_30814_", "_30815_", "_30818_", "_30821_", "_30822_", "_30823_",
    "_30824_", "_30826_", "_30827_", "_30829_", "_30830_", "_30831_", "_30832_", "_30833_",
    "_30834_", "_30835_", "_30836_", "_30837_", "_30838_", "_30839_", "_30842_", "_30845_",
    "_30846_", "_30847_", "_30848_", "_30849_", "_30850_", "_30853_", "_30856_", "_30857_",
    "_30858_", "_30859_", "_30860_", "_30861_", "_30864_", "_30867_", "_30868_", "_30869_",
    "_30870_", "_30871_", "_30872_", "_30875_", "_30878_", "_30879_", "_30880_", "_30881_",
    "_30882_", "_30883_", "_30886_", "_30889_", "_30890_", "_30891_", "_30892_", "_30893_",
    "_30894_", "_30897_", "_30900_", "_30901_", "_30902_", "_30903_", "_30904_", "_30905_",
    "_30914_", "_30915_", "_30916_", "_30918_", "_30919_", "_30922_", "_30923_", "_30924_",
    "_30925_", "_30926_", "_30927_", "_30930_", "_30933_", "_30934_", "_30935_", "_30936_",
    "_30937_", "_30938_", "_30940_", "_30941_", "_30944_", "_30945_", "_30946_", "_30947_",
    "_30948_", "_30949_", "_30950_", "_30951_", "_30954_", "_30956_", "_30957_", "_30958_",
    "_30959_", "_30960_", "_30961_", "_30962_", "_30963_", "_30966_", "_30967_", "_30970_",
    "_30971_", "_30972_", "_30973_", "_30974_", "_30975_", "_30976_", "_30977_", "_30979_",
    "_30981_", "_30982_", "_30983_", "_30984_", "_30985_", "_30986_", "_30987_", "_30988_",
    "_30989_", "_30990_", "_30991_", "_30993_", "_30996_", "_30997_", "_30998_", "_30999_",
    "_31000_", "_31001_", "_31002_", "_31003_", "_31005_", "_31007_", "_31008_", "_31009_",
    "_31010_", "_31011_", "_31012_", "_31013_", "_31014_", "_31015_", "_31019_", "_31022_",
    "_31023_", "_31024_", "_31025_", "_31026_", "_31027_", "_31028_", "_31029_", "_31033_",
    "_31034_", "_31035_", "_31036_", "_31037_", "_31038_", "_31039_", "_31040_", "_31041_",
    "_38518_", "_38519_", "_38520_", "_38521_", "_38522_", "_38523_", "_38527_", "_38528_",
    "_38531_", "_38532_", "_38533_", "_38534_", "_38535_", "_38536_", "_38537_", "_38538_",
    "_38539_", "_38540_", "_38541_", "_38542_", "_38543_", "_38544_", "_38545_", "_38546_",
    "_38547_", "_38548_", "_38549_", "_38550_", "_38551_", "_38552_", "_38553_", "_38555_",
    "_38557_", "_38558_", "_38559_", "_38560_", "_38561_", "_38562_", "_38563_", "_38564_",
    "_38565_", "_38566_", "_38567_", "_38568_", "_38569_", "_38570_", "_38573_", "_38574_",
    "_38575_", "_38576_", "_38577_", "_38578_", "_38579_", "_38580_", "_38581_", "_38582_",
    "_38583_", "_38584_", "_38585_", "_38586_", "_38587_", "_38588_", "_38589_", "_38590_",
    "_38591_", "_38592_", "_38593_", "_38594_", "_38595_", "_38596_", "_38597_", "_38599_",
    "_38601_", "_38602_", "_38603_", "_38604_", "_38605_", "_38606_", "_38607_", "_38608_",
    "_38609_", "_38610_", "_38611_", "_38612_", "_38613_", "_38614_", "_38617_", "_38618_",
    "_38619_", "_38620_", "_38621_", "_38622_", "_38623_", "_38624_", "_38625_", "_38626_",
    "_38627_", "_38628_", "_38629_", "_38630_", "_38631_", "_38632_", "_38633_", "_38634_",
    "_38635_", "_38636_", "_38637_", "_38638_", "_38639_", "_38640_", "_38641_", "_38643_",
    "_38645_", "_38646_", "_38647_", "_38648_", "_38649_", "_38650_", "_38651_", "_38652_",
    "_38653_", "_38654_", "_38655_", "_38656_", "_38657_", "_38658_", "_38661_", "_38662_",
    "_38663_", "_38664_", "_38665_", "_38666_", "_38667_", "_38668_", "_38669_", "_38670_",
    "_38671_", "_38672_", "_38673_", "_38674_", "_38675_", "_38676_", "_38677_", "_38678_",
    "_38679_", "_38680_", "_38681_", "_38682_", "_38683_", "_38684_", "_38685_", "_38687_",
    "_38689_", "_38690_", "_38691_", "_38692_", "_38693_", "_38694_", "_38695_", "_38696_",
    "_38697_", "_38698_", "_38699_", "_38700_", "_38701_", "_38702_", "_38705_", "_38706_",
    "_38707_", "_38708_", "_38709_", "_38710_", "_38711_", "_38712_", "_38713_", "_38714_",
    "_38715_", "_38716_", "_38717_", "_38718_", "_38719_", "_38720_", "_38721_", "_38722_",
    "_38723_", "_38724_", "_38725_", "_38726_", "_38727_", "_38728_", "_38729_", "_38731_",
    "_38733_", "_38734_", "_38735_", "_38736_", "_38737_", "_38738_", "_38739_", "_38740_",
    "_38741_", "_38742_", "_38743_", "_38744_", "_38745_", "_38746_", "_38749_", "_38750_",
    "_38751_", "_38752_", "_38753_", "_38754_", "_38755_", "_38756_", "_38757_", "_38758_",
    "_38759_", "_38760_", "_38761_", "_38762_", "_38763_", "_38764_", "_38765_", "_38766_",
    "_38767_", "_38768_", "_38769_", "_38770_", "_38771_", "_38772_", "_38773_", "_38774_",
    "_38775_", "_38776_", "_38777_", "_38778_", "_38779_", "_38780_", "_38781_", "_38782_",
    "_38783_", "_38784_", "_38785_", "_38786_", "_38787_", "_38788_", "_38789_", "_38790_",
    "_38791_", "_38792_", "_38793_", "_38794_", "_38795_", "_38796_", "_38797_", "_38798_",
    "_38799_", "_38800_", "_38801_", "_38802_", "_38804_", "_38805_", "_38806_", "_38807_",
    "_38808_", "_38809_", "_38810_", "_38811_", "_38815_", "_38816_", "_38817_", "_38818_",
    "_38819_", "_38820_", "_38821_", "_38822_", "_38823_", "_38824_", "_38826_", "_38827_",
    "_38828_", "_38829_", "_38830_", "_38831_", "_38832_", "_38833_", "_38834_", "_38835_",
    "_38836_", "_38838_", "_38839_", "_38840_", "_38841_", "_38843_", "_38844_", "_38845_",
    "_38846_", "_38847_", "_38848_", "_38849_", "_38850_", "_38851_", "_38852_", "_38853_",
    "_38854_", "_38856_", "_38857_", "_38858_", "_38859_", "_38861_", "_38862_", "_38863_",
    "_38864_", "_38866_", "_38867_", "_38868_", "_38869_", "_38870_", "_38871_", "_38872_",
    "_38873_", "_38874_", "_38875_", "_38877_", "_38878_", "_38879_", "_38880_", "_38881_",
    "_38882_", "_38883_", "_38885_", "_38886_", "_38887_", "_38888_", "_38889_", "_38890_",
    "_38891_", "_38892_", "_38893_", "_38894_", "_38895_", "_38896_", "_38897_", "_38898_",
    "_38899_", "_38900_", "_38901_", "_38902_", "_38903_", "_38904_", "_38905_", "_38906_",
    "_38907_", "_38908_", "_38909_", "_42396_", "_42474_", "_42477_", "_42478_", "_42479_",
    "_42480_", "_42481_", "_43268_", "_43269_", "_43270_", "_43271_", "_43272_", "_43273_",
    "_43274_", "_43275_", "_43276_", "_43277_", "_43909_", "_43910_", "_43911_", "_43912_",
    "_43913_", "_43914_", "_43915_", "_43916_", "_43917_", "load_slew22169", "place14171",
    "place14172", "place14173", "place14174", "place14232", "place14279", "place14280",
    "place14281", "place14282", "place14283", "place14284", "place14285", "place14286",
    "place14287", "place14432", "place14433", "place14434", "place14545", "place14546",
    "place14639", "place14640", "place14641", "place14642", "place14643", "place14644",
    "place14726", "place14871", "place14872", "place14873", "place14874", "place14932",
    "place14933", "place14934", "place14935", "place14936", "place14937", "place14938",
    "place14939", "place14940", "place14943", "place14944", "place14945", "place14946",
    "place14947", "place14948", "place14949", "place14950", "place14951", "place14952",
    "place14953", "place14954", "place14955", "place14956", "place14957", "place14958",
    "place14959", "place14960", "place14961", "place14962", "place14963", "place14964",
    "place14965", "place14967", "place14968", "place15840", "place15863", "place15864",
    "place15865", "place15866", "place15982", "place15983", "place15984", "place15985",
    "place15986", "place15987", "place15988", "place15989", "place15994", "place15995",
    "place15996", "place15997", "place16459", "place16462", "place16640", "place16680",
    "place17166", "place17178", "place17197", "place17198", "place17230", "place17362",
    "place17365", "place17366", "place17913", "place17915", "place17916", "place17919",
    "place17920", "place17921", "place17924", "place17925", "place17926", "place17927",
    "place17928", "place17929", "place17931", "place17932", "place17933", "place17934",
    "place17935", "place17937", "place17939", "place17941", "place17942", "place17943", "wire19379",
    "wire19380", "wire19439", "wire22144", "wire22145", "wire22146", "wire22152", "wire22153",
    "wire22168", "wire22173", "wire22174", "wire22175", "wire22176", "wire22183", "wire22190",
    "wire22191", "wire22192", "wire22193", "wire22194", "wire22195", "wire22356",
    # added: clock sinks of the new flops
    "charge_min[0]$_DFFE_PN0P_", "charge_min[1]$_DFFE_PN0P_", "charge_min[2]$_DFFE_PN0P_",
    "charge_min[3]$_DFFE_PN0P_", "charge_min[4]$_DFFE_PN0P_", "charge_min[5]$_DFFE_PN0P_",
    "charge_min[6]$_DFFE_PN0P_", "charge_min[7]$_DFFE_PN0P_", "charge_min[8]$_DFFE_PN0P_",
    "charge_min[9]$_DFFE_PN0P_", "charge_min[10]$_DFFE_PN0P_", "charge_min[11]$_DFFE_PN0P_",
    "charge_min[12]$_DFFE_PN0P_", "charge_min[13]$_DFFE_PN0P_", "charge_min[14]$_DFFE_PN0P_",
    "charge_min[15]$_DFFE_PN0P_", "count_point_cut$_DFF_PN0_", "register_wdata[9]$_DFFE_PP_",
    "register_wdata[10]$_DFFE_PP_", "register_wdata[11]$_DFFE_PP_", "register_wdata[12]$_DFFE_PP_",
    "register_wdata[13]$_DFFE_PP_", "register_wdata[14]$_DFFE_PP_", "register_wdata[15]$_DFFE_PP_",
    "u_registers.points_cut[0]$_DFFE_PN0P_", "u_registers.points_cut[1]$_DFFE_PN0P_",
    "u_registers.points_cut[2]$_DFFE_PN0P_", "u_registers.points_cut[3]$_DFFE_PN0P_",
    "u_registers.points_cut[4]$_DFFE_PN0P_", "u_registers.points_cut[5]$_DFFE_PN0P_",
    "u_registers.points_cut[6]$_DFFE_PN0P_", "u_registers.points_cut[7]$_DFFE_PN0P_",
    "u_registers.points_cut[8]$_DFFE_PN0P_", "u_registers.points_cut[9]$_DFFE_PN0P_",
    "u_registers.points_cut[10]$_DFFE_PN0P_", "u_registers.points_cut[11]$_DFFE_PN0P_",
    "u_registers.points_cut[12]$_DFFE_PN0P_", "u_registers.points_cut[13]$_DFFE_PN0P_",
    "u_registers.points_cut[14]$_DFFE_PN0P_", "u_registers.points_cut[15]$_DFFE_PN0P_",
    "u_registers.points_cut[16]$_DFFE_PN0P_", "u_registers.points_cut[17]$_DFFE_PN0P_",
    "u_registers.points_cut[18]$_DFFE_PN0P_", "u_registers.points_cut[19]$_DFFE_PN0P_",
    "u_registers.points_cut[20]$_DFFE_PN0P_", "u_registers.points_cut[21]$_DFFE_PN0P_",
    "u_registers.points_cut[22]$_DFFE_PN0P_", "u_registers.points_cut[23]$_DFFE_PN0P_",
    "u_registers.points_cut[24]$_DFFE_PN0P_", "u_registers.points_cut[25]$_DFFE_PN0P_",
    "u_registers.points_cut[26]$_DFFE_PN0P_", "u_registers.points_cut[27]$_DFFE_PN0P_",
    "u_registers.points_cut[28]$_DFFE_PN0P_", "u_registers.points_cut[29]$_DFFE_PN0P_",
    "u_registers.points_cut[30]$_DFFE_PN0P_", "u_registers.points_cut[31]$_DFFE_PN0P_",
]

# The ECO's own targets. No release cell may move. The netlist comparison gives 1,194 cone cells
# and 56 flops; the ceiling on added cells doubles those 1,250 for the repair's buffers. The
# patch stage of the first run routed 4,075 nets again before detailed routing; the ceiling on
# rerouted nets doubles that for the wires that detailed routing moves beside them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "nets_rerouted"
max = 8000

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
