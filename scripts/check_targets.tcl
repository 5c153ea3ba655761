set level $env(LEVEL)
set platform $env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists env(DEF)] ? $env(DEF) : "build/$level/6_final.def"}]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/$level/6_final.v"}]
set settings_file flow/$level.tcl

# A speed grade (GRADE set, as for its flow) takes its own settings, the top
# of a grade its grade's lane, and its layout is compared with the base level's
# final layout (FROZEN_DEF).
set grade [expr {[info exists env(GRADE)] ? $env(GRADE) : ""}]
if {[info exists env(LANE_LEF)]} {
  set lane_lef $env(LANE_LEF)
} elseif {$grade ne ""} {
  set lane_lef build/cpr_lane_$grade/views/cpr_lane.lef
} else {
  set lane_lef build/cpr_lane/views/cpr_lane.lef
}

set results {}

proc judge {item passed value target} {
  global results
  lappend results [list $item [expr {$passed ? "pass" : "miss"}] $value $target]
}

proc unreadable {what} {
  puts "FAIL check_targets: $what"
  exit 1
}

# INPUTS
foreach file [list $def_file $netlist $settings_file] {
  if {![file readable $file]} {
    unreadable "$file is missing"
  }
}
source $settings_file
set settings SLVT_LIMIT_PCT
if {$grade ne ""} {
  lappend settings MAX_UTILIZATION
}
foreach name $settings {
  if {![info exists $name]} {
    unreadable "$settings_file sets no $name"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "spantik_cpr"} {
  if {![file readable $lane_lef]} {
    unreadable "$lane_lef is missing"
  }
  read_lef $lane_lef
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  unreadable "$def_file does not hold $level"
}

# STANDARD CELLS
# Logic, buffers, flops and clock gates. Taps, fillers, decaps and macros are
# left out, as the flow counts them.
proc is_logic {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
    && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set cells 0
set slvt 0
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master]} {
    continue
  }
  incr cells
  dict incr used [$master getName]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  unreadable "$def_file holds no standard cell"
}

# The netlist must hold the same cells as the layout, so that the figures
# below hold for both.
set file [open $netlist]
set text [read $file]
close $file
set listed {}
foreach {- name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s} $text] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr listed $name
  }
}
set differing [lsort [lmap name [lsort -unique [concat [dict keys $used] [dict keys $listed]]] {
  set in_layout [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
  set in_netlist [expr {[dict exists $listed $name] ? [dict get $listed $name] : 0}]
  expr {$in_layout == $in_netlist ? [continue] : "$name ($in_layout placed, $in_netlist in the netlist)"}
}]]
set netlist_cells [tcl::mathop::+ 0 {*}[dict values $listed]]
judge netlist [expr {[llength $differing] == 0}] \
  "$cells placed, $netlist_cells in the netlist[expr {[llength $differing] ? ", differing: [join [lrange $differing 0 3] {, }]" : ""}]" \
  "the same cells in layout and netlist"

# SLVT SHARE
set share [expr {100.0 * $slvt / $cells}]
set value [format "%.1f%% (%d of %d cells)" $share $slvt $cells]
judge slvt/limit [expr {$share <= 28.0}] $value "at most 28%"
judge slvt/reserve [expr {$share <= $SLVT_LIMIT_PCT}] $value "at most $SLVT_LIMIT_PCT%, the flow's own limit"

# UTILIZATION OF A GRADE
# Standard cells, taps and macros over the core, without fill or decap, as
# the sign-off counts it. A grade keeps the base outline, so its cells take
# what they need up to the bound in its settings. At the top the bound holds
# for the top's own cells and tables in the core outside the lanes.
proc area {box} {
  global block
  set units [$block getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}]
}

if {$grade ne ""} {
  set core [$block getCoreArea]
  set used_area 0.0
  set lane_area 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set used_area [expr {$used_area + [area [$inst getBBox]]}]
    if {$name eq "cpr_lane"} {
      set lane_area [expr {$lane_area + [area [$inst getBBox]]}]
    }
  }
  set bound [expr {100.0 * $MAX_UTILIZATION}]
  set utilization [expr {100.0 * $used_area / [area $core]}]
  if {$level eq "cpr_lane"} {
    judge utilization [expr {$utilization <= $bound}] [format "%.1f%% of the core" $utilization] [format "at most %g%%" $bound]
  } else {
    set own [expr {100.0 * ($used_area - $lane_area) / ([area $core] - $lane_area)}]
    judge utilization [expr {$own <= $bound}] [format "%.1f%% of the core outside the lanes" $own] [format "at most %g%%" $bound]
    lappend results [list utilization/die figure [format "%.1f%% of the core with the lanes as macros" $utilization] "no bound"]
  }
}

