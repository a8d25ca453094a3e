# Layout flow constraints of the 1.5 GHz grade

# Start from the functional constraints
source [file join [file dirname [info script]] ufr_1500_func.sdc]

# Shift enable

# Free the shift enable, so that placement and repair see the scan paths
# and pad them for hold. The shift mode's own constraints hold it at 1 at
# sign-off. Test mode stays at 0, because the paths through its reset
# bypass are timed only at the slow scan clock and need no repair here.
unset_case_analysis [get_ports scan_en_i]

# Give the enable tree one core period. The tester changes the enable only
# between shift and capture, with the scan clock stopped, so its hold check
# is dropped.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en_i]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en_i]
set_false_path -hold -from [get_ports scan_en_i]
