# ilkn_rx release 1.1: the functional ECO of release 1.0's routed layout
include = "signoff/ilkn_rx.limits.toml"
name = "ilkn_rx_eco1"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/ilkn_rx.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# macros with our own models
# The kit's register-file views carry a placeholder internal power of about
# 5.5 mW each. The specification counts each macro at 1.5 mW in the power
# and IR-drop analysis, so sign-off reads a copy of each view without its
# internal power groups (timing unchanged, made by make macro-views) and
# adds the 1.5 mW below.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { typical = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

[power]
mode = "func"
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are 32 bits wide and every register is word aligned, so the two low address bits are ignored, as the interface specification states"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_rx_n", "rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each domain's reset clears the first flop of its own two-flop reset synchronizer asynchronously; the second flop is plain, so the logic and the clock gates see the reset change only at clock edges"

[[crossing]]
scheme = "other"
from = ["rst_rx_n", "rst_core_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed and the ports drive the resets, so scan controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush_ctrl.rx_request", "u_flush_ctrl.core_request", "u_flush_ctrl.u_rx_request_sync.sync_stage[1]", "u_flush_ctrl.u_core_request_sync.sync_stage[1]"]
reason = "flush requests and their echoes are levels that last many destination cycles, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_ptr_tx.ptr_wr_gray", "u_fifo_rd.ptr_rd_gray", "u_fifo_rd.read_ptr_gray"]
reason = "Gray pointers: the commit pointer FIFO's write and read pointers and the FIFO read pointer move one bit per source edge, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_commit_ptr_tx.ptr_words"]
to = ["u_fifo_rd.commit_ptr"]
reason = "pointer words of the commit pointer FIFO: clk_core loads a word only once the synchronized write pointer has passed it, and clk_rx rewrites it only after the synchronized read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_toggle", "u_apb_rx_regs.ack_toggle", "u_rx_reset_sync.released"]
reason = "APB request and acknowledge toggles, and the clk_rx reset seen by the APB side, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_address", "u_apb_regs.req_write", "u_apb_regs.req_data"]
reason = "held APB request: loaded with the request toggle and stable until the acknowledge returns; clk_rx reads it only after synchronizing the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_rx_regs.ack_data", "u_apb_rx_regs.ack_high", "u_apb_rx_regs.ack_error"]
reason = "held APB answer: loaded at the edge that flips the acknowledge toggle and stable until the next request, which pclk sends only after synchronizing the toggle"


# faults of the own checks, planted in the ECO layout
[[fault]]
name = "clock_sink_far"
build = "make -f Makefile -f tests/faults/faults.mk fault-clock-sink LAYOUT=build/eco/layout"
command = "make eco-check-clock-report"
says = "clk_core ss: skew"
needs = ["build/eco/layout/8_route.odb"]

[[fault]]
name = "clock_buffer_removed"
build = "make -f Makefile -f tests/faults/faults.mk fault-clock-buffer LAYOUT=build/eco/layout"
command = "make eco-check-clock-report"
says = "sinks reached by no clock"
needs = ["build/eco/layout/8_route.odb"]

