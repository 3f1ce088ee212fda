# Buffer the scan enable as a plain net. Both modes hold it constant by case
# analysis, which would hide its load from the repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
