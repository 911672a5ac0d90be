# SRAM clock pins off the tree

# Take the SRAM clock pins off the clk_core root net, so that the tree is built for the registers alone
# and the SRAMs can be hung on it afterwards at their own, earlier, tap
set root [[[ord::get_db_block] findBTerm clk_core] getNet]
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] ne $root} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the clk_core root net"
    }
    $iterm disconnect
    incr removed
  }
}
puts "Clock tree: $removed SRAM clock pins taken off the tree"
