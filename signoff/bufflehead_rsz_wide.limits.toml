# ----------------------------------------------------------------------------
# bufflehead_rsz_wide.limits.toml    Limits of the wide derivative
# ----------------------------------------------------------------------------

# The wide derivative of the resize engine: the same function, clocks, port
# budgets and edges as the 1.475 GHz grade, with output rows up to 1024 pixels
# held in eight 256x128 line-buffer macros, four pixels a word, beside the
# same two 64x256 descriptor macros.

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells: twice the derivative's estimate of 90,000 (the
# planned 80,000 with wider line-buffer words, their read and write registers
# and a wider bank crossbar), because synthesis settings alone move the count
# by half. The derivative's own size is in the documents.
cells = 180000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Static IR drop per macro: 1.5 mW per 64x256 as for the grades, and 2.4 mW per
# 256x128, the 1.2 mW of a 256x64 scaled by the bits of each access.
[power]
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeram7_64x256 = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.678

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["ten_*"]
modes     = ["func"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name      = ["wbk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained run: cycles per 256x256 to 128x128 request, back to back
[[goal]]
figure = "bench_request_cycles"
max    = 17000