[[fault]]
name = "hold_buffers_repeated"
build = "make -f Makefile -f tests/faults/faults.mk fault-hold-buffers LAYOUT=build/eco/layout"
command = "make eco-check-hold-buffer-area"
says = "hold_buffer_area: FAIL"
needs = ["build/eco/layout/8_route.odb"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/slvt_buffers.py --def build/eco/layout/final.def --out build/eco/layout/final.def"
command = "make eco-check-vt-share"
says = "vt_share: FAIL"
needs = ["build/eco/layout/final.def"]

[[fault]]
name = "m7_wires_in_band"
build = "python3 tests/faults/m7_band.py --fault wires --def build/eco/layout/final.def --out build/eco/layout/final.def"
command = "make eco-check-m7-reservation"
says = "tracks inside the reserved channels carry block metal"
needs = ["build/eco/layout/final.def"]

[[fault]]
name = "m7_band_narrow"
build = "python3 tests/faults/m7_band.py --fault narrow --def build/eco/layout/final.def --out build/eco/layout/final.def"
command = "make eco-check-m7-reservation"
says = "the reserved channels hold"
needs = ["build/eco/layout/final.def"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/tie_pin.py --netlist build/eco/layout/final.v --out build/eco/layout/final.v --chain build/eco/layout/scan_chains.txt 5 100 --pin SI --value \"1'b0\""
command = "make eco-check-scan-shift"
says = "chain 5: broken after"
needs = ["build/eco/layout/final.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/tie_pin.py --netlist build/eco/layout/final.v --out build/eco/layout/final.v --chain build/eco/layout/scan_chains.txt 5 100 --pin SE --value \"1'b0\""
command = "make eco-check-scan-shift"
says = "scan shift: FAIL"
needs = ["build/eco/layout/final.v"]

[[fault]]
name = "reset_sync_clear_tied"
build = "python3 tests/faults/tie_pin.py --netlist build/eco/layout/final.v --out build/eco/layout/final.v --instance 'u_rx_reset_sync.release_first$_DFF_PN0_' --pin RESETN --value \"1'b1\""
command = "make eco-check-reset-xcheck"
says = "reset xcheck (netlist): FAIL"
needs = ["build/eco/layout/final.v"]

[[fault]]
name = "apb_pready_no_reset"
patch = "tests/faults/apb_pready_no_reset.patch"
command = "make eco-check-reset-xcheck"
says = "reset xcheck (RTL): FAIL"
needs = ["build/eco/layout/final.v"]

# the ECO keeps what the top has placed
# The patch adds 1,364 cells and removes 901: the rule-6 limit and the flag
# of a later burst control word change the poison logic of all 256 channels
# and the context's admission. Repair adds a few hundred buffers, so 4,000
# cells added and 6,000 removed bound the change with room for a second
# round of repair, and no cell of release 1.0 may move or change its size.
# The check counts no fill (the first run: 1,530 added, 901 removed, 3,626
# nets rerouted).
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_removed"
max = 6000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the top has placed release 1.0's abstract, so the ECO keeps its ports, pin shapes, pin order and outline, and every unchanged cell where it stands; the cells below are the 901 cells of logic that the functional patch removed (the non-fill names of build/eco/layout/removed_cells.txt), since the check does not count fill"
except = [
  "_057668_", "_057669_", "_057702_", "_057752_", "_057753_", "_057754_",
  "_057756_", "_057757_", "_057758_", "_065305_", "_065306_", "_065307_",
  "_065308_", "_065309_", "_065310_", "_065312_", "_065313_", "_065314_",
  "_065315_", "_065316_", "_065318_", "_065324_", "_065325_", "_065326_",
  "_065328_", "_065329_", "_065387_", "_065390_", "_065391_", "_065421_",
  "_065422_", "_065423_", "_065426_", "_065428_", "_065429_", "_065430_",
  "_065431_", "_065432_", "_065433_", "_065434_", "_065435_", "_065436_",
  "_065438_", "_065440_", "_065444_", "_065445_", "_065448_", "_065449_",
  "_065451_", "_065452_", "_065454_", "_065455_", "_065456_", "_066717_",
  "_066927_", "_067070_", "_067163_", "_067190_", "_067368_", "_069694_",
  "_069695_", "_072820_", "_072821_", "_072835_", "_072836_", "_072838_",
  "_072842_", "_072843_", "_072844_", "_072846_", "_072847_", "_072848_",
  "_072849_", "_072852_", "_072861_", "_072862_", "_072865_", "_072866_",
  "_072867_", "_072869_", "_072870_", "_072871_", "_073066_", "_073068_",
  "_073069_", "_073070_", "_073122_", "_073123_", "_075703_", "_075704_",
  "_075705_", "_075706_", "_075707_", "_075708_", "_075710_", "_075711_",
  "_075713_", "_075714_", "_075716_", "_075717_", "_075718_", "_075719_",
  "_075720_", "_075722_", "_075723_", "_075725_", "_075726_", "_075727_",
  "_075728_", "_075729_", "_075730_", "_075731_", "_075733_", "_075734_",
  "_075736_", "_075737_", "_075738_", "_075740_", "_075741_", "_075743_",
  "_075744_", "_075745_", "_075746_", "_075747_", "_075748_", "_075750_",
  "_075751_", "_075752_", "_075753_", "_075754_", "_075755_", "_075757_",
  "_075758_", "_075759_", "_075760_", "_075761_", "_075762_", "_075764_",
  "_075765_", "_075766_", "_075767_", "_075768_", "_075769_", "_075770_",
  "_075772_", "_075773_", "_075774_", "_075776_", "_075777_", "_075778_",
  "_075779_", "_075780_", "_075781_", "_075782_", "_075784_", "_075785_",
  "_075786_", "_075787_", "_075788_", "_075789_", "_075790_", "_075791_",
  "_075792_", "_075794_", "_075795_", "_075796_", "_075797_", "_075798_",
  "_075800_", "_075801_", "_075802_", "_075803_", "_075804_", "_075805_",
  "_075806_", "_075807_", "_075808_", "_075809_", "_075810_", "_075811_",
  "_075812_", "_075813_", "_075814_", "_075815_", "_075816_", "_075817_",
  "_075818_", "_075819_", "_075821_", "_075822_", "_075823_", "_075824_",
  "_075825_", "_075826_", "_075828_", "_075829_", "_075830_", "_075831_",
  "_075832_", "_075833_", "_075835_", "_075836_", "_075838_", "_075839_",
  "_075841_", "_075842_", "_075843_", "_075844_", "_075845_", "_075846_",
  "_075848_", "_075849_", "_075851_", "_075852_", "_075853_", "_075854_",
  "_075855_", "_075856_", "_075858_", "_075859_", "_075860_", "_075861_",
  "_075862_", "_075863_", "_075864_", "_075865_", "_075866_", "_075867_",
  "_075868_", "_075870_", "_075871_", "_075872_", "_075874_", "_075875_",
  "_075876_", "_075877_", "_075878_", "_075879_", "_075881_", "_075882_",
  "_075884_", "_075885_", "_075886_", "_075887_", "_075888_", "_075889_",
  "_075891_", "_075892_", "_075894_", "_075895_", "_075897_", "_075898_",
  "_075900_", "_075901_", "_075902_", "_075903_", "_075904_", "_075906_",
  "_075907_", "_075908_", "_075909_", "_075910_", "_075911_", "_075913_",
  "_075914_", "_075915_", "_075916_", "_075917_", "_075918_", "_075919_",
  "_075921_", "_075922_", "_075923_", "_075925_", "_075926_", "_075927_",
  "_075928_", "_075929_", "_075930_", "_075931_", "_075932_", "_075933_",
  "_075934_", "_075935_", "_075936_", "_075937_", "_075938_", "_075939_",
  "_075940_", "_075941_", "_075942_", "_075943_", "_075944_", "_075946_",
  "_075947_", "_075949_", "_075950_", "_075952_", "_075953_", "_075954_",
  "_075955_", "_075956_", "_075958_", "_075959_", "_075961_", "_075962_",
  "_075964_", "_075965_", "_075966_", "_075967_", "_075968_", "_075969_",
  "_075971_", "_075972_", "_075973_", "_075974_", "_075975_", "_075976_",
  "_075977_", "_075978_", "_075979_", "_075980_", "_075981_", "_075982_",
  "_075983_", "_075984_", "_075985_", "_075986_", "_075987_", "_075988_",
  "_075989_", "_075990_", "_075991_", "_075993_", "_075994_", "_075996_",
  "_075997_", "_075999_", "_076000_", "_076001_", "_076002_", "_076003_",
  "_076004_", "_076005_", "_076006_", "_076007_", "_076008_", "_076010_",
  "_076011_", "_076012_", "_076013_", "_076014_", "_076016_", "_076017_",
  "_076018_", "_076020_", "_076021_", "_076023_", "_076024_", "_076026_",
  "_076027_", "_076029_", "_076030_", "_076031_", "_076032_", "_076033_",
  "_076034_", "_076035_", "_076036_", "_076037_", "_076039_", "_076040_",
  "_076042_", "_076043_", "_076045_", "_076046_", "_076048_", "_076049_",
  "_076050_", "_076051_", "_076052_", "_076053_", "_076054_", "_076055_",
  "_076056_", "_076057_", "_076058_", "_076059_", "_076060_", "_076061_",
  "_076062_", "_076063_", "_076064_", "_076065_", "_076066_", "_076067_",
  "_076068_", "_076069_", "_076070_", "_076071_", "_076072_", "_076073_",
  "_076074_", "_076075_", "_076076_", "_076078_", "_076079_", "_076080_",
  "_076081_", "_076082_", "_076083_", "_076085_", "_076086_", "_076088_",
  "_076089_", "_076090_", "_076091_", "_076092_", "_076093_", "_076094_",
  "_076095_", "_076096_", "_076098_", "_076099_", "_076100_", "_076101_",
  "_076102_", "_076104_", "_076105_", "_076106_", "_076107_", "_076108_",
  "_076109_", "_076110_", "_076111_", "_076112_", "_076113_", "_076114_",
  "_076115_", "_076116_", "_076117_", "_076118_", "_076119_", "_076120_",
  "_076122_", "_076123_", "_076124_", "_076126_", "_076127_", "_076128_",
  "_076129_", "_076130_", "_076131_", "_076133_", "_076134_", "_076135_",
  "_076136_", "_076137_", "_076138_", "_076140_", "_076141_", "_076143_",
  "_076144_", "_076146_", "_076147_", "_076149_", "_076150_", "_076152_",
  "_076153_", "_076155_", "_076156_", "_076157_", "_076158_", "_076159_",
  "_076160_", "_076161_", "_076162_", "_076163_", "_076164_", "_076165_",
  "_076166_", "_076167_", "_076168_", "_076169_", "_076170_", "_076172_",
  "_076173_", "_076175_", "_076176_", "_076177_", "_076179_", "_076180_",
  "_076182_", "_076183_", "_076184_", "_076185_", "_076186_", "_076187_",
  "_076188_", "_076189_", "_076190_", "_076191_", "_076192_", "_076193_",
  "_076194_", "_076196_", "_076197_", "_076198_", "_076199_", "_076200_",
  "_076201_", "_076203_", "_076204_", "_076206_", "_076207_", "_076209_",
  "_076210_", "_076211_", "_076212_", "_076213_", "_076214_", "_076215_",
  "_076216_", "_076217_", "_076218_", "_076220_", "_076221_", "_076222_",
  "_076223_", "_076224_", "_076226_", "_076227_", "_076229_", "_076230_",
  "_076231_", "_076232_", "_076233_", "_076234_", "_076236_", "_076237_",
  "_076238_", "_076239_", "_076240_", "_076241_", "_076242_", "_076243_",
  "_076244_", "_076245_", "_076246_", "_076247_", "_076248_", "_076249_",
  "_076251_", "_076252_", "_076254_", "_076255_", "_076257_", "_076258_",
  "_076260_", "_076261_", "_076263_", "_076264_", "_076265_", "_076266_",
  "_076267_", "_076268_", "_076269_", "_076270_", "_076271_", "_076272_",
  "_076273_", "_076274_", "_076275_", "_076276_", "_076277_", "_076278_",
  "_076279_", "_076280_", "_076281_", "_076282_", "_076283_", "_076284_",
  "_076285_", "_076286_", "_076287_", "_076289_", "_076290_", "_076291_",
  "_076292_", "_076293_", "_076294_", "_076295_", "_076297_", "_076298_",
  "_076299_", "_076300_", "_076301_", "_076302_", "_076304_", "_076305_",
  "_076306_", "_076307_", "_076308_", "_076309_", "_076311_", "_076312_",
  "_076313_", "_076314_", "_076315_", "_076316_", "_076317_", "_076319_",
  "_076320_", "_076322_", "_076323_", "_076325_", "_076326_", "_076328_",
  "_076329_", "_076330_", "_076331_", "_076332_", "_076333_", "_076334_",
  "_076335_", "_076336_", "_076337_", "_076338_", "_076339_", "_076340_",
  "_076341_", "_076342_", "_076343_", "_076344_", "_076345_", "_076347_",
  "_076348_", "_076349_", "_076350_", "_076351_", "_076352_", "_076353_",
  "_076354_", "_076355_", "_076356_", "_076357_", "_076358_", "_076359_",
  "_076360_", "_076362_", "_076363_", "_076364_", "_076365_", "_076366_",
  "_076367_", "_076368_", "_076369_", "_076370_", "_076372_", "_076373_",
  "_076374_", "_076375_", "_076376_", "_076377_", "_076378_", "_076379_",
  "_076380_", "_076381_", "_076382_", "_076383_", "_076385_", "_076386_",
  "_076387_", "_076388_", "_076389_", "_076390_", "_076391_", "_076392_",
  "_076393_", "_076394_", "_076396_", "_076397_", "_076398_", "_076399_",
  "_076400_", "_076401_", "_076402_", "_076403_", "_076404_", "_076405_",
  "_076406_", "_076407_", "_076408_", "_076409_", "_076410_", "_076411_",
  "_076412_", "_076413_", "_076414_", "_076415_", "_076416_", "_076418_",
  "_076419_", "_076420_", "_076421_", "_076422_", "_076423_", "_076424_",
  "_076425_", "_076426_", "_076427_", "_076428_", "_076429_", "_076430_",
  "_076431_", "_076432_", "_076433_", "_076434_", "_076435_", "_076436_",
  "_076437_", "_076438_", "_076439_", "_076441_", "_076442_", "_076443_",
  "_076444_", "_076445_", "_076446_", "_076448_", "_076449_", "_076450_",
  "_076451_", "_076452_", "_076453_", "_076454_", "_076455_", "_076456_",
  "_076457_", "_076459_", "_076460_", "_076461_", "_076462_", "_076463_",
  "_076464_", "_076465_", "_076466_", "_076467_", "_076468_", "_076469_",
  "_076470_", "_076471_", "_076472_", "_076473_", "_076474_", "_076475_",
  "_076476_", "_076477_", "_076478_", "_076479_", "_076480_", "_076481_",
  "_076482_", "_076483_", "_076484_", "_076485_", "_076486_", "_076487_",
  "_076488_", "_076489_", "_076490_", "_076491_", "_076492_", "_076493_",
  "_076494_", "_076495_", "_076496_", "_076497_", "_076498_", "_076499_",
  "_076500_", "_076501_", "_076502_", "_076504_", "_076505_", "_076506_",
  "_076507_", "_076508_", "_076509_", "_076510_", "_076511_", "_076512_",
  "_076513_", "_076515_", "_076516_", "_076518_", "_076519_", "_076520_",
  "_076521_", "_076522_", "_076524_", "_076525_", "_076526_", "_076527_",
  "_076528_", "_076529_", "_076530_", "_076531_", "_076532_", "_076533_",
  "_076534_", "_076535_", "_076536_", "_076537_", "_076538_", "_076540_",
  "_076541_", "_076542_", "_076544_", "_076545_", "_076546_", "_076547_",
  "_076548_", "_076549_", "_076551_", "_076552_", "_076553_", "_076554_",
  "_076555_", "_076556_", "_076557_", "_076558_", "_076559_", "_076560_",
  "_076562_", "_076563_", "_076564_", "_076565_", "_076566_", "_076567_",
  "_076569_", "_076570_", "_076572_", "_076573_", "_076574_", "_076575_",
  "_076576_", "_076578_", "_076579_", "_076580_", "_076581_", "_076582_",
  "_076583_", "_076585_", "_076586_", "_076587_", "_076588_", "_076589_",
  "_076590_", "_076591_", "_082541_", "_082543_", "_082544_", "rebuffer12304",
  "rebuffer12305", "rebuffer12306", "rebuffer12307", "rebuffer12311", "rebuffer12312", "rebuffer2968",
  "rebuffer4063", "rebuffer4067", "rebuffer4068", "rebuffer4069", "rebuffer4070", "rebuffer4072",
  "rebuffer4073", "rebuffer4074", "rebuffer4076", "rebuffer4347", "rebuffer4354", "rebuffer4357",
  "rebuffer4358", "rebuffer4360", "rebuffer4648", "rebuffer4662", "rebuffer4668", "rebuffer4669",
  "rebuffer4670", "rebuffer4672", "rebuffer4673", "rebuffer5272", "rebuffer6860", "rebuffer6870",
  "rebuffer7038", "rebuffer7087", "rebuffer7090", "rebuffer8319", "rebuffer8329", "rebuffer8330",
  "rebuffer8333",
]
