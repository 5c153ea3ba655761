foreach name {LEVEL DEF FLOW_HOME} {
  if {![info exists env($name)]} {
    puts "FAIL spare_reach: $name is not set"
    exit 1
  }
}
set level $env(LEVEL)
set def_file $env(DEF)
set settings_file flow/$level.tcl
set platform $env(FLOW_HOME)/platforms/asap7

# The spare settings are read last by the level's settings when GRADE names
# them (spare), as in the flow of the spare and fixed levels.
set grade [expr {[info exists env(GRADE)] ? $env(GRADE) : ""}]
set lane_lef [expr {[info exists env(LANE_LEF)] ? $env(LANE_LEF) : "build/cpr_lane_$grade/views/cpr_lane.lef"}]
set spare_list [expr {[info exists env(SPARE_LIST)] ? $env(SPARE_LIST) : ""}]

set results {}

proc judge {item passed value target} {
  global results
  lappend results [list $item [expr {$passed ? "pass" : "miss"}] $value $target]
}

proc figure {item value note} {
  global results
  lappend results [list $item figure $value $note]
}

proc unreadable {what} {
  global level
  puts "FAIL spare_reach $level: $what"
  exit 1
}

proc microns {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Distance from a point to a rectangle, 0 inside it.
proc to_rect {x y rect} {
  lassign $rect x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

proc shortlist {names} {
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names {, }]
}

# INPUTS
foreach file [list $def_file $settings_file] {
  if {![file readable $file]} {
    unreadable "$file is missing"
  }
}
if {[catch {source $settings_file} message]} {
  unreadable "$settings_file cannot be read: $message"
}
set settings {SPARE_CELLS SPARE_VT SPARE_REACH}
if {$level eq "cpr_lane"} {
  lappend settings SPARE_COLUMNS SPARE_ROWS MEMORY_HALO
} else {
  lappend settings SPARE_PITCH SPARE_REGISTER_FILE SPARE_NEAR_REGISTERS SPARE_NEAR_DISTANCE
}
foreach name $settings {
  if {![info exists $name]} {
    unreadable "$settings_file sets no $name with GRADE '$grade'"
  }
}
if {[llength $SPARE_CELLS] % 2 || [llength $SPARE_CELLS] == 0} {
  unreadable "SPARE_CELLS is not a list of roles and cells"
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  lappend lefs $platform/lef/$macro.lef
}
if {$level eq "spantik_cpr"} {
  if {![file readable $lane_lef]} {
    unreadable "$lane_lef is missing"
  }
  lappend lefs $lane_lef
}
foreach file [concat $lefs [list $def_file]] {
  set reader [expr {[file extension $file] eq ".def" ? "read_def" : "read_lef"}]
  if {[catch {$reader $file} message]} {
    unreadable "$file cannot be read: $message"
  }
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  unreadable "$def_file does not hold $level"
}
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core xMax] <= [$core xMin]} {
  unreadable "$def_file has no rows, so no core"
}

# INSTANCES BY KIND
# Spare cells are found by name (spare_cNN_ROLE). Fill, decap and taps are
# left out of the reach, as are the lanes and memories.
set spares {}
set cells {}
set memories {}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^spare_c(\d+)_(\w+)$} $name -> cluster role]} {
    lappend spares [list $inst $cluster $role]
  } elseif {[$master isBlock]} {
    if {[$master getName] eq "cpr_lane"} {
      lappend lanes $inst
    } else {
      lappend memories $inst
    }
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  unreadable "$def_file holds no standard cell"
}

# CLUSTERS
# A cluster is complete when it holds every role of SPARE_CELLS, each on its
# own master in the spare Vt and placed. Only complete clusters count below.
set roles [dict create {*}$SPARE_CELLS]
set members {}
set faults {}
foreach entry $spares {
  lassign $entry inst cluster role
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $roles $role]} {
    lappend faults "$name has no role"
  } elseif {$master ne "[dict get $roles $role]_ASAP7_75t_$SPARE_VT"} {
    lappend faults "$name is $master"
  } elseif {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend faults "$name is not placed"
  } else {
    dict set members $cluster $role $inst
  }
}

