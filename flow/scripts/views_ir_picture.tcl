# IR drop picture

# Usage: tclsh views_ir_picture.tcl NET.voltage.csv SUPPLY_VOLTS LAYER picture.png
lassign $argv csv_file supply layer png_file
set width 800

# Read the nodes of one layer: x and y in um and the voltage
set file [open $csv_file]
set header [split [string tolower [gets $file]] ,]
set columns {}
foreach name {layer x y voltage} {
  set index [lsearch -regexp $header "^\\s*${name}"]
  if {$index < 0} {
    error "$csv_file has no $name column in its header: $header"
  }
  lappend columns $index
}
lassign $columns layer_column x_column y_column voltage_column
set nodes {}
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[string trim [lindex $fields $layer_column]] ne $layer} continue
  lappend nodes [list [lindex $fields $x_column] [lindex $fields $y_column] [lindex $fields $voltage_column]]
}
close $file
if {![llength $nodes]} {
  error "$csv_file has no node on $layer"
}

# Drop of each node from the supply; a ground net rises instead
set x_max 0.0
set y_max 0.0
set worst 0.0
foreach node $nodes {
  lassign $node x y volts
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
  set worst [expr {max($worst, abs($supply - $volts))}]
}
set height [expr {int($width * $y_max / $x_max) + 1}]
set scale [expr {($width - 1) / $x_max}]

# Keep the worst drop in each pixel
array set pixel {}
foreach node $nodes {
  lassign $node x y volts
  set key [expr {int($x * $scale)}],[expr {$height - 1 - int($y * $scale)}]
  set drop [expr {abs($supply - $volts)}]
  if {![info exists pixel($key)] || $pixel($key) < $drop} {
    set pixel($key) $drop
  }
}

# Colour from blue (no drop) through green to red (the worst drop); grey where the layer has no node
proc colour {fraction} {
  set red [expr {int(255 * min(1.0, max(0.0, 2 * $fraction - 1)))}]
  set blue [expr {int(255 * min(1.0, max(0.0, 1 - 2 * $fraction)))}]
  set green [expr {255 - $red - $blue}]
  return [binary format ccc $red $green $blue]
}
set rows ""
for {set row 0} {$row < $height} {incr row} {
  append rows [binary format c 0]
  for {set column 0} {$column < $width} {incr column} {
    if {[info exists pixel($column,$row)]} {
      append rows [colour [expr {$worst > 0 ? $pixel($column,$row) / $worst : 0}]]
    } else {
      append rows [binary format ccc 48 48 48]
    }
  }
}

# Write the PNG
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set out [open $png_file wb]
puts -nonewline $out [binary format c8 {0x89 0x50 0x4e 0x47 0x0d 0x0a 0x1a 0x0a}]
puts -nonewline $out [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $out [chunk IDAT [zlib compress $rows]]
puts -nonewline $out [chunk IEND ""]
close $out
puts [format "IR picture: %d nodes on %s, worst drop %.2f mV, %s" [llength $nodes] $layer [expr {1000 * $worst}] $png_file]
