# The capture mode as it stood before scan_en was timed in it.
set sdc_mode capture
set sdc_drivers 1
source constraints/chest_common.sdc
set_case_analysis 0 [get_ports scan_en]
