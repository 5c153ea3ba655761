set def_file $env(DEF)
set platform $env(FLOW_HOME)/platforms/asap7

# BUMP MAP
# Each rail has a bump every 50 um with a 16 um pad. The two rails alternate
# on a 25 um checkerboard centred on the die, and a bump counts if its pad
# lies wholly over the die.
set pitch 25.0
set pad 16.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef build/cpr_lane/views/cpr_lane.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc positions {length} {
  global pitch pad
  set middle [expr {$length / 2.0}]
  set found {}
  for {set step -20} {$step <= 20} {incr step} {
    set at [expr {$middle + ($step + 0.5) * $pitch}]
    if {$at - $pad / 2 >= 0 && $at + $pad / 2 <= $length} {
      lappend found [list $step $at]
    }
  }
  return $found
}

# M9 STRAPS
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
    }
  }
  if {![llength $straps($net)]} {
    puts stderr "$def_file has no M9 straps on $net"
    exit 1
  }
}

# FEED POINTS
# One point on the centre line of every strap of the rail under each pad.
foreach {net parity} {VDD 0 VSS 1} {
  set points {}
  foreach column [positions $width] {
    lassign $column i x
    foreach row [positions $height] {
      lassign $row j y
      if {(($i + $j) & 1) != $parity} {
        continue
      }
      foreach strap $straps($net) {
        lassign $strap low high
        if {$high > $x - $pad / 2 && $low < $x + $pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2}] $y]
        }
      }
    }
  }
  puts "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
