source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
open_stage $results/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated as Metal4, where the router puts them, in place of the platform's mean of all
# layers. With the mean, branches hung across a few hundred um came out 0.25 ns early once extracted.
set_wire_rc -clock -layer Metal4

# keep-outs of the macros
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {$::env(BACK_MACRO_CLEARANCE) * $dbu}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A new buffer that falls on a macro is moved to the nearest side of its keep-out.
proc clear_of_macros {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lassign [loads_through_buffers [[$inst getFirstOutput] getNet]] below inside
      lappend loads {*}$below
      lappend buffers $inst {*}$inside
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# A tree is built over the loads, with 8 loads at most on each leaf buffer, spread over no more than the
# extent, and the given fanout above the leaves, each buffer at the centre of what it drives. The input pin
# at its top is returned.
set tree_buffers 0
proc build_tree {loads prefix fanout {extent 1e12}} {
  set level {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend level [list $iterm $x $y]
  }
  set master [[ord::get_db] findMaster [lindex $::env(BACK_TREE_BUFFERS) 0]]
  set limit $::env(BACK_CTS_CLUSTER_SIZE)
  while {[llength $level] > 1} {
    set next {}
    foreach group [split_points $level $limit $extent] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
      lassign [clear_of_macros $x $y] x y
      set buffer [odb::dbInst_create $::block $master ${prefix}_$::tree_buffers]
      set branch [odb::dbNet_create $::block ${prefix}_net_$::tree_buffers]
      incr ::tree_buffers
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $branch
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set level $next
    set master [[ord::get_db] findMaster [lindex $::env(BACK_TREE_BUFFERS) 1]]
    set limit $fanout
    set extent 1e12
  }
  return [lindex $level 0 0]
}

# reset trees
# The placer's repair left chains of small buffers on the reset nets, up to 6 ns from a region register to
# the farthest flop. Every reset net with more than 64 loads is rebuilt here as a tree.
set reset_nets {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {[$net getFirstOutput] ne "NULL"} {
    dict set reset_nets [$net getName] 1
  }
}

foreach name [dict keys $reset_nets] {
  set net [$block findNet $name]
  lassign [loads_through_buffers $net] loads buffers
  if {[llength $loads] <= 64} {
    continue
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  set top [build_tree $loads reset_tree $::env(BACK_CTS_CLUSTER_SIZE)]
  $top disconnect
  $top connect $net
  puts [format "reset tree %s: %d loads, %d buffers removed" $name [llength $loads] [llength $buffers]]
}
puts "reset trees: $tree_buffers buffers"
global_connect

# core clock trunk
# The core clock runs from its pin at the middle of the west edge to the centroid of its sinks on a chain of
# strong buffers, first along the pin's row and then upright, so that the tree branches from the centroid.
set core_pin [$block findBTerm clk_core]
set sum_x 0.0
set sum_y 0.0
foreach iterm [[$core_pin getNet] getITerms] {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength [[$core_pin getNet] getITerms]]
set centroid_x [expr {round($sum_x / $count)}]
set centroid_y [expr {round($sum_y / $count)}]

set pin_box [$core_pin getBBox]
set start_x [expr {[[$block getCoreArea] xMin] + 5 * $dbu}]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set across [expr {abs($centroid_x - $start_x)}]
set upright [expr {abs($centroid_y - $start_y)}]
set length [expr {$across + $upright}]
set steps [expr {max(1, int(ceil($length / ($::env(BACK_TRUNK_STEP) * double($dbu)))))}]
puts [format "clock trunk: %.1f um from (%.1f, %.1f) to the sink centroid (%.1f, %.1f), %d buffers" \
  [expr {$length / double($dbu)}] [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] \
  [expr {$centroid_x / double($dbu)}] [expr {$centroid_y / double($dbu)}] [expr {$steps + 1}]]

set net_name clk_core
set trunk_nets [list clk_core]
for {set step 0} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / double($steps)}]
  if {$along <= $across} {
    set x [expr {$start_x + ($centroid_x > $start_x ? 1 : -1) * $along}]
    set y $start_y
  } else {
    set x $centroid_x
    set y [expr {$start_y + ($centroid_y > $start_y ? 1 : -1) * ($along - $across)}]
  }
  lassign [clear_of_macros $x $y] x y
  set buffer [insert_buffer -buffer_cell $::env(BACK_TRUNK_BUFFER) -net $net_name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_trunk_$step -net_name clock_trunk_$step]
  set net_name [[[[$block findInst [get_full_name $buffer]] findITerm X] getNet] getName]
  lappend trunk_nets $net_name
}
set tap_net [lindex $trunk_nets end]
set trunk_nets [lrange $trunk_nets 0 end-1]

