read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# the first logic cell, four sites off its wires
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    break
  }
}
set master [$inst getMaster]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr { $x + 4 * [[$master getSite] getWidth] }] $y
puts "moved [$inst getName] ([$master getName]) from $x $y"

# the router's own check, in a window around the cell
set margin 2000
drt::check_drc -output_file $::env(FAULT_REPORT) \
  -box [list [expr { $x - $margin }] [expr { $y - $margin }] [expr { $x + $margin }] [expr { $y + $margin }]]
