# ==========================================================================
# hub_port.toml : sign-off configuration of the port partition
# ==========================================================================
include = "signoff/hub_port.limits.toml"
design = "designs/hub_port.json"

# The top's bench runs all eight copies of the netlist in gate simulation,
# so every time-out is doubled.
patience = 2

# The divided clocks are rooted at the clock inputs, which the top drives
# from the partition's own clock gates on CLK_CORE.
related_clocks = [["CLK_CORE", "CLK_D2", "CLK_D4"]]

[files]
synth = "build/hub_port/results/1_2_yosys.v"
odb   = "build/hub_port/results/6_final.odb"
gds   = "build/hub_port/results/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["sdc/hub_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/hub_port_shift.sdc"]

# ==========================================================================
# Clocks at the clock outputs
# ==========================================================================
[[timing.clock]]
name           = "CLK_D2_OUT"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name           = "CLK_D4_OUT"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.01, 0.12]

# ==========================================================================
# Port budgets
# ==========================================================================
# Derived from the top's budgets less the top's share for its buffers and
# wires (Lutetium-HUB Specification, clocking and budgets).

# PCS on CLK_D4: the top's 1.5 ns plus 50 ps for its port buffer and channel
[[timing.port]]
name      = "pcs_tx_*"
modes     = ["func"]
output_ns = [0.0, 1.55]
load_ff   = 5

[[timing.port]]
name      = "pcs_recovery"
modes     = ["func"]
output_ns = [0.0, 1.55]
load_ff   = 5

[[timing.port]]
name      = "pcs_*"
modes     = ["func"]
input_ns  = [0.0, 1.55]
driver    = "BUFx4_ASAP7_75t_R"

# Buffer buses: a top CLK_CORE register at the far end, 500 ps for the top
[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.03, 0.5]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rx_*"
modes     = ["func"]
output_ns = [-0.05, 0.5]
load_ff   = 10

# Control, configuration and status on CLK_CORE, 500 ps for the top
[[timing.port]]
name      = "stat_*"
modes     = ["func"]
output_ns = [-0.05, 0.5]
load_ff   = 10

[[timing.port]]
name      = "clk_phase"
modes     = ["func"]
output_ns = [-0.05, 0.5]
load_ff   = 10

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [-0.05, 0.5]
load_ff   = 10

[[timing.port]]
name      = "clk_d*_out"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.03, 0.5]
driver    = "BUFx4_ASAP7_75t_R"

# Scan shift: every data port on CLK_CORE at a quarter of the 10 ns period
[[timing.port]]
name      = "pcs_tx_*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
load_ff   = 5

[[timing.port]]
name      = "pcs_recovery"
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
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched after global placement"

# ==========================================================================
# Structure
# ==========================================================================
[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to the next, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["pcs_rx_start", "tx_grant_drop"]
reason = "the receive path aligns on framing symbols and not on the 128-bit block start, and a dropped head leaves on rx_hd_ as any granted head does, so neither flag is read"

# ==========================================================================
# Power and IR drop
# ==========================================================================
# The top's M6 straps cross the M5 supply pins every 4.32 um, so the pins
# are fed over their length. The top counts each copy at this run's power,
# so both levels use the SS corner of the IR-drop target.
[power]
workload = "test=workload"
mode     = "func"
corner   = "SS"
