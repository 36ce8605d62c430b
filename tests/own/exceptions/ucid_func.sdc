create_clock -name core_clk -period 1250 [get_ports core_clk]
set psf_windows [get_pins {u_polar.u_psf/unit_window[*]}]

if {[info exists ::env(UCID_RELAXED)]} {
    set_max_delay 2500 -to $psf_windows
}
set_false_path -hold -through $psf_windows
