include = ["signoff/turbanshell_ll_eco2.limits.toml", "signoff/coverage.toml"]
design = "design_eco2.json"
patience = 4

# A trial database elsewhere is judged with -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/turbanshell_ll/eco2"

[files]
# Release 1.3's synthesis with the ECO's cones from the patched RTL's synthesis (flow/eco2/functional_patch.py),
# which matches that synthesis at every register input and output under random patterns.
synth = "$results/1_3_eco2_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "TT", "FF"]

# PORTS BEYOND THE LOCKED BUDGETS
# Clock and reset ports take the driver of their edge.

[[timing.port]]
name = "lclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "lrst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "prst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfgclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfgrst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_L"

# In shift the neighbours shift on the same test clock, so functional ports take the scan budget.

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.015, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m2s_*"
modes = ["shift"]
input_ns = [0.015, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s2m_*"
modes = ["shift"]
input_ns = [0.015, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.015, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# In func the scan ports stay connected to the chain ends, so they take the south edge's driver and load.

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SCAN
# The chains are stitched after global placement. The RTL leaves scan_in unread and ties scan_out low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNUSED APB BITS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot*", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[2*]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide for writes, and access protection is not checked (interface, Access rules)"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]",
         "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a bit there, so these read data bits are always zero"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lrst_n", "prst_n", "cfgrst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a two-stage reset synchronizer in each domain that it reaches: its own, and for lrst_n also pclk, where it masks the lclk toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray",
        "u_rx_fifo.read_pointer[6]", "u_rx_fifo.write_pointer[6]", "u_tx_fifo.read_pointer[6]", "u_tx_fifo.write_pointer[6]"]
reason = "crossing FIFO pointers in Gray code; synthesis shares the top bit of the binary and the Gray pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_phase", "u_rx_fifo.write_phase", "u_tx_fifo.read_phase", "u_tx_fifo.write_phase"]
reason = "two-bit flush phase that changes one bit a step, held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_request", "u_rx_fifo.write_request", "u_tx_fifo.read_request", "u_tx_fifo.write_request",
        "u_rx_fifo.read_acknowledge", "u_rx_fifo.write_acknowledge", "u_tx_fifo.read_acknowledge",
        "u_tx_fifo.write_acknowledge"]
reason = "level request and acknowledge of the crossing FIFO's initial phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_control.link_up_phy", "u_link_control.up_released_phy", "u_link_control.down_request",
        "u_link_control.reinit_toggle"]
reason = "link-up level and link-up after the request's fall to lclk, which meet only in the DOWN exit, where a low on either holds DOWN, so one cycle of skew between them only moves the exit; link-down request level and reinit toggle to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.config_refresh_pending",
        "u_apb_regs.rx_drops_clear_toggle", "u_rx_capture.drops_gray"]
reason = "APB request and acknowledge levels, refresh level and clear toggle, RX drop count in Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.*_shadow", "u_apb_regs.transaction_index", "u_apb_regs.transaction_command",
        "u_apb_regs.transaction_write"]
reason = "held in cfgclk from the request until the acknowledge returns, and lclk takes them only on the synchronized request; a cfgclk reset drops the request and resets the shadows on one edge, and the configuration refresh that follows every cfgclk reset carries them again"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot"]
reason = "held in lclk from the request's edge until the next request, since lclk takes a request only out of reset and its acknowledge stays up across an lclk reset until the request falls; cfgclk reads it only on the synchronized acknowledge"

