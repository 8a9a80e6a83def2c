# ==========================================================================
# hub_func.sdc : bad input for the exception check
# ==========================================================================
# The functional top's exceptions with three faults: the hold exclusion from
# CLK_CORE to HCLK is missing, a false path and a multicycle path join
# CLK_CORE to CLK_D2. scripts/check_exceptions.py must fail on all three.

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

set_max_delay 1000 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK_CORE]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK_CORE]

set_false_path -from [get_clocks CLK_CORE] -to [get_clocks CLK_D2]
set_multicycle_path 2 -setup -from [get_clocks CLK_CORE] \
  -to [get_clocks CLK_D2]