# CELLS BANNED BY THE KIT UPDATE
# Inverting AND-OR and OR-AND cells with five or more inputs, and inverters
# and buffers below x1, in every Vt of the kit. Under the updated kit (KIT set
# to update) none may remain. Otherwise the count is only a figure, since the
# frozen design may still hold them.
proc inputs_of {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set banned_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(AOI\d+|OAI\d+|(?:[AO]\d+)+I)x} $name] && [inputs_of $master] >= 5} {
      lappend banned_masters $name
    } elseif {[regexp {^(INV|BUF|HB\d|CKINV)\w*?xp\d} $name]} {
      lappend banned_masters $name
    }
  }
}
if {[info exists env(ECO_TRIAL)]} {
  source flow/eco_trial.tcl
  lappend banned_masters {*}$ECO_TRIAL_BANNED
}
set kinds [lsort -unique [lmap name $banned_masters {regsub {_ASAP7_75t_\w+$} $name {}}]]
set banned 0
set found {}
foreach name $banned_masters {
  if {[dict exists $used $name]} {
    incr banned [dict get $used $name]
    lappend found "$name [dict get $used $name]"
  }
}
set banned_value "$banned cells[expr {[llength $found] ? ": [join $found {, }]" : ""}]"
if {[info exists env(KIT)] && $env(KIT) eq "update"} {
  judge banned [expr {$banned == 0}] $banned_value "none of the [llength $kinds] banned cells a Vt"
} else {
  lappend results [list banned figure $banned_value "[llength $kinds] banned cells a Vt: [join $kinds { }]"]
}

# OUTLINE, PINS AND MACROS
# Under the updated kit, after the ECO or in a grade, the layout is compared
# with the frozen level's DEF (FROZEN_DEF): the die and rows, every pin with
# its shapes, and the place and orientation of every macro must be unchanged.
# Net names may differ. A grade builds its own power grid, so only its signal
# pins are compared.
proc def_section {text name} {
  set first [string first "\n$name " $text]
  set last [string first "\nEND $name\n" $text $first]
  if {$first < 0 || $last < 0} {
    unreadable "no $name section"
  }
  return [string range $text [string first "\n" $text [expr {$first + 1}]] $last]
}

proc def_outline {text} {
  return [regexp -all -inline -line {^(?:DIEAREA|ROW) .*$} $text]
}

proc def_pins {text with_supply} {
  set pins {}
  foreach {- name body} [regexp -all -inline {\n\s*- (\S+) ([^;]*);} [def_section $text PINS]] {
    if {$with_supply || ![regexp {\+ SPECIAL\M} $body]} {
      dict set pins $name [regsub -all {\s+} [regsub {\+ NET \S+ } $body {}] { }]
    }
  }
  return $pins
}

proc def_macros {text masters} {
  set pattern "\\n\\s*- (\\S+) ([join $masters |]) \\+ (?:SOURCE \\w+ \\+ )?(?:FIXED|FIRM|PLACED|LOCKED) \\( (-?\\d+) (-?\\d+) \\) (\\w+)"
  set places {}
  foreach {- name master x y orient} [regexp -all -inline $pattern [def_section $text COMPONENTS]] {
    dict set places $name "$master $x $y $orient"
  }
  return $places
}

proc differing {found wanted} {
  lmap name [lsort -unique [concat [dict keys $found] [dict keys $wanted]]] {
    if {[dict exists $found $name] && [dict exists $wanted $name] && [dict get $found $name] eq [dict get $wanted $name]} {
      continue
    }
    set name
  }
}

if {$grade ne "" || ([info exists env(KIT)] && $env(KIT) eq "update")} {
  if {![info exists env(FROZEN_DEF)] || ![file readable $env(FROZEN_DEF)]} {
    unreadable "FROZEN_DEF names no readable frozen layout"
  }
  set file [open $def_file]
  set final_text [read $file]
  close $file
  set file [open $env(FROZEN_DEF)]
  set frozen_text [read $file]
  close $file
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
  set compared [expr {$grade eq "" ? "eco" : "base"}]

  set final_outline [def_outline $final_text]
  set frozen_outline [def_outline $frozen_text]
  judge $compared/outline [expr {[llength $final_outline] > 1 && $final_outline eq $frozen_outline}] \
    "[llength $final_outline] die and row lines, [expr {$final_outline eq $frozen_outline ? "as" : "differing from"}] $env(FROZEN_DEF)" \
    "die and rows unchanged"

  set final_pins [def_pins $final_text [expr {$grade eq ""}]]
  set frozen_pins [def_pins $frozen_text [expr {$grade eq ""}]]
  set moved [differing $final_pins $frozen_pins]
  judge $compared/pins [expr {[dict size $frozen_pins] > 0 && [llength $moved] == 0}] \
    "[dict size $final_pins] [expr {$grade eq "" ? "pins" : "signal pins"}], [expr {[llength $moved] ? "changed: [join [lrange $moved 0 3] {, }]" : "none changed"}]" \
    "pins and their shapes unchanged"

  set final_macros [def_macros $final_text $macro_masters]
  set frozen_macros [def_macros $frozen_text $macro_masters]
  set moved [differing $final_macros $frozen_macros]
  judge $compared/macros [expr {[dict size $final_macros] > 0 && [dict size $final_macros] == [llength $macros]
      && [llength $moved] == 0}] \
    "macros: [dict size $final_macros] ([join $macro_masters {, }])[expr {[llength $moved] ? ", changed: [join [lrange $moved 0 3] {, }]" : ", none changed"}]" \
    "memories and partitions in place"
}

