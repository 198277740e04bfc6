rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/linebuf_ram.sv
rtl/linebuf_ram_wide.sv
rtl/descriptor_ram.sv
rtl/reset_control.sv
rtl/apb_registers.sv
rtl/descriptor_port.sv
rtl/descriptor_queue.sv
rtl/coefficient_table.sv
rtl/sequencer_rows.sv
rtl/sequencer_pairs.sv
rtl/sequencer_vertical.sv
rtl/sequencer.sv
rtl/pixel_input.sv
rtl/horizontal_filter.sv
rtl/line_buffer.sv
rtl/bank_crossbar.sv
rtl/vertical_filter.sv
rtl/color_matrix.sv
rtl/tensor_convert.sv
rtl/tensor_output.sv
rtl/bus_pipeline.sv
rtl/bufflehead_rsz.sv
