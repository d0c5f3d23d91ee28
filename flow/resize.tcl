# scan_en is held by case analysis, so repair_design would leave its 7,000 SE
# pins on one unbuffered net; it is freed for this stage only, which the SDC
# that later stages read does not keep
unset_case_analysis [get_ports scan_en]

# spare-cell islands, on the global placement before it is legalised
source [file join [file dirname [info script]] spares.tcl]
