# Crinoid-FDB top constraints

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "crinoid_fdb.sdc: unknown mode $sdc_mode"
}
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 1000
  set hclk_period 2500
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# Test controls
if {$sdc_mode eq "func"} {
  # Hold scan_en and test_mode low: the func mode has the chains, the clock-gate test enables and the reset bypass off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # Hold scan_en and test_mode high: the shift mode has every flop on its chain, every clock gate open and the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Hold test_mode low in the flow's own mode and leave scan_en free, so that shift paths get hold repair. With test_mode free, the reset bypass would put rst_n on the outputs' gating at 1 GHz, a path that only the 100 MHz shift mode has.
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate by 10% the partitions that have only a typical view, since their arcs do not follow the corner.
set typical_only {}
if {[info exists ::TYPICAL_ONLY]} {
  set typical_only $::TYPICAL_ONLY
} elseif {[info exists ::env(TYPICAL_ONLY)]} {
  set typical_only $::env(TYPICAL_ONLY)
}
foreach cell $typical_only {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$cell]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Descriptor interface
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$clk_outside -max 400 $desc_inputs
set_input_delay {*}$clk_outside -min 0 $desc_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports desc_ready]

# Result interface
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$clk_outside -max 500 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 500 $res_outputs
set_output_delay {*}$clk_outside -min 0 $res_outputs

# AHB-Lite interface
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan interface
# Chains 0 to 3 shift on clk and chain 4 on hclk. The tester gets a tenth of the
# period on each side. scan_en and test_mode switch only between patterns and
# are timed against clk.
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$clk_outside -max [expr {$clk_period / 10}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {$clk_period / 10}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max [expr {$hclk_period / 10}] [get_ports {scan_in[4]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$hclk_outside -max [expr {$hclk_period / 10}] [get_ports {scan_out[4]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[4]}]

# Clock domain crossings
set crossing_bound [expr {min($clk_period, $hclk_period)}]
# clk reaches hclk only through the handshake synchronizers and the data they hold stable, so one faster period bounds it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hclk reaches clk only through the handshake synchronizers and the data they hold stable, so one faster period bounds it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The synchronizers and the held data have no hold relation from clk to the asynchronous hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The synchronizers and the held data have no hold relation from hclk to the asynchronous clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n reaches the reset synchronizer and the gating of the outputs that start a transfer; one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous at the pin, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches the reset synchronizer and the gating of ahb_hreadyout; one hclk period bounds it.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
# hresetn is asynchronous at the pin, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports hresetn]

# Reset through the partitions to their outputs
# Each partition gates its transfer outputs with its rst_n pin, and its own
# constraints cut that path: the rise changes no output, since every gated
# register is clear by then (an assertion beside the gating checks it in every
# simulation), and the fall is the reset's asynchronous assertion, which the
# bounds on rst_n above cover. The same holds where the top drives rst_n, so
# the paths from the top's reset synchronizer through a partition's rst_n pin
# and out of one of its outputs are cut. The reset's own paths into the
# partitions' registers stay timed, since they end at the rst_n pins.
set partition_outputs {}
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_tree} {
  set outputs [get_pins -quiet -filter "direction == output" $partition/*]
  if {![llength $outputs]} { error "crinoid_fdb.sdc: $partition has no output pins" }
  lappend partition_outputs {*}$outputs
}
set_false_path -through [get_pins {u_bank0/rst_n u_bank1/rst_n u_bank2/rst_n u_bank3/rst_n u_tree/rst_n}] -through $partition_outputs

# desc_ready and res_valid are the synchronized reset ANDed with core_ready and
# with the result port's valid register, both cleared by that reset. When it
# rises, both registers are clear, so the rise changes neither output (the
# four-state reset simulation checks it at the release); its fall is the
# asynchronous assertion through the synchronizer's clear, bounded above.
set_false_path -from [get_cells u_clk_reset.u_stage2] -to [get_ports {desc_ready res_valid}]
