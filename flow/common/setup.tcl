source $::env(PNR_HOOKS)

# LIBRARIES
foreach lef $::env(LEFS) {
    read_lef $lef
}
# From the clock tree on, the slow corner times setup and the fast one hold.
if {[info exists ::env(LIBS_FF)]} {
    define_corners ss ff
    foreach lib $::env(LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(LIBS_FF) {
        read_liberty -corner ff $lib
    }
} else {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}

# DESIGN
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS KEPT OUT OF REPAIR
# The platform's congested cells, flops without a scan twin, and every SLVT
# flop, since none may drive an SRAM pin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICG*
    DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL}

# Clock wires are estimated on M5, which has a third of the platform's
# clock resistance figure.
set_wire_rc -clock -layer M5
