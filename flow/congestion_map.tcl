# Congestion map: global routes of the repaired placement, written as guides

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/repaired.odb

if {[info exists clock_layers]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  set_routing_layers -signal $signal_layers
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_rounds -allow_congestion -guide_file $::env(GUIDES)

# A tool set may add its own verdict on the placement's routability as a hook.
if {[info exists ::env(ROUTABILITY_CHECK)]} {
  puts "routability check"
  source $::env(ROUTABILITY_CHECK)
}
