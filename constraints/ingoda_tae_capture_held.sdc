# Ingoda-TAE scan capture mode with scan_en held low, as the layouts of releases 1.1 to 2.0 were built

# Their flows read this after the capture SDC, so that they rebuild to their records. The capture
# SDC alone times scan_en as data, in every sign-off and in every layout from release 2.1 on.
set_case_analysis 0 [get_ports scan_en]