# The trunk is drawn at double width and spacing, which halves its resistance and keeps its neighbours off it.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# tree roots
# Every clock gets its tree from its own root: the core clock from the trunk's tap, a gated branch from its
# gate and the other clocks from their pins. A gated branch is named here because the builder gives no tree
# to a net that the list leaves out.
set roots [list $tap_net]
foreach port {clk_fabric clk_utopia_rx clk_utopia_tx clk_netref} {
  lappend roots [[[$block findBTerm $port] getNet] getName]
}
set gated_roots {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_roots [[$gated getNet] getName]
  }
}

# The placer's repair takes a gated branch for data and buffers it, and the builder then skips the branch
# as already built. Buffers below a root are therefore taken out first.
foreach name [concat $roots $gated_roots] {
  lassign [loads_through_buffers [$block findNet $name]] loads buffers
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
    puts "[llength $buffers] buffers taken out below $name"
  }
}

# Every gated net gets a tree, a root buffer at least. A gate that drove its 8 registers itself gave them
# clock edges of up to 650 ps at the typical corner, against sign-off's 150 ps.

# The builder puts macros on a shallow tree of their own, which reached the SRAMs 2 ns ahead of the
# registers. Their clock pins therefore leave the roots here and are hung on the register tree of their
# clock, trunk included, once it is built. The gates stay, and the builder gives them a tree of their own
# beside the register tree. Taken off and hung on the register tree's leaves instead, every gate had to be
# moved earlier, and three such trees left the core skew at 0.66 to 1.16 ns once extracted.
set detached {}
foreach name $roots port {clk_core clk_fabric clk_utopia_rx clk_utopia_tx clk_netref} {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend detached [list $iterm [[[$block findBTerm $port] getNet] getName]]
    }
  }
}
foreach entry $detached {
  [lindex $entry 0] disconnect
}

# clock trees
# Leaf clusters of 8 at most keep the leaves within the library's fanout limit of 8. The buffers on the upper
# levels stand far apart, because at 100 um the core tree was 17 buffers deep and 3 ns late. The trunk's
# buffer is left out of the tree's buffers, because the builder skips a root net that one of its own buffers
# drives. Dummy loads stay off, since the builder looks their master up in the fast corner's library and
# finds none there.
# The names go as one plain string. As a Tcl list, a name with escaped brackets gained a second escape,
# and the builder found no net of that name.
# The builder's own latency balancing looks for clock paths that start on the root net. The core clock's
# root is the trunk's tap, not its pin, so it finds none, warns once a sink and inserts nothing.
suppress_message CTS 179
clock_tree_synthesis -clk_nets [join [concat $roots $gated_roots]] \
  -root_buf $::env(BACK_CTS_ROOT_BUFFER) \
  -buf_list $::env(BACK_CTS_BUFFERS) \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size $::env(BACK_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(BACK_CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(BACK_CTS_BUFFER_DISTANCE) \
  -repair_clock_nets
unsuppress_message CTS 179

# The builder drives the registers of a root that also feeds gates from a buffer of its own, a level below
# the gates' tree. The buffer added 0.11 ns to every core register, whose insertion delay came to 2.78 ns
# once routed and extracted. It is taken out, and its loads join its input net.
set forks {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    lappend forks $inst
  }
}
foreach inst $forks {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
puts "register tree forks taken out: [llength $forks]"

# clock nets of every tree, from their roots down through buffers and gates
proc clock_nets {roots} {
  set found {}
  set pending [lmap name $roots {$::block findNet $name}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [$inst findITerm GCLK] ne "NULL")} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# A copy of a tree buffer, driven from the same net, takes a group of its loads, placed as {iterm x y}.
proc copy_driver {master input group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
  lassign [clear_of_macros $x $y] x y
  set buffer [odb::dbInst_create $::block $master clock_split_$::tree_buffers]
  set branch [odb::dbNet_create $::block clock_split_net_$::tree_buffers]
  incr ::tree_buffers
  $branch setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $branch
  foreach point $group {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $branch
  }
}

# fanout of the trees
# The builder drives up to 16 buffers from a branch point when the buffers stand far apart, against the
# library's limit of 8. Such a buffer gets copies beside the groups of its loads, deepest nets first, so that
# a parent that gains loads is split in its turn.
proc split_fanout {nets} {
  set splits 0
  foreach net [lreverse $nets] {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength $loads] <= $::env(BACK_CTS_CLUSTER_SIZE)} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set input [[[$driver getInst] findITerm A] getNet]
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    foreach group [lrange [split_points $points $::env(BACK_CTS_CLUSTER_SIZE)] 1 end] {
      copy_driver $master $input $group
      incr splits
    }
  }
  return $splits
}
puts "clock nets split: [split_fanout [clock_nets [concat $roots $gated_roots]]] copies"

