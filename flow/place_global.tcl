source flow/setup.tcl
open_stage 4_scan
source $platform/setRC.tcl

set block [ord::get_db_block]

# Timing weighs the nets, but the netlist stays as it is: buffers that the placer would add
# join no always-on group and could land on switched rows.
global_placement -timing_driven -routability_driven -density 0.62 -keep_resize_below_overflow 0

# cells that left their group's region
set strays 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$group getInsts] {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      incr strays
    }
  }
}
puts "cells outside their always-on region: $strays"

save_stage 5_place_global
if {[check_design 0] || $strays > 0} {
  exit 1
}
