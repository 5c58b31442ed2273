# Extractions of a finished layout for the calibration of the flow's extraction

source flow/settings.tcl
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : $flow_dir}]
set folder $work_dir/calibration
file mkdir $folder

read_db $flow_dir/final/$top.odb
source flow/rc.tcl
set rules $platform/rcx_patterns.rules

# the kit's rules as they are
set extraction_capacitance {}
set extraction_resistance {}
extract_parasitics -ext_model_file $rules
write_spef $folder/kit.spef

# One metal's capacitance or resistance at 1.5 times the kit's in each extraction. The fit reads
# each metal's share of a net from the difference to the kit's extraction. Signals use Metal1 to
# Metal5 only.
foreach quantity {capacitance resistance} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set extraction_capacitance {}
    set extraction_resistance {}
    set extraction_$quantity [list $layer 1.5]
    extract_parasitics -ext_model_file [calibrated_rules $rules $folder/${quantity}_$layer.rules]
    write_spef $folder/${quantity}_$layer.spef
  }
}
puts "calibration extractions written to $folder"