# gated trees that reach far
# The builder centres a gate's tree on the box of its registers and moves buffers that fall on a macro to
# its edge, so where a register lies apart from the rest the buffers can stand far from all of them. Of the
# 25 registers of u_playout_writer.pack_second, 24 stand in one row beside their gate and one 300 um away;
# the builder's buffers stood 200 um off the row, every register then got a leaf buffer of its own, and
# the tree below the gate read 1.26 ns at placement estimates and 2.4 ns routed, 1.14 ns of it in the gate,
# whose weak output drove 200 um of wire. A gated tree with a wire from a driver to a load longer than the
# sink reach is drawn again here like the reset trees: leaves of 8 at most within the cluster diameter, each
# level at the centroid of what it drives.
proc tree_reach {net} {
  set reach 0
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set reach [expr {max($reach, [tree_reach [[$inst getFirstOutput] getNet]])}]
    }
  }
  return $reach
}
set redrawn 0
foreach name $gated_roots {
  set net [$block findNet $name]
  set reach [tree_reach $net]
  if {$reach <= $::env(BACK_SINK_REACH) * $dbu} {
    continue
  }
  lassign [loads_through_buffers $net] loads buffers
  foreach inst $buffers {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set first $::tree_buffers
  set top [build_tree $loads gate_tree $::env(BACK_CTS_CLUSTER_SIZE) [expr {$::env(BACK_CTS_CLUSTER_DIAMETER) * $dbu}]]
  $top connect $net
  for {set index $first} {$index < $::tree_buffers} {incr index} {
    [$block findNet gate_tree_net_$index] setSigType CLOCK
  }
  incr redrawn
  puts [format "gated tree %s: %d sinks reached %.0f um, %d buffers taken out, %d placed" $name [llength $loads] \
    [expr {$reach / double($dbu)}] [llength $buffers] [expr {$::tree_buffers - $first}]]
}
puts "gated trees drawn again: $redrawn"

set_placement_padding -global -left 0 -right 0
detailed_placement

# A gate's weak output drives no long wire. The legalizer can put a gate's first buffer far from it where
# the rows round the gate are full, as in the channels between the SRAM rows. A gate whose output reaches
# a load farther than the hang reach is moved beside the centroid of its loads and legalized again; its
# clock input is hung below like any other gate's.
set moved {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  lassign [$gated getAvgXY] found gate_x gate_y
  set points {}
  set reach 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
      set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
  }
  if {[llength $points] == 0 || $reach <= $::env(BACK_HANG_REACH) * $dbu} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  lassign [clear_of_macros $x $y] x y
  $inst setLocation $x $y
  lappend moved [list $inst [expr {$reach / double($dbu)}]]
}
if {[llength $moved] > 0} {
  detailed_placement
}
foreach entry $moved {
  lassign $entry inst reach
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set reach_now 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set reach_now [expr {max($reach_now, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
  }
  puts [format "clock gate %s: output reached %.0f um, moved beside its loads, %.0f um now" [$inst getName] $reach     [expr {$reach_now / double($dbu)}]]
}
puts "clock gates moved beside their loads: [llength $moved]"
save_stage 4_1_cts

# The constraints are read again with the tree built, so that clocks are propagated and the port delays
# count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer Metal4

refresh_timing

# A branch's depth is measured from a first connection at the target itself, before it is balanced.
proc hang_branch {iterm root target branch} {
  hang_on_tree $iterm $root [current $target]
  set depth [expr {[mean_arrival $branch] - [late_arrival $iterm]}]
  $iterm disconnect
  refresh_timing
  lassign [balance $iterm $root $target $depth [list mean_arrival $branch]] top error
  return [list [[$top getNet] getName] $depth]
}

# channel between the macro rows
# The registers and SRAM clock pins in the channel between the two rows of 512x64 macros get a tree of their
# own, fed from a buffer in the gap between the upper row's macros. The builder had fed their leaves from
# branch points across the rows, and the routes around the macros made those leaves 0.8 ns late once routed
# (0.41 pF on one branch net, where the placement estimate saw a straight wire over the macro).
proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 52 "no macro matches $pattern"
}
set lower_west [macro_box *u_tx_pool*]
set lower_east [macro_box *u_ring_bank0*]
set upper_west [macro_box *u_ring_bank1*]
set upper_east [macro_box *u_ring_bank2*]
set channel_x0 [expr {min([$lower_west xMin], [$upper_west xMin])}]
set channel_x1 [expr {max([$lower_east xMax], [$upper_east xMax])}]
set channel_y0 [expr {[$lower_west yMax] - $dbu}]
set channel_y1 [expr {[$upper_west yMin] + $dbu}]

set channel_sinks {}
foreach net [tree_nets clk_core] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_buffer $inst] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x >= $channel_x0 && $x <= $channel_x1 && $y >= $channel_y0 && $y <= $channel_y1} {
      lappend channel_sinks $iterm
    }
  }
}
foreach entry $detached {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  if {$root eq "clk_core" && [[[$iterm getInst] getMaster] isBlock] && $x >= $channel_x0 && $x <= $channel_x1 && $y >= $channel_y0 && $y <= $channel_y1} {
    lappend channel_sinks $iterm
  }
}
set channel_registers {}
foreach iterm $channel_sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend channel_registers $iterm
  }
}

