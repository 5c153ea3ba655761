# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, which stops the drop analysis.
# They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TOP GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the column, the strips and
# the channel; the lanes block those layers. M7 straps run north to south
# over everything and land on the lanes' M6 pins. M8 and M9 bring the supply
# from the bumps, one per rail every 50 um. M9, which takes the bumps and is
# thin, has straps every 5 um, since at 10 um the current of a bump spread so
# poorly that the south-east corner dropped 2.25% (runs record 12). M8 stays
# at 10 um, because each M7-M8 crossing is a via that M7's signals must pass.
# The M6-M7 and M8-M9 vias take a cut pitch that keeps the deck's via spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -macro -cells cpr_lane -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# TABLE MEMORIES
# Supply on M4 stripes, reached by the M5 straps that cross them.
define_pdn_grid -name memories -macro -cells fakeram7_256x32 -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M3 LADDERS IN THE CHANNEL
# Each M5 strap drops a stack of vias to every rail that it crosses, and the
# stack's M4 pad takes a horizontal M4 track. In the channel, which every bus
# between the strips and the far lanes crosses, those pads cost the tracks
# that the buses need most. There every rail keeps its via to M3 under each
# strap, an M3 ladder under the strap joins those vias, and only every
# LADDER_STEP-th rail of a net keeps the vias on to M5. Each rail is then
# still fed at every strap, and no rail is more than two rails of M3 from a
# full stack (runs record 20).
set LADDER_STEP 4
set LADDER_DEPTH 4.0

proc ladder_stacks {net ylo yhi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stacks [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set yc [$box yCenter]
      if {$yc < $ylo * $dbu || $yc > $yhi * $dbu} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set layers [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        if {$layers ni {M2-M3 M3-M4 M4-M5}} continue
        lassign [$box getViaXY] x y
        dict set stacks "$x $y" $layers $box
      } elseif {[[$box getTechLayer] getName] eq "M3"} {
        dict set stacks "[$box xCenter] $yc" M3 $box
        dict set stacks "[$box xCenter] $yc" swire $swire
      }
    }
  }
  return $stacks
}

proc build_ladders {ylo yhi step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m3 [[ord::get_db_tech] findLayer M3]
  set ladders 0
  set cut 0
  foreach net {VDD VSS} {
    # Full stacks only, grouped by strap and sorted from south to north.
    set columns [dict create]
    dict for {key parts} [ladder_stacks $net $ylo $yhi] {
      if {[dict size $parts] != 5} continue
      lassign $key x y
      dict lappend columns $x [list $y $parts]
    }
    dict for {x column} $columns {
      set column [lsort -integer -index 0 $column]
      # A ladder runs between rails of one net that are two rows apart; a
      # wider gap (a halo, a memory) starts another ladder.
      set segments {}
      set segment {}
      set last {}
      foreach entry $column {
        set y [lindex $entry 0]
        if {$last ne {} && $y - $last > 0.8 * $dbu} {
          lappend segments $segment
          set segment {}
        }
        lappend segment $entry
        set last $y
      }
      lappend segments $segment
      foreach segment $segments {
        set count [llength $segment]
        if {$count < 2} continue
        set first [dict get [lindex $segment 0 1] M3]
        set final [dict get [lindex $segment end 1] M3]
        set swire [dict get [lindex $segment 0 1] swire]
        odb::dbSBox_create $swire $m3 [$first xMin] [$first yMin] [$first xMax] [$final yMax] STRIPE
        incr ladders
        set index 0
        foreach entry $segment {
          if {$index % $step != $step / 2 && !($count <= $step / 2 && $index == 0)} {
            foreach layers {M3-M4 M4-M5} {
              odb::dbSBox_destroy [dict get [lindex $entry 1] $layers]
            }
            incr cut
          }
          incr index
        }
      }
    }
  }
  puts "channel ladders: $ladders M3 ladders, $cut rails joined through M3 alone, between y $ylo and $yhi um"
}
build_ladders [expr {$lane_height - $LADDER_DEPTH}] [expr {$north + $LADDER_DEPTH}] $LADDER_STEP
