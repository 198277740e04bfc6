# ----------------------------------------------------------------------------
# func_1600.sdc    Functional mode constraints, 1.6 GHz grade (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 625   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan held off, with shift disabled and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation, and more on the SRAMs, whose Liberty is a typical view.
# The pattern takes the line buffer macro of every grade and derivative.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set sram_cells [get_lib_cells {*/fakeram*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Pixel in
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay  {*}$core -max 249 $pixel_inputs
set_input_delay  {*}$core -min 0   $pixel_inputs
set_output_delay {*}$core -max 249 [get_ports pix_tready]
set_output_delay {*}$core -min 0   [get_ports pix_tready]

# Tensor out
set tensor_outputs [get_ports {ten_tdata[*] ten_tkeep[*] ten_tvalid ten_tlast}]
set_input_delay  {*}$core -max 282 [get_ports ten_tready]
set_input_delay  {*}$core -min 0   [get_ports ten_tready]
set_output_delay {*}$core -max 282 $tensor_outputs
set_output_delay {*}$core -min 0   $tensor_outputs

# Descriptors
set descriptor_inputs [get_ports {desc_data[*] desc_last desc_valid}]
set_input_delay  {*}$core -max 222 $descriptor_inputs
set_input_delay  {*}$core -min 0   $descriptor_inputs
set_output_delay {*}$core -max 222 [get_ports desc_ready]
set_output_delay {*}$core -min 0   [get_ports desc_ready]

# Pass-through bus
set bus_inputs  [get_ports {wbk_in_data[*] wbk_in_valid}]
set bus_outputs [get_ports {wbk_out_data[*] wbk_out_valid}]
set_input_delay  {*}$core -max 342 $bus_inputs
set_input_delay  {*}$core -min 0   $bus_inputs
set_output_delay {*}$core -max 342 $bus_outputs
set_output_delay {*}$core -min 0   $bus_outputs

# ----------------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

# APB slave and interrupt
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# Core to APB crossings (Gray event counters, Gray queue level, core reset)
# enter two-flop synchronizers. The bound of one core period keeps the bits of
# a Gray word within one count of each other at the synchronizer.
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core crossings (pause, APB reset) are single bits into two-flop
# synchronizers, bounded alike so that they settle within one core period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Both resets assert asynchronously and are released through reset
# synchronizers in each domain. The bound keeps the release skew between the
# synchronizer flops within one core period.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The scan ports are static while scan_en is low, and the shift mode times
# them at 100 MHz. Here their paths are bounded like those of an asynchronous
# pin, because a chain may start on either clock.
set_max_delay 625 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 625 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
