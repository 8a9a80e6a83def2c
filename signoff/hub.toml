# ==========================================================================
# hub.toml : sign-off configuration of the top level
# ==========================================================================
include = "signoff/hub.limits.toml"
design = "design.json"

[files]
synth = "build/hub/results/1_2_yosys.v"
odb   = "build/hub/results/6_final.odb"
gds   = "build/hub/results/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The hardened partition; its views come from its own flow
[[macro]]
name = "hub_port"
lef  = "build/hub_port/views/hub_port.lef"
gds  = "build/hub_port/results/6_final.gds"
lib  = { slow = "build/hub_port/views/hub_port_slow.lib", fast = "build/hub_port/views/hub_port_fast.lib" }

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["sdc/hub_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/hub_shift.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================
# Scan ports on CLK_CORE in functional mode, a quarter of the period each way
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"

# Scan shift: every data port on CLK_CORE at a quarter of the 10 ns period
[[timing.port]]
name      = "pcs*_tx_*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ==========================================================================
# Crossings
# ==========================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "chip and AHB-Lite resets, asynchronous at the pins (Lutetium-HUB Interface Specification, section 3.2)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "in scan shift the resets are timed inputs on CLK_CORE, and the HCLK domain runs on CLK_CORE"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_toggle", "u_ahb.ack_toggle", "u_ahb.irq_level", "u_clocks.core_rst_n"]
reason = "toggle handshake of a register access, interrupt level and core reset status between HCLK and CLK_CORE"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.*"]
reason = "address, write data and read data held steady while the handshake toggles cross"

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"
