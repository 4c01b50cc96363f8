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
except = []
reason = "provisional"
