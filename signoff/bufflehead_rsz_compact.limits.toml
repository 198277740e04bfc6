# ----------------------------------------------------------------------------
# bufflehead_rsz_compact.limits.toml    Limits of the compact derivative
# ----------------------------------------------------------------------------

# The compact derivative of the resize engine: the same block, function,
# macros, clocks and port budgets as the 1.475 GHz grade, in a smaller 2:1
# outline for a chip that needs the area back from each of its four engines.

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells: twice the planned 80,000, because synthesis
# settings alone move the count by half. The planned size is in the documents.
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64  = 1.2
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

# Outline: about 70% starting utilization of the release 1.2 netlist in a
# 2:1 outline, 14% below the 34,976 um2 of the 1.475 GHz grade
[[goal]]
figure = "die_area_um2"
max    = 30000
