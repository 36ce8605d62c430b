source $::env(FLOW_DIR)/ucid8/settings.tcl

# FUNCTIONAL ECO
# Registers whose next state the patch changes, beside the new ones that
# synthesis adds. The equivalence check of sign-off proves the list.
set eco_name dtx_off
set eco_changed_registers {u_in.fifo_mem[?][68]* u_apb.u_regs.prdata[16]*}
set eco_port_buffer BUFx2_ASAP7_75t_R
set eco_scan_master_of {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

# New cells start at the mean of what they connect to, and may then move
# this far to a legal site.
set eco_place_rounds 20
set eco_max_displacement 40

# Repair of the new and changed nets
set eco_setup_margin 10
set eco_hold_margin 5