# CELL AREA OF A GRADE
# Standard-cell area of the grade's synthesized, placed and routed netlists
# against the same stages of the base level, from the folders of DEF and
# FROZEN_DEF. A level made by ECO from a grade has no stages of its own
# before routing, so STAGE_FOLDER names the grade's folder for those.
proc cell_area {file} {
  global block
  if {![file readable $file]} {
    unreadable "$file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[file extension $file] eq ".def"} {
    set instances [regexp -all -inline -line {^\s*- \S+ (\S+)} [def_section $text COMPONENTS]]
  } else {
    set instances [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s} $text]
  }
  set counts {}
  foreach {- name} $instances {
    dict incr counts $name
  }
  set units [$block getDbUnitsPerMicron]
  set total 0.0
  dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      unreadable "$file holds $name, which no library has"
    }
    if {[is_logic $master]} {
      set total [expr {$total + $count * double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  if {$total <= 0} {
    unreadable "$file holds no standard cell"
  }
  return $total
}

if {$grade ne ""} {
  set folder [expr {[info exists env(STAGE_FOLDER)] ? $env(STAGE_FOLDER) : [file dirname $def_file]}]
  set base_folder [file dirname $env(FROZEN_DEF)]
  foreach {stage grade_file base_file} [list \
      synthesized $folder/synth.v $base_folder/synth.v \
      placed $folder/3_place.def $base_folder/3_place.def \
      routed $def_file $env(FROZEN_DEF)] {
    set grade_area [cell_area $grade_file]
    set base_area [cell_area $base_file]
    lappend results [list area/$stage figure \
      [format "%.1f um2, %+.1f%% on %.1f um2 of the base" $grade_area [expr {100.0 * ($grade_area / $base_area - 1.0)}] $base_area] \
      "standard cells of $grade_file and $base_file"]
  }
}

# UPDATE LOOP LATENCY
# The figure that the testbench prints and sign-off records in its report of
# this level. The latest report that holds it counts. A grade's level counts
# only its own runs, a level named by REPORT_NAME (revision B) only that
# name's, and the other levels the runs of their design's name and its ECO
# and trial.
if {[info exists env(REPORT_NAME)]} {
  set report_name $env(REPORT_NAME)
} elseif {[info exists env(GRADE)]} {
  set report_name "${level}_$env(GRADE)"
} else {
  set report_name "$level\(_eco|_trial\)?"
}
set reports [lsort -unique [glob -nocomplain build/signoff*/report.json build/signoff*/*/report.json]]
set latency ""
set source ""
foreach report [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {^\{\s*"version": "[^"]*",\s*"name": "([^"]+)"} $text -> name]
      || ![regexp "^$report_name\$" $name]} {
    continue
  }
  set figures [regexp -all -inline {"bench_(?:max_)?update_loop_cycles": ([0-9.]+)} $text]
  if {[llength $figures]} {
    set latency [tcl::mathfunc::max {*}[lmap {- figure} $figures {set figure}]]
    set source $report
  }
}
if {$latency eq ""} {
  judge latency 0 "not found in [llength $reports] sign-off reports under build/signoff*" "at most 40 cycles"
} else {
  judge latency [expr {$latency <= 40}] "[format %g $latency] cycles ($source)" "at most 40 cycles"
}

# PENDING
# A miss listed in signoff/pending as check_targets/LEVEL/ITEM stays open and
# does not fail the run. A listed item that passes fails, so the row goes.
set pending {}
if {[file readable signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^check_targets/(\S+)\s+(.*)$} $line -> key reason]} {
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
  puts [format "%-6s %-14s %s (%s)" [string toupper $state] $item $value $target]
  if {$state eq "open"} {
    puts "       open: [dict get $pending $key]"
  }
}

if {$failed} {
  puts "FAIL check_targets $level: $failed of [llength $results] items missed"
  exit 1
}
puts "PASS check_targets $level: [llength $results] items"