# Buffers that the move left without loads go, from the leaves up.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach net [tree_nets clk_core] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  array unset ::tree
}

set channel_top [build_tree $channel_sinks channel_tree 4 [expr {$::env(BACK_CTS_CLUSTER_DIAMETER) * $dbu}]]
set master [[ord::get_db] findMaster $::env(BACK_TRUNK_BUFFER)]
set mouth [odb::dbInst_create $block $master channel_mouth]
set mouth_net [odb::dbNet_create $block channel_mouth_net]
$mouth_net setSigType CLOCK
$mouth setLocation [expr {([$upper_west xMax] + [$upper_east xMin]) / 2}] [expr {([$upper_west yMin] + [$upper_west yMax]) / 2}]
$mouth setPlacementStatus PLACED
[$mouth findITerm X] connect $mouth_net
$channel_top connect $mouth_net
refresh_timing
set target [list mean_arrival [register_clock_pins clk_core]]
lassign [hang_branch [$mouth findITerm A] clk_core $target $channel_registers] net depth
array unset ::tree
puts [format "channel: %d sinks (%d registers) on their own tree from %s, %.3f ns deep, at %.3f ns against %.3f ns" \
  [llength $channel_sinks] [llength $channel_registers] $net $depth [mean_arrival $channel_registers] [current $target]]

