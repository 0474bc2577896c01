# Heathfield constraints for the layout steps

source $::env(HEATHFIELD_FUNC_SDC)

# Free scan_en so that repair also times the shift paths through SI and fixes their hold.
# Sign-off holds it at 0 in the functional mode and at 1 in the shift mode.
unset_case_analysis [get_ports scan_en]

# Time no path from scan_en, which is static in both modes and only left free for the SI paths.
set_false_path -from [get_ports scan_en]
