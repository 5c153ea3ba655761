set results $env(RESULTS)
source flow/$env(DESIGN).tcl
read_db $results/2_floorplan.odb
source flow/setup.tcl
source flow/checks.tcl
read_sdc $FUNC_SDC

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and flavour, under the same
# name. The scan flop has the same pins plus SE and SI, so it cannot simply
# take the other master: a new instance takes over the nets. SE takes scan_en,
# and SI is left for the stitching after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} continue
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "[$inst getName]_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set flop_name [$inst getName]
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}

# Nothing but scan flops may be left, since a plain flop would break a chain.
set flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
}
puts "scan: $swapped flops swapped, $flops scan flops in all"
check_supplies

write_db $results/2_scan.odb
write_def $results/2_scan.def