# ECO 2 ON RELEASE 1.3
# The start is release 1.3's routed database as make rebuilds it. Only the patch's cells, the repairs' cells and
# the nets that they touch may differ.
[frozen]
start = "build/flow/results/asap7/turbanshell_ll/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The patch's three registers are new sinks on existing leaf nets of the pclk tree (clock_tree), and the 467 gates
# and buffers that fed only the reconnected register inputs are swept as dead (placement). The list is the patch
# stage's own (FLW-0980 in 6_2_eco2_func.log).
except = ["u_link_reset_phy.port_enable$_DFF_P_", "u_link_reset_phy.u_reset_sync.stage_first$_DFF_PN0_",
          "u_link_reset_phy.u_reset_sync.stage_second$_DFF_PN0_", "_56841_", "_56842_", "_56843_", "_56844_",
          "_56845_", "_56846_", "_56847_", "_56848_", "_56849_", "_56850_", "_56851_", "_56852_", "_56853_",
          "_56854_", "_56855_", "_56856_", "_56858_", "_56860_", "_56861_", "_56862_", "_56863_", "_56864_",
          "_56865_", "_56866_", "_56867_", "_56868_", "_56869_", "_56870_", "_56871_", "_56872_", "_56873_",
          "_56874_", "_56875_", "_56876_", "_56877_", "_56878_", "_56879_", "_56880_", "_56881_", "_56882_",
          "_56883_", "_56884_", "_56885_", "_56886_", "_56887_", "_56888_", "_56889_", "_56890_", "_56891_",
          "_56892_", "_56893_", "_56894_", "_56895_", "_56896_", "_56897_", "_56898_", "_56899_", "_56900_",
          "_56901_", "_56902_", "_56903_", "_56904_", "_56905_", "_56906_", "_56907_", "_56908_", "_56909_",
          "_56910_", "_56912_", "_56913_", "_56914_", "_56916_", "_56917_", "_56918_", "_56919_", "_56920_",
          "_56921_", "_56922_", "_56923_", "_56924_", "_56925_", "_56926_", "_56927_", "_56928_", "_56929_",
          "_76430_", "_76432_", "_76437_", "_76438_", "_76443_", "_76449_", "_76452_", "_76453_", "_76455_",
          "_76456_", "_76457_", "_76458_", "_76459_", "_76460_", "_76461_", "_76462_", "_76463_", "_76464_",
          "_76465_", "_76466_", "_76467_", "_76468_", "_76469_", "_76470_", "_76471_", "_76472_", "_76473_",
          "_76474_", "_76475_", "_76476_", "_76477_", "_76478_", "_76479_", "_76480_", "_76481_", "_76482_",
          "_76483_", "_76484_", "_76485_", "_76486_", "_76487_", "_76488_", "_76489_", "_76490_", "_76491_",
          "_76492_", "_76493_", "_76494_", "_76495_", "_76496_", "_76497_", "_76498_", "_76499_", "_76500_",
          "_76501_", "_76502_", "_76503_", "_76505_", "_76506_", "_76507_", "_76508_", "_76509_", "_76510_",
          "_76511_", "_76512_", "_76513_", "_76514_", "_76515_", "_76516_", "_76517_", "_76518_", "_76519_",
          "_76521_", "_76522_", "_76523_", "_76524_", "_76526_", "_76527_", "_76528_", "_76529_", "_76530_",
          "_76531_", "_76532_", "_76533_", "_76534_", "_76535_", "_76536_", "_76537_", "_76538_", "_76539_",
          "_76540_", "_76541_", "_76542_", "_76543_", "_76544_", "_76545_", "_76546_", "_76547_", "_76548_",
          "_76549_", "_76553_", "_76554_", "_76555_", "_76556_", "_76557_", "_76558_", "_76559_", "_76560_",
          "_76561_", "_76562_", "_76563_", "_76564_", "_81533_", "_81534_", "_81535_", "_81536_", "_81537_",
          "_81538_", "_81539_", "_81540_", "_81541_", "_81542_", "_81543_", "_81544_", "_81545_", "_81546_",
          "_81547_", "_81548_", "_81549_", "_81550_", "_81551_", "_81552_", "_81553_", "_81554_", "_81555_",
          "_81556_", "_81557_", "_81558_", "_81559_", "_81560_", "_81561_", "_81562_", "_81563_", "_81564_",
          "_81566_", "_81567_", "_81568_", "_81569_", "_81570_", "_81571_", "_81572_", "_81573_", "_81574_",
          "_81575_", "_81576_", "_81577_", "_81578_", "_81579_", "_81580_", "_81581_", "_81582_", "_81583_",
          "_81584_", "_81585_", "_81586_", "_81587_", "_81588_", "_81589_", "_81590_", "_81591_", "_81592_",
          "_81593_", "_81594_", "_81595_", "_81596_", "_81597_", "_81598_", "_81599_", "_81600_", "_81601_",
          "_81602_", "_81603_", "_81604_", "_81605_", "_81606_", "_81607_", "_81608_", "_81609_", "_81610_",
          "_81611_", "_81612_", "_81613_", "_81614_", "_81615_", "_81616_", "_81617_", "_81618_", "_81619_",
          "_81620_", "_81621_", "_81622_", "_81623_", "_81624_", "_81625_", "_81626_", "_81627_", "_81628_",
          "_81629_", "_81630_", "_81631_", "_81632_", "_81633_", "_81634_", "_81636_", "_81637_", "_81638_",
          "_81639_", "_81640_", "_81641_", "_81642_", "_81643_", "_81644_", "_81645_", "_81646_", "_81647_",
          "_81648_", "_81649_", "_81650_", "_81651_", "_81652_", "_81653_", "_81654_", "_81655_", "_81656_",
          "_81657_", "_81658_", "_81659_", "_81660_", "_81661_", "_81662_", "_81663_", "_81664_", "_81665_",
          "_81666_", "_81667_", "_81668_", "_81670_", "_81671_", "_81672_", "_81673_", "_81674_", "_81675_",
          "_81676_", "_81677_", "_81678_", "_86048_", "_86049_", "_86050_", "_86052_", "_86053_", "_86054_",
          "_86055_", "_86058_", "_86059_", "_86060_", "_86061_", "_86063_", "_86064_", "_86066_", "_86067_",
          "_86068_", "_86069_", "_86070_", "_86071_", "_86072_", "_86073_", "_86074_", "_86075_", "_86076_",
          "_86077_", "_86078_", "_86079_", "_86080_", "_86081_", "_86082_", "_86083_", "_86084_", "_86085_",
          "_86086_", "_86087_", "_86088_", "_86089_", "_86090_", "_86091_", "_86092_", "_86093_", "_86094_",
          "_86095_", "_86096_", "_86097_", "_86098_", "_86099_", "_86100_", "_86101_", "_86102_", "_86103_",
          "_86104_", "_86105_", "_86106_", "_86107_", "_86108_", "_86109_", "_86110_", "_86111_", "_86112_",
          "_86113_", "_86114_", "_86115_", "_86116_", "_86117_", "_86118_", "_86119_", "_86120_", "_86121_",
          "_86122_", "_86123_", "_86124_", "_86125_", "_86126_", "_86127_", "_86128_", "_86129_", "_86130_",
          "_86131_", "_86132_", "_86133_", "_86134_", "_86135_", "_86136_", "_86137_", "_86138_", "_86139_",
          "_86140_", "_86141_", "_86142_", "_86143_", "_88622_", "_88623_", "_89057_", "_89058_", "_89059_",
          "_89060_", "_89061_", "_89062_", "_89063_", "_89107_", "_89135_", "_89136_", "_89139_", "_89140_",
          "_89141_", "_89142_", "_89877_", "_89878_", "_89879_", "_89880_", "_89881_", "_89882_", "_89883_",
          "_89903_", "_89904_", "_90035_", "_90036_", "_90037_", "_90038_", "_90039_", "_90040_", "place10035",
          "place11818", "place9697", "place9698", "place9699"]
reason = "ECO 2 adds the lrst_n reset synchronizer and mask register in pclk on existing clock leaves, and removes the gates and buffers that drive nothing once 95 register inputs take the new cones"

# ECO SIZE
# The patch copies 617 gates and 3 registers, sweeps 467 and touches 1,028 nets. Repair cells on the patch's own nets
# and hold cells on its register inputs come on top, and the route frees the nets beside any pin or marker that
# stops it. The bars are about twice the patch and far below a whole-block reroute (some 65,000 nets), and no cell
# of the release may move or change.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
