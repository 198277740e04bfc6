# ----------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 100 MHz in phase, so chains may pass from one domain to
# the other through a lockup latch.
create_clock -name clk  -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift enabled, with the reset synchronizers bypassed by the reset pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser
                            wbk_in_data[*] wbk_in_valid ten_tready
                            desc_data[*] desc_last desc_valid
                            rst_n presetn scan_in[*]}]
set core_outputs [get_ports {pix_tready wbk_out_data[*] wbk_out_valid
                             ten_tdata[*] ten_tkeep[*] ten_tvalid ten_tlast
                             desc_ready scan_out[*]}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs
