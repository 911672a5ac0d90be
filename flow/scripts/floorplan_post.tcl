# Scan flops and pins

set block [ord::get_db_block]

# Swap every flop for its scan twin, to be stitched after placement
scan_replace
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan: $scan_flops scan flops"

source $::env(FLOW_SCRIPTS)/pins.tcl
