# the flow times the functional mode with scan_mode and scan_en left free, so that the shift paths get hold
# repair. The setup of scan_en is judged in the shift mode, against its 10 ns clock.
set scan_pins_free 1
source [file join [file dirname [info script]] emory_amc_func.sdc]
unset scan_pins_free

# scan_en changes only between shift and capture, with the clocks at the shift rate
set_false_path -setup -from [get_ports scan_en]

# scan_mode is static in every mode and is held by case analysis in both sign-off modes
set_false_path -setup -from [get_ports scan_mode]
