include = "signoff/turbanshell_ll.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/turbanshell_ll/base/1_2_yosys.v"
odb = "build/flow/results/asap7/turbanshell_ll/base/6_final.odb"
gds = "build/flow/results/asap7/turbanshell_ll/base/6_final.gds"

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

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