# clock gates
# The builder's tree reaches the gates about as late as the register tree's leaves, so a gate's registers
# come its own depth later: 0.44 ns for a gate of 8 registers, 1.06 ns for the tx_packer's 410. A gate
# whose registers arrive more than the leaf window after their clock's other registers is hung again, one
# by one, on an earlier net in front of its depth, and the early ones then get buffers in rounds. On the
# first tree of this kind, 142 of the 399 gates were hung again.
set clock_roots {core clk_core fabric clk_fabric utopia_rx clk_utopia_rx utopia_tx clk_utopia_tx netref clk_netref}
set gates {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set input [$inst findITerm CLK]
  set branch [register_clock_pins [[$gated getNet] getName]]
  if {[llength $branch] == 0} {
    continue
  }
  set clock [lindex [get_full_name [get_property [get_pins [$input getName]] clocks]] 0]
  lappend gates [list $inst $input [dict get $clock_roots $clock] $branch]
}
set means [root_means $gates]
set late {}
foreach entry $gates {
  lassign $entry inst input root branch
  set error [expr {[mean_arrival $branch] - [dict get $means $root]}]
  if {$error > $::env(BACK_LEAF_WINDOW)} {
    lappend late [list $entry $error]
  }
}
foreach item [lsort -real -decreasing -index 1 $late] {
  lassign $item entry error
  lassign $entry inst input root branch
  set depth [expr {[mean_arrival $branch] - [late_arrival $input]}]
  $input disconnect
  refresh_timing
  lassign [balance $input $root [list mean_arrival [register_clock_pins $root]] $depth [list mean_arrival $branch]] top error
  array unset ::tree
  puts [format "clock gate %s: %d registers %.3f ns deep, hung again on %s, %.3f ns off the mean" \
    [$inst getName] [llength $branch] $depth [[$top getNet] getName] $error]
}
set padded [pad_in_rounds $gates "clock gates" $::env(BACK_HANG_TOLERANCE)]
set means [root_means $gates]
set errors [lsort -real [lmap entry $gates {
  lassign $entry inst input root branch
  expr {[mean_arrival $branch] - [dict get $means $root]}
}]]
puts [format "clock gates: %d hung again, %d buffers in front, registers from %.3f to %.3f ns off their clock's mean" \
  [llength $late] $padded [lindex $errors 0] [lindex $errors end]]

# port registers
# The registers on each interface's port paths leave their leaves for a small tree of their own, which is
# hung where they meet the mean arrival of the other registers. Its leaves are as compact as the tree
# builder's, and above them it branches in two, so that its wires stay even along an edge of 600 um. A star
# of 8 there left one leaf 170 ps late, and a leaf that reached a register far from the edge 250 ps.
set interfaces {utopia_rx utopia_rx_* utopia_tx utopia_tx_* voice_rx voice_rx_* voice_tx voice_tx_* ahb ahb_*}
set clock_roots {core clk_core fabric clk_fabric utopia_rx clk_utopia_rx utopia_tx clk_utopia_tx netref clk_netref}
set taken {}
foreach {interface pattern} $interfaces {
  set registers {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $ends {
      foreach iterm [clock_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]]] {
        set clock [get_full_name [get_property [get_pins [$iterm getName]] clocks]]
        if {![dict exists $taken [$iterm getName]] && [dict exists $clock_roots $clock]} {
          dict set registers $clock [$iterm getName] $iterm
        }
      }
    }
  }

  # The interface's own clock is the one that most of its registers use.
  set clock ""
  dict for {name found} $registers {
    if {$clock eq "" || [dict size $found] > [dict size [dict get $registers $clock]]} {
      set clock $name
    }
  }
  if {$clock eq ""} {
    utl::error FLW 50 "no port registers found for $interface"
  }
  set root [dict get $clock_roots $clock]
  set registers [dict filter [dict get $registers $clock] script {name iterm} {expr {[$iterm getNet] in [tree_nets $root]}}]
  foreach name [dict keys $registers] {
    dict set taken $name 1
  }

  # Registers that stand away from every pin of the interface are hung one by one instead, since a leaf
  # that reached one of them left it 250 ps late.
  set pins {}
  foreach port [get_ports $pattern] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set branch {}
  set apart {}
  foreach iterm [dict values $registers] {
    lassign [$iterm getAvgXY] found x y
    set distance [tcl::mathfunc::min {*}[lmap pin $pins {expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}}]]
    if {$distance <= $::env(BACK_PORT_REACH) * $dbu} {
      lappend branch $iterm
    } else {
      lappend apart $iterm
    }
  }

  set mean [mean_arrival [register_clock_pins $root]]
  foreach iterm [concat $branch $apart] {
    $iterm disconnect
  }
  refresh_timing
  set others [register_clock_pins $root]
  set target [expr {[llength $others] > 0 ? [list mean_arrival $others] : $mean}]
  set net "none"
  if {[llength $branch] > 0} {
    set top [build_tree $branch port_tree_$interface 2 [expr {$::env(BACK_CTS_CLUSTER_DIAMETER) * $dbu}]]
    refresh_timing
    lassign [hang_branch $top $root $target $branch] net depth
    set target [list mean_arrival $branch]
  }
  foreach iterm $apart {
    balance $iterm $root $target 0.0 [list late_arrival $iterm]
  }
  puts [format "port registers of %s: %d on their own tree from %s and %d apart, at %.3f ns against %.3f ns" \
    $interface [llength $branch] $net [llength $apart] [mean_arrival [concat $branch $apart]] [current $target]]

  # The next queries must see the new subtree. A stale list had left the AHB registers out of the fabric
  # mean, so the registers on the fabric root stayed 0.6 ns ahead of them.
  array unset ::tree
}

