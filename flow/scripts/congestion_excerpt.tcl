read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 70 "5_1_grt.odb holds no global-route grid"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set layers {}
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

# grid as the stage left it
# The router stores in each gcell the tracks before any reduction, and as usage its own wires plus the
# tracks that obstructions and layer adjustments take away.
foreach layer $layers {
  set name [$layer getName]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set tracks($name,$x,$y) [expr {int([$grid getCapacity $layer $x $y])}]
      set usage($name,$x,$y) [expr {int([$grid getUsage $layer $x $y])}]
    }
  }
}

# reductions alone
# An incremental route with no net to route makes the router build its grid from the stage's settings and
# store it with no wire in it, so the usage it leaves is the reduction of each gcell. No library is read, so
# the router warns that timing is not available, which does not matter when nothing is routed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(BACK_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(BACK_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(BACK_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(BACK_ADJUST_UPPER)
global_route -start_incremental
global_route -end_incremental

set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
  utl::error FLW 71 "the router rebuilt a grid of another size"
}

# gcell table
file mkdir $::env(OBJECTS_DIR)
set stream [open $::env(OBJECTS_DIR)/5_1_congestion_gcells.txt w]
puts $stream "source $::env(RESULTS_DIR)/5_1_grt.odb"
puts $stream "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $stream "x [$grid getGridX]"
puts $stream "y [$grid getGridY]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach layer $layers {
  set name [$layer getName]
  puts $stream "layer $name [string tolower [$layer getDirection]]"
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      if {[expr {int([$grid getCapacity $layer $x $y])}] != $tracks($name,$x,$y)} {
        utl::error FLW 72 "$name tracks at gcell ($x, $y) differ from those of the stage"
      }
      puts $stream "gcell $name $x $y $tracks($name,$x,$y) [expr {int([$grid getUsage $layer $x $y])}] $usage($name,$x,$y)"
    }
  }
}
close $stream
