# ----------------------------------------------------------------------------
# settings_1600.tcl    Layout settings of the 1.6 GHz grade
# ----------------------------------------------------------------------------

set func_sdc              constraints/func_1600.sdc

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_table             flow/pins_release12.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Setup repair removes buffers, the reset ports' own among them, so the port
# buffers are kept from it.
set keep_port_buffers     1
set bus_entry_buffer      BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Hold at the bus entry needs about 48 ps of data delay at FF, for the
# reference register's spread between its early and late arrival, the
# register's offset, the uncertainty and the hold time. Each bit gets one
# delay cell in place of the chain of up to four that hold repair built. The
# estimate before routing missed the routed hold of these bits by up to 15 ps
# either way, so every bit below the target takes the largest cell, and the
# RVT port buffer adds the rest.
set bus_entry_hold_target 16
set bus_entry_delays      {HB4xp67_ASAP7_75t_R 45}
