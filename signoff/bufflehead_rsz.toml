# ----------------------------------------------------------------------------
# bufflehead_rsz.toml    Sign-off configuration of the resize engine
# ----------------------------------------------------------------------------

include  = "signoff/bufflehead_rsz.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/bufflehead_rsz.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The kit's models OR a write into the old word; these overwrite.
[[macro]]
name  = "fakeram_256x64"
model = ["build/bench/tb/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/bench/tb/sram/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Later runs
# ----------------------------------------------------------------------------

# The twelve runs of release 1.1 fill the bench's list, so the runs of the
# release 1.2 change and the shift-mode entry stand beside them as a second
# bench of the same top.
[[extra_bench]]
top      = "bufflehead_rsz_tb"
files    = ["build/bench/tb/sram/fakeram_256x64.sv", "build/bench/tb/sram/fakeram7_64x256.sv",
            "build/bench/tb/passthrough_agent.sv", "build/bench/tb/bufflehead_rsz_tb.sv"]
plusargs = ["+test=short_descriptor", "+test=late_descriptor", "+test=discard_idle",
            "+test=load_meet", "+test=discard_gap", "+test=held_beat",
            "+test=discard_resume", "+test=gap_rules", "+test=shift_entry"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_chain_*_lockup"]
reason = "lockup latches where a scan chain passes from the pclk domain to the clk domain"

[[allow]]
what   = "unread_input"
names  = [
    "pix_tdata[24]", "pix_tdata[25]", "pix_tdata[26]", "pix_tdata[27]", "pix_tdata[28]", "pix_tdata[29]",
    "pix_tdata[30]", "pix_tdata[31]", "pix_tdata[56]", "pix_tdata[57]", "pix_tdata[58]", "pix_tdata[59]",
    "pix_tdata[60]", "pix_tdata[61]", "pix_tdata[62]", "pix_tdata[63]", "pix_tdata[88]", "pix_tdata[89]",
    "pix_tdata[90]", "pix_tdata[91]", "pix_tdata[92]", "pix_tdata[93]", "pix_tdata[94]", "pix_tdata[95]",
    "pix_tdata[120]", "pix_tdata[121]", "pix_tdata[122]", "pix_tdata[123]", "pix_tdata[124]", "pix_tdata[125]",
    "pix_tdata[126]", "pix_tdata[127]", "pix_tdata[152]", "pix_tdata[153]", "pix_tdata[154]", "pix_tdata[155]",
    "pix_tdata[156]", "pix_tdata[157]", "pix_tdata[158]", "pix_tdata[159]", "pix_tdata[184]", "pix_tdata[185]",
    "pix_tdata[186]", "pix_tdata[187]", "pix_tdata[188]", "pix_tdata[189]", "pix_tdata[190]", "pix_tdata[191]",
    "pix_tdata[216]", "pix_tdata[217]", "pix_tdata[218]", "pix_tdata[219]", "pix_tdata[220]", "pix_tdata[221]",
    "pix_tdata[222]", "pix_tdata[223]", "pix_tdata[248]", "pix_tdata[249]", "pix_tdata[250]", "pix_tdata[251]",
    "pix_tdata[252]", "pix_tdata[253]", "pix_tdata[254]", "pix_tdata[255]",
]
reason = "byte 3 of every 32-bit pixel slot is unused by the pixel format"

[[allow]]
what   = "unread_input"
names  = [
    "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
    "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
    "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register has writable bits above bit 2, so the upper write data is ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_control.u_core_sync.*", "u_reset_control.u_core_in_apb_sync.*"]
reason = "the core reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_control.u_apb_sync.*", "u_reset_control.u_apb_in_core_sync.*"]
reason = "the APB reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset_control.core_reset", "u_reset_control.core_cross_reset"]
reason = "the scan_mode bypass of the reset synchronizer; scan_mode is 0 in the functional mode, so rst_n reaches these registers only through the synchronizer there"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.control_pause"]
reason = "the pause bit of CONTROL enters a two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.g_counter[*].gray", "u_apb_registers.level_gray"]
reason = "Gray-coded event counters and queue level, one bit changing per core cycle, enter two-flop synchronizers in the pclk domain; the crossing paths are bounded to one core period"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The release 1.1 logic of each power weakness, put back into the RTL.
# Outputs stay bit exact, so only the gate timing check sees them.
[[fault]]
name    = "dr37_restored"
patch   = "eco/faults/dr37_restored.patch"
build   = "make --no-print-directory bench-sources"
command = "python3 scripts/gate_timing.py --source build/bench --runs discard_gap --work build/fault/dr37"
says    = "GATE TIMING FAIL"

[[fault]]
name    = "dr38_restored"
patch   = "eco/faults/dr38_restored.patch"
build   = "make --no-print-directory bench-sources"
command = "python3 scripts/gate_timing.py --source build/bench --runs held_beat --work build/fault/dr38"
says    = "GATE TIMING FAIL"

# The descriptor macro gate stuck. Held at 0 the macro misses its writes,
# which the assertion write_clocked reports in the bench. Held at 1 the macro
# is clocked in every gap.
[[fault]]
patch = "eco/faults/macro_gate_low.patch"
build = "make --no-print-directory bench-sources"
fails = "bench"

[[fault]]
name    = "macro_gate_high"
patch   = "eco/faults/macro_gate_high.patch"
build   = "make --no-print-directory bench-sources"
command = "python3 scripts/gate_timing.py --source build/bench --runs idle --work build/fault/macro_gate_high"
says    = "GATE TIMING FAIL"
