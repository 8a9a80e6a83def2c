# ==========================================================================
# hub.toml : sign-off configuration of the top level
# ==========================================================================
include = "signoff/hub.limits.toml"
design = "design.json"

# Time-outs stretched for the top's size, about 250,000 cells with its partitions
patience = 3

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

[macro.lib]
slow    = "build/hub_port/views/hub_port_slow.lib"
typical = "build/hub_port/views/hub_port_typical.lib"
fast    = "build/hub_port/views/hub_port_fast.lib"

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

# hresetn is the AHB-Lite reset, an HCLK input with the others' budget
[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"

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
name      = "pcs*_recovery"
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
# Shift mode needs no entries of its own. With scan_en held at 1 it only
# shifts the chains, and sign-off searches no crossing in it.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_clocks.hresetn_q"]
to     = ["u_clocks.u_*_reset.*"]
modes  = ["func"]
reason = "rst_n at its pin and the HCLK copy of hresetn assert asynchronously and clear only the two-flop CLK_CORE reset synchronisers, whose outputs change on CLK_CORE once released (Lutetium-HUB Specification, section 4.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_toggle", "u_ahb.ack_toggle", "u_regs.irq_level", "u_clocks.u_core_reset.*"]
reason = "toggle handshake of a register access, interrupt level and core reset status between HCLK and CLK_CORE"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.*", "u_regs.response_data"]
reason = "address and write data held on HCLK, and read data held on CLK_CORE, while the handshake toggles cross"

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# ==========================================================================
# Structure
# ==========================================================================
[[allow]]
what   = "latch"
names  = ["scan_slot*_lockup_*"]
reason = "lockup latches where a slot's chain passes from one clock tree to the next, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access moves a whole word and BUSY counts as IDLE, so the size, the byte address and the low transfer type bit are not read"

# ==========================================================================
# Power and IR drop
# ==========================================================================
# The IR-drop target holds at SS. The partitions draw their own run's
# power, so both levels use that corner.
[power]
workload = "test=workload"
mode     = "func"
corner   = "SS"
