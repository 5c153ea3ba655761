# A grade keeps the base level's die, rows, tracks, signal pins and macro
# places. Cells, taps, supply pins, nets, grid, blockages and halos of the
# base DEF are dropped, since the grade has other cells and its floorplan
# script makes the rest.
proc read_frozen_floorplan {frozen_def floorplan_def} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] 0
    }
  }

  set file [open $frozen_def]
  set lines [split [read $file] \n]
  close $file

  set header {}
  set components {}
  set pins {}
  set section header
  set pin {}
  foreach line $lines {
    if {[regexp {^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|END DESIGN)\M} $line -> name]} {
      set section $name
      continue
    }
    if {[regexp {^END (\w+)} $line]} {
      set section skip
      continue
    }
    switch -- $section {
      header {
        if {[string trim $line] ne ""} {
          lappend header $line
        }
      }
      COMPONENTS {
        if {[regexp {^\s*- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} \
            $line -> name master status x y orient] && [dict exists $macros $name]} {
          lappend components "    - $name $master + FIXED ( $x $y ) $orient ;"
          dict set macros $name 1
        }
      }
      PINS {
        if {[regexp {^\s*- } $line]} {
          set pin [list $line]
        } elseif {[llength $pin]} {
          lappend pin $line
        }
        if {[llength $pin] && [regexp {;\s*$} $line]} {
          if {![regexp {\+ SPECIAL\M} [join $pin " "]]} {
            lappend pins {*}$pin
            incr pin_count
          }
          set pin {}
        }
      }
    }
  }
  if {![info exists pin_count]} {
    error "$frozen_def holds no signal pin"
  }
  set missing [dict keys [dict filter $macros value 0]]
  if {[llength $missing]} {
    error "$frozen_def does not place [join $missing {, }]"
  }
  if {![regexp {^DIEAREA } [join $header \n]] && ![regexp {\nDIEAREA } [join $header \n]]} {
    error "$frozen_def has no die area"
  }

  set file [open $floorplan_def w]
  puts $file [join $header \n]
  puts $file "COMPONENTS [llength $components] ;"
  puts $file [join $components \n]
  puts $file "END COMPONENTS"
  puts $file "PINS $pin_count ;"
  puts $file [join $pins \n]
  puts $file "END PINS"
  puts $file "END DESIGN"
  close $file
  read_def -floorplan_initialize $floorplan_def
  puts "frozen floorplan: die, [regexp -all -line {^ROW } [join $header \n]] rows, $pin_count pins and\
    [llength $components] macros from $frozen_def"
}