# SRAM clock pins
# An SRAM's clock pin is balanced against the registers that capture its read data, or for a write port
# against the registers that launch its inputs.
foreach entry $detached {
  lassign $entry iterm root
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] || [$iterm getNet] ne "NULL"} {
    continue
  }
  set port [lindex [split [[$iterm getMTerm] getName] _] 0]
  set macro [$inst getName]
  set registers {}
  foreach pin [get_fanout -from [get_pins $macro/${port}_DOUT*] -endpoints_only -flat -trace_arcs enabled] {
    lappend registers {*}[clock_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  }
  set reading [llength $registers]
  if {$reading == 0} {
    foreach pin [get_fanin -to [get_pins "$macro/${port}_ADDR* $macro/${port}_DIN*"] -startpoints_only -flat \
        -trace_arcs enabled] {
      lappend registers [sta::sta_to_db_pin $pin]
    }
  }
  set target [mean_arrival $registers]
  lassign [balance $iterm $root $target 0.0 [list late_arrival $iterm]] top error
  set net [[$top getNet] getName]
  puts [format "SRAM clock %s on %s: %.3f ns against %d %s registers at %.3f ns" [$iterm getName] $net \
    [late_arrival $iterm] [llength $registers] [expr {$reading ? "capturing" : "launching"}] $target]
}

# leaves
# A leaf whose registers arrive away from the mean of their clock is hung again like a branch. The builder
# had taken branch points into the channels between macros, and a leaf beyond a macro came 0.3 ns late.
# The channel's own leaves stay on its tree, and a net that feeds clock gates stays where it is, because
# the gates stand ahead of the mean on purpose.
# The leaves off the mean are listed first and each is read again before it is moved, since a move loads
# the nets above the others.
proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]
        && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < [llength [$net getITerms]] - 1} {
    return {}
  }
  return $registers
}
foreach root {clk_core clk_fabric clk_utopia_rx clk_utopia_tx} {
  set target [mean_arrival [register_clock_pins $root]]
  set off {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [string match channel_tree* [[$driver getInst] getName]]} {
      continue
    }
    set registers [leaf_registers $net]
    if {[llength $registers] > 0 && abs([mean_arrival $registers] - $target) > $::env(BACK_LEAF_WINDOW)} {
      lappend off [list $net [expr {[mean_arrival $registers] - $target}]]
    }
  }
  puts [format "leaves of %s: %d off the mean %.3f ns: %s" $root [llength $off] $target \
    [join [lmap entry [lrange [lsort -real -index 1 $off] 0 9] {format %.2f [lindex $entry 1]}]]]

  # Early leaves get buffers in front of their driver, in rounds with the timer brought up to date once
  # a round. Hung again one by one, 157 early leaves had taken over an hour.
  set early {}
  foreach entry $off {
    lassign $entry net error
    if {$error < 0} {
      set inst [[$net getFirstOutput] getInst]
      lappend early [list $inst [$inst findITerm A] $root [leaf_registers $net]]
    }
  }
  set padded [pad_in_rounds $early "early leaves of $root" $::env(BACK_LEAF_WINDOW)]
  refresh_timing
  set moved 0
  foreach entry $off {
    lassign $entry net error
    set registers [leaf_registers $net]
    if {$error < 0 || [llength $registers] == 0
        || abs([mean_arrival $registers] - $target) <= $::env(BACK_LEAF_WINDOW)} {
      continue
    }
    set input [[[$net getFirstOutput] getInst] findITerm A]
    $input disconnect
    refresh_timing
    hang_branch $input $root $target $registers
    incr moved
  }
  puts [format "leaves of %s: %d early ones given %d buffers, %d late ones hung again against %.3f ns" \
    $root [llength $early] $padded $moved $target]
}

