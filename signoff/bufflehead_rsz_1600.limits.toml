# ----------------------------------------------------------------------------
# bufflehead_rsz_1600.limits.toml    Limits of the 1.6 GHz speed grade
# ----------------------------------------------------------------------------

# The faster grade of the resize engine: the same block, outline and macros,
# with the core clock at 1.6 GHz (625 ps) at SS, 0.63 V, 100 C. In the
# faster grade the whole front end runs at 1.6 GHz, so each core-clock port
# keeps the share of the period that it has at 1.475 GHz, rounded up to the
# picosecond. Uncertainty, the APB clock and the scan shift mode are
# unchanged.

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells: twice the planned 80,000, because synthesis
# settings alone move the count by half. The planned size is in the documents.
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power for the static IR drop: 1.2 and 1.5 mW at 1.475 GHz, scaled
# with the clock to 1.6 GHz and rounded up.
[power]
macro_mw.fakeram_256x64  = 1.31
macro_mw.fakeram7_64x256 = 1.63

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.625

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.625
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

# 270 ps of 678 ps
[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 0.249]
output_ns = [0.0, 0.249]

# 305 ps of 678 ps
[[timing.port]]
name      = ["ten_*"]
modes     = ["func"]
input_ns  = [0.0, 0.282]
output_ns = [0.0, 0.282]

# 240 ps of 678 ps
[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.222]
output_ns = [0.0, 0.222]

# 370 ps of 678 ps on each side of the pass-through bus
[[timing.port]]
name      = ["wbk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.342]
output_ns = [0.0, 0.342]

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

# The outline of the 1.475 GHz grade: a 257.904 x 129.06 um core (2:1)
# inside a 2.16 um margin, so the chip takes either grade in one slot
[[goal]]
figure = "die_area_um2"
max    = 34976
