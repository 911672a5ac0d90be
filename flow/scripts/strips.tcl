# Macro strips

# Strips from the north edge down, each with its orientation and its wrappers from west to east.
# The macro pins lie on the LEF's south edge, so R0 faces them south and MX faces them north.
set ::macro_strips {
  {R0 {u_stim0 u_log0l u_log1l}}
  {MX {u_stim1 u_log0h u_log1h}}
  {R0 {u_exp0 u_inj0 u_inj1 u_exp1}}
}
set ::seed_wrapper u_seed

# Find the macro inside a wrapper, whether the netlist was flattened with '.' or kept with '/'
proc find_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro found in wrapper $wrapper"
}

# Width in um that a strip needs: its macros, a corridor after the first one and at the east end,
# and a halo on each side of every other gap
proc strip_width {block wrappers} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {2 * $::env(CORRIDOR_WIDTH) + 2 * $halo_x * ([llength $wrappers] - 2)}]
  foreach wrapper $wrappers {
    set width [expr {$width + [[[find_macro $block $wrapper] getMaster] getWidth] / double($dbu)}]
  }
  return $width
}
