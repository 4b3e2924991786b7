# ==============================================================================
# pec_engine_stripes.sdc : eight-stripe top against the block's port budgets
# ==============================================================================

# Times in ps and loads in fF. The session sets clk_latency and pclk_latency,
# the mean insertion delays of the corner, port_driver, the cell that drives
# every input (none for an ideal edge), top_cells_derated, corner and pass
# before it reads this file.

# ==============================================================================
# Clocks
# ==============================================================================

# The top has no clock tree. Each clock is defined on the clock pins of the
# eight copies, where the ASIC tree delivers one edge to all of them.
create_clock -name clk  -period 888.88  [get_pins u_stripe*/clk]
create_clock -name pclk -period 10000.0 [get_pins u_stripe*/pclk]
set_propagated_clock [get_clocks {clk pclk}]

# The budgets count from the mean clock arrival at the block's registers,
# which lies one insertion delay past the clock pin. The port clocks are
# virtual copies that carry that mean as latency, so the input and output
# delays below are the budgets themselves.
create_clock -name clk_ports  -period 888.88
create_clock -name pclk_ports -period 10000.0
set_clock_latency $clk_latency  [get_clocks clk_ports]
set_clock_latency $pclk_latency [get_clocks pclk_ports]

foreach clock {clk clk_ports} {
  set_clock_uncertainty -setup 27.0 [get_clocks $clock]
  set_clock_uncertainty -hold  8.0  [get_clocks $clock]
}
foreach clock {pclk pclk_ports} {
  set_clock_uncertainty -setup 300.0 [get_clocks $clock]
  set_clock_uncertainty -hold  8.0   [get_clocks $clock]
}

# ==============================================================================
# Environment
# ==============================================================================

if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# The top's wires take the on-chip variation derate, and its cells too where
# the views carry the block's own derates, whose arcs must not take it again.
# Nominal views take no cell derate, which would scale their arcs.
set_timing_derate -early -net_delay 0.95
set_timing_derate -late  -net_delay 1.05
if {$top_cells_derated} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */pec_engine]
  set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */pec_engine]
}

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ==============================================================================
# Port budgets
# ==============================================================================

proc stripe_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names "stripe*_$pattern"
  }
  return [get_ports $names]
}

proc budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  -clock $clock -max $budget $inputs
    set_input_delay  -clock $clock -min 0.0     $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0.0     $outputs
  }
}

# Coverage input (clk)
budget clk_ports 578.0 [stripe_ports {cov_valid cov_data[*] cov_last}] [stripe_ports cov_ready]

# With derated views at SS, the routed top gives cov_ready the ASIC's share
# counted from the top port, as the integration notes give it (Port
# Budgets): the coverage budget counts from the block's pin, and the top's
# route to its port takes part of it. The ideal pass keeps the budget.
if {$top_cells_derated && $corner eq "ss" && $pass eq "routed"} {
  set_output_delay -clock clk_ports -max 566.0 [stripe_ports cov_ready]
}

# Dose output (clk)
budget clk_ports 400.0 [stripe_ports dose_ready] [stripe_ports {dose_valid dose_data[*] dose_last}]

# APB port (pclk), inputs shared by the eight copies
budget pclk_ports 5000.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
  [stripe_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains 0 to 30 (clk) and 31 (pclk), and the scan controls, at half
# the period
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
budget clk_ports  444.44 [stripe_ports $clk_scan_in] [stripe_ports $clk_scan_out]
budget pclk_ports 5000.0 [stripe_ports {scan_in[31]}] [stripe_ports {scan_out[31]}]
budget clk_ports  444.44 [get_ports {scan_en scan_mode}] {}

# ==============================================================================
# Resets and crossings
# ==============================================================================

# Both resets are synchronized inside the block on both edges and may come
# from any source. The block's bound on them runs from its own pins to the
# first stages, which the top's wires leave unchanged, so the top does not
# time them.
set_false_path -from [get_ports {rst_n presetn}]

# The crossings between the clk and pclk domains keep a bound of one clk
# period and no hold check, as in the block.
set crossing_bound 888.88
foreach fast {clk clk_ports} {
  foreach slow {pclk pclk_ports} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $fast] -to [get_clocks $slow]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $slow] -to [get_clocks $fast]
    set_false_path -hold -from [get_clocks $fast] -to [get_clocks $slow]
    set_false_path -hold -from [get_clocks $slow] -to [get_clocks $fast]
  }
}