set clusters {}
set incomplete {}
set widest 0.0
foreach cluster [lsort -dictionary [lsort -unique [lmap entry $spares {lindex $entry 1}]]] {
  set found [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}]
  set missing [lmap role [dict keys $roles] {expr {[dict exists $found $role] ? [continue] : $role}}]
  if {[llength $missing]} {
    lappend incomplete "c$cluster without [join $missing { }]"
    continue
  }
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  dict for {role inst} $found {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  set widest [expr {max($widest, $x1 - $x0, $y1 - $y0)}]
  dict set clusters $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set complete [dict size $clusters]

set problems [concat $faults $incomplete]
judge clusters/whole [expr {[llength $problems] == 0}] \
  "[llength $spares] spare cells[expr {[llength $problems] ? ", [shortlist $problems]" : ", every one in a complete cluster"}]" \
  "[dict size $roles] cells a cluster, masters of SPARE_CELLS in Vt $SPARE_VT"

# CLUSTER COUNT
# The lane takes its grid exactly. The top needs at least one cluster for
# every SPARE_PITCH square of its core outside the lanes and the channel,
# because a square grid of that pitch is what puts every point within the
# reach (17 um on a side for 12 um).
set channels {}
if {$level eq "cpr_lane"} {
  set wanted [expr {$SPARE_COLUMNS * $SPARE_ROWS}]
  judge clusters/count [expr {$complete == $wanted}] "$complete complete" "$SPARE_COLUMNS x $SPARE_ROWS = $wanted"
} else {
  if {[llength $lanes] == 0} {
    unreadable "$def_file places no lane"
  }
  foreach lower $lanes {
    foreach upper $lanes {
      set low [$lower getBBox]
      set high [$upper getBBox]
      set x0 [expr {max([$low xMin], [$high xMin])}]
      set x1 [expr {min([$low xMax], [$high xMax])}]
      if {$x1 > $x0 && [$high yMin] > [$low yMax]} {
        dict set channels "[$lower getName]-[$upper getName]" [list $x0 [$low yMax] $x1 [$high yMin]]
      }
    }
  }
  if {[dict size $channels] == 0} {
    unreadable "$def_file has no channel between lane rows"
  }
  set free [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
  foreach lane $lanes {
    set box [$lane getBBox]
    set free [expr {$free - [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
  dict for {name rect} $channels {
    lassign $rect x0 y0 x1 y1
    set free [expr {$free - [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
  set wanted [expr {int(ceil($free / ($SPARE_PITCH * $SPARE_PITCH)))}]
  judge clusters/count [expr {$complete >= $wanted}] "$complete complete" \
    [format "at least %d, %.0f um2 outside the lanes and channel over %g um squared" $wanted $free $SPARE_PITCH]
}
figure clusters/extent [format "%.2f um" $widest] "widest side of a cluster's cells"

# KEEP-OUTS
# No spare cell may touch the register file's halo in the lane, nor the
# channel at the top, which is kept for repeaters.
set intruders {}
if {$level eq "cpr_lane"} {
  if {[llength $memories] != 1} {
    unreadable "the lane holds [llength $memories] macros, not the one register file"
  }
  set box [[lindex $memories 0] getBBox]
  set halo [expr {round($MEMORY_HALO * $units)}]
  set keepouts [dict create halo [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
  set target "no spare cell within $MEMORY_HALO um of [[lindex $memories 0] getName]"
} else {
  set keepouts $channels
  set target "no spare cell in the channel between [join [dict keys $channels] { and }]"
}
foreach entry $spares {
  set inst [lindex $entry 0]
  dict for {name rect} $keepouts {
    if {[overlaps [$inst getBBox] $rect]} {
      lappend intruders "[$inst getName] ($name)"
    }
  }
}
judge clusters/keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? [shortlist $intruders] : "none inside"}] $target

# REACH
# Euclidean distance from the centre of each standard cell to the nearest
# cluster centre, the centre of the box around the cluster's cells. At the
# top the channel's repeaters are left out, because no cluster may stand in
# the channel and its middle is over 30 um from the column and the strips.
set centres [dict values $clusters]
proc nearest {x y} {
  global centres
  set best Inf
  foreach point $centres {
    lassign $point cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}

set reach 0.0
set farthest none
set beyond 0
set channel_reach 0.0
set channel_cells 0
foreach inst $cells {
  set box [$inst getBBox]
  lassign [centre $box] x y
  set in_channel 0
  dict for {name rect} $channels {
    lassign $rect x0 y0 x1 y1
    if {$x * $units > $x0 && $x * $units < $x1 && $y * $units > $y0 && $y * $units < $y1} {
      set in_channel 1
    }
  }
  set distance [nearest $x $y]
  if {$in_channel} {
    incr channel_cells
    set channel_reach [expr {max($channel_reach, $distance)}]
  } else {
    if {$distance > $SPARE_REACH} {
      incr beyond
    }
    if {$distance > $reach} {
      set reach $distance
      set farthest [format "%s at (%.2f, %.2f)" [$inst getName] $x $y]
    }
  }
}
set counted [expr {[llength $cells] - $channel_cells}]
judge reach [expr {$complete > 0 && $reach <= $SPARE_REACH}] \
  [expr {$complete ? [format "%.2f um over %d cells, %d beyond, farthest %s" $reach $counted $beyond $farthest] : "no complete cluster"}] \
  "every cell within $SPARE_REACH um of a cluster"
if {$channel_cells} {
  figure reach/channel [format "%.2f um over %d cells" $channel_reach $channel_cells] "channel repeaters, not judged"
}

# NEAR THE REGISTER FILE
# At the top, a cluster counts when its centre is within the near distance
# of the centre of a register-file cell. In the lane the distance to the
# halo is only a figure, since the halo must be clear.
if {$level eq "cpr_lane"} {
  set gaps [lmap point $centres {to_rect {*}$point [list {*}[lmap value [dict get $keepouts halo] {microns $value}]]}]
  figure near/halo [expr {[llength $gaps] ? [format "%.2f um" [tcl::mathfunc::min {*}$gaps]] : "no cluster"}] \
    "nearest cluster centre to the register file's halo"
} else {
  set registers {}
  foreach inst $cells {
    if {[string match "$SPARE_REGISTER_FILE.*" [$inst getName]]} {
      lappend registers [centre [$inst getBBox]]
    }
  }
  if {[llength $registers] == 0} {
    unreadable "$def_file has no cell named $SPARE_REGISTER_FILE.*"
  }
  set near {}
  dict for {cluster point} $clusters {
    lassign $point cx cy
    set best Inf
    foreach register $registers {
      lassign $register x y
      set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
    }
    if {$best <= $SPARE_NEAR_DISTANCE} {
      lappend near [format "c%s %.1f um" $cluster $best]
    }
  }
  judge near [expr {[llength $near] >= $SPARE_NEAR_REGISTERS}] \
    "[llength $near] clusters[expr {[llength $near] ? ": [shortlist $near]" : ""}]" \
    "at least $SPARE_NEAR_REGISTERS within $SPARE_NEAR_DISTANCE um of a $SPARE_REGISTER_FILE cell ([llength $registers] cells)"
}

# SPARE LIST
# Every spare cell with its master, origin in um and DEF orientation, for
# the metal-only fix and the hand-off.
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
if {$spare_list ne ""} {
  if {[catch {
    set file [open $spare_list w]
    puts $file "instance master x y orientation"
    foreach entry [lsort -dictionary -index 0 [lmap entry $spares {list [[lindex $entry 0] getName] [lindex $entry 0]}]] {
      lassign $entry name inst
      lassign [$inst getLocation] x y
      puts $file [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] [dict get $orients [$inst getOrient]]]
    }
    close $file
  } message]} {
    unreadable "cannot write $spare_list: $message"
  }
  puts "NOTE  [llength $spares] spare cells listed in $spare_list"
}

# PENDING
# A miss listed in signoff/pending as spare_reach/LEVEL/ITEM stays open and
# does not fail the run. A listed item that passes fails, so the row goes.
set pending {}
if {[file readable signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^spare_reach/(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

set failed 0
foreach result $results {
  lassign $result item state value target
  set key $level/$item
  if {$state ne "figure" && [dict exists $pending $key]} {
    if {$state eq "miss"} {
      set state open
    } else {
      set state miss
      set value "$value; nothing fails under its pending row"
    }
  }
  if {$state eq "miss"} {
    incr failed
  }
  puts [format "%-6s %-16s %s (%s)" [string toupper $state] $item $value $target]
  if {$state eq "open"} {
    puts "       open: [dict get $pending $key]"
  }
}

if {$failed} {
  puts "FAIL spare_reach $level: $failed of [llength $results] items missed"
  exit 1
}
puts "PASS spare_reach $level: [llength $results] items"