# The small trees hang some registers straight on the root net, beside their port subtree, which is
# deeper. Extracted, the fabric's came 0.6 ns ahead of its AHB registers. A register of these clocks more
# than the leaf window away from their mean is balanced on its own.
foreach root {clk_fabric clk_utopia_rx clk_utopia_tx} {
  set registers [register_clock_pins $root]
  set target [mean_arrival $registers]
  set moved 0
  foreach iterm $registers {
    if {abs([late_arrival $iterm] - $target) > $::env(BACK_LEAF_WINDOW)} {
      $iterm disconnect
      refresh_timing
      balance $iterm $root $target 0.0 [list late_arrival $iterm]
      incr moved
    }
  }
  array unset ::tree
  puts [format "registers of %s: %d balanced on their own against %.3f ns" $root $moved $target]
}

# far sinks
# A register hung straight on an upper branch can lie across a macro row from the branch's driver. One
# such register was 570 um from its buffer and saw a 410 ps clock edge at the typical corner. A register
# farther than the reach from its driver gets a leaf buffer of its own beside it. The trees below the gates
# count too: the builder left the leaves of one gate's 25 registers 600 to 740 um from their buffers,
# with edges of up to 227 ps at the typical corner on the placement's estimate.
set far {}
foreach root {clk_core clk_fabric clk_utopia_rx clk_utopia_tx clk_netref} {
  foreach net [clock_nets [list $root]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_buffer $inst] || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(BACK_SINK_REACH) * $dbu} {
        lappend far $iterm
      }
    }
  }
}
set master [[ord::get_db] findMaster [lindex $::env(BACK_TREE_BUFFERS) 0]]
foreach iterm $far {
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $master clock_pad_$::tree_buffers]
  set branch [odb::dbNet_create $block clock_pad_net_$::tree_buffers]
  $branch setSigType CLOCK
  incr ::tree_buffers
  set net [$iterm getNet]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm X] connect $branch
  [$buffer findITerm A] connect $net
}
refresh_timing
puts "far sinks given a leaf buffer: [llength $far]"

# The repairs below leave every clock net as it is now. Setup repair had rebuffered the gated branch as data.
foreach net [clock_nets {clk_core clk_fabric clk_utopia_rx clk_utopia_tx clk_netref}] {
  $net setDoNotTouch 1
}

detailed_placement
refresh_timing
report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max

# timing repair
# Slew, capacitance and fanout come first, for the nets that the trees moved. Setup and hold are then
# repaired at both corners together, with a hold margin for the difference between the placement
# estimate and the extracted parasitics.
# Setup is repaired in the func reading that sign-off times, with scan_en held at 0, and hold in the flow's
# reading, with scan_en free, so that the shift paths get their hold buffers too. With scan_en free, the
# setup repair started on about 300 scan-enable paths that no mode times.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set ::flow_scan_en_free 0
read_sdc $::flow_dir/constraints/zenith_sar_func.sdc
repair_timing -setup -setup_margin $::env(BACK_SETUP_MARGIN) -max_passes $::env(BACK_REPAIR_PASSES)
read_constraints
repair_timing -hold -hold_margin $::env(BACK_HOLD_MARGIN) -max_buffer_percent 20

detailed_placement
check_placement
global_connect

# results
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 4_2_cts
