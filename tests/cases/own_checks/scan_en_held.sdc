# Shift mode with scan_en held at 1

set_case_analysis 1 [get_ports scan_en]
