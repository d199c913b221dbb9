# Bump array over the top's M9 mesh

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# Collect each rail's M9 straps, west to east
proc straps { net_name } {
  global block micron
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" } {
        lappend found [list [expr { ([$wire xMin] + [$wire xMax]) / 2 / $micron }] \
                         [expr { [$wire yMin] / $micron }] [expr { [$wire yMax] / $micron }]]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

# Put a bump of each rail every 50 um in both directions, VSS offset by half a
# pitch each way, and feed each bump at three points along the strap under its
# 16 um pad
set pitch 50.0
set pad 16.0
set output [open $::env(BUMPS_TOML) w]
puts $output "# Bump feed points on the M9 mesh (layer, x, y in um), from [file tail $::env(STAGE_DEF)]"
foreach {net first shift} {VDD 0 0.0 VSS 1 25.0} {
  set points {}
  set index 0
  foreach strap [straps $net] {
    lassign $strap x y0 y1
    if { $index % 2 == $first % 2 } {
      for { set y [expr { $y0 + $pad / 2 + $shift }] } { $y + $pad / 2 <= $y1 } { set y [expr { $y + $pitch }] } {
        foreach dy [list [expr { -$pad / 2 }] 0.0 [expr { $pad / 2 }]] {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr { $y + $dy }]]
        }
      }
    }
    incr index
  }
  puts $output "sources.$net = \[[join $points {, }]\]"
  puts "Bumps: $net fed at [llength $points] points"
}
close $output
