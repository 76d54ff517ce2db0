# Clock trees: a planned trunk and H-trees for clk_core, the tree builder's local trees below them

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_plan.tcl]
flow_load 4_1_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set clock_net [[$block findBTerm clk_core] getNet]

# Clock gates at the centre of their sinks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [pins_centre [input_pins [[$inst findITerm GCLK] getNet]]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# Sinks of clk_core
set registers {}
set srams {}
set gates {}
foreach pin [input_pins $clock_net] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} {
    lappend srams $pin
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$pin getInst]
  } elseif {[register_clock $pin]} {
    lappend registers $pin
  }
}
set all_registers $registers
foreach gate $gates {
  lappend all_registers {*}[input_pins [[$gate findITerm GCLK] getNet]]
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port [list [expr {double([$port_box xMax]) / $dbu + 10}] [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]

# Repeaters on the long wires stand at most 550 um apart, near the spacing
# at which a buf_16 stage covers the most wire for its delay.
set spacing 550.0

# SRAM branch
# Pins that face each other across a channel share a tap at the channel's
# mouth, and the tag macros share one between the stacks. No net of the
# branch then reaches into two parts of a stack, so the next stage's channel
# buffers leave it alone. The taps are buf_8 because the SRAMs' setup time
# grows as their clock edge sharpens, by about 0.1 ns from 0.2 to 0.1 ns of
# transition at the slow corner.
set sram_net [clock_buffer sram_clock_root sg13g2_buf_16 {*}$port $clock_net]
lassign [pins_centre $srams] sram_x sram_y
set chain [clock_chain sram_clock_repeater [list $port [list $sram_x [lindex $port 1]] [list $sram_x $sram_y]] \
  $spacing $sram_net]
set sram_root [clock_buffer sram_clock_tree sg13g2_buf_16 $sram_x $sram_y [lindex [concat $sram_net $chain] end]]
set pairs {}
set singles {}
set taken {}
foreach pin $srams {
  if {$pin in $taken} continue
  set partner ""
  foreach other $srams {
    if {$other ne $pin && $other ni $taken && [distance [pin_centre $pin] [pin_centre $other]] < 150} {
      set partner $other
      break
    }
  }
  if {$partner eq ""} {
    lappend singles $pin
  } else {
    lappend pairs [list $pin $partner]
    lappend taken $pin $partner
  }
}
set index 0
foreach pair $pairs {
  set box [[[lindex $pair 0] getInst] getBBox]
  set mouth_x [expr {$sram_x < [$box xMin] / $dbu ? [$box xMin] / $dbu - 15 : [$box xMax] / $dbu + 15}]
  set tap [clock_buffer sram_clock_tap_$index sg13g2_buf_8 $mouth_x [lindex [pins_centre $pair] 1] $sram_root]
  foreach pin $pair {
    move_pin $pin $tap
  }
  incr index
}
if {[llength $singles]} {
  set tap [clock_buffer sram_clock_tap_tags sg13g2_buf_8 $sram_x [lindex [pins_centre $singles] 1] $sram_root]
  foreach pin $singles {
    move_pin $pin $tap
  }
}

# Trunk to the centre of the registers
set centre [pins_centre $all_registers]
puts [format "clk_core: %d registers, centre at %.0f %.0f um" [llength $all_registers] {*}$centre]
set port_net [clock_buffer clk_core_port sg13g2_buf_16 {*}$port $clock_net]
set trunk [concat $port_net [clock_chain clk_core_repeater [list $port $centre] $spacing $port_net]]
set trunk_net [clock_buffer clk_core_trunk sg13g2_buf_16 {*}$centre [lindex $trunk end]]
lappend trunk $trunk_net

# Gate trees
# A tap takes at most 40 sinks, so that the tree builder's local tree below
# it has one root and at most eight leaves. The SRAM capture flops are the
# exception, with one tap for each pin channel's 128 flops, because a
# channel's mouth has room for only one more clock net. Their local trees
# span the whole channel, and the group delays below balance them.
set tap_limit 40
set taps {}
set gate_levels {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins [input_pins $gated_net]
  set count [llength $pins]
  set levels [tree_levels $count $tap_limit]
  set ways [tree_ways $count $tap_limit $levels]
  set captures 0
  foreach pin $pins {
    if {[capture_channel $pin] ne ""} {
      incr captures
    }
  }
  if {$captures} {
    lappend taps {*}[capture_tree [$gate getName]_tree $pins $ways $tap_limit $gated_net]
  } else {
    lappend taps {*}[plan_tree [$gate getName]_tree $pins $ways $gated_net]
  }
  dict set gate_levels $gate $levels
}

# Register tree
# One level more than the deepest gate tree makes up for the gate's delay.
set deepest [tcl::mathfunc::max 0 {*}[dict values $gate_levels]]
set ways [tree_ways [llength $registers] $tap_limit [expr {$deepest + 1}]]
lappend taps {*}[plan_tree clk_core_tree $registers $ways $trunk_net]
puts "Register tree: [llength $registers] registers, branches $ways"

# Gates onto the trunk
# The gates with the deepest trees hang on the trunk's last buffer, nearest
# first, leaving it room for a hub. The other gates share hubs at their
# centre, each fed from the nearest trunk buffer. A hub costs about the
# buffer stage that their shallower trees save.
set deep {}
set shallow {}
foreach entry [lsort -real -index 0 [lmap gate $gates {list [distance [pin_centre [$gate findITerm CLK]] $centre] $gate}]] {
  set gate [lindex $entry 1]
  if {[dict get $gate_levels $gate] == $deepest && [llength $deep] < 6} {
    lappend deep $gate
    move_pin [$gate findITerm CLK] $trunk_net
  } else {
    lappend shallow [$gate findITerm CLK]
  }
}
set parts {}
if {[llength $shallow]} {
  set parts [list $shallow]
}
while {[llength $parts] && [llength $parts] < 7 - [llength $deep] && [llength [lindex $parts 0]] > 1} {
  set parts [concat {*}[lmap part $parts {split_pins $part}]]
}
set hubs {}
foreach part $parts {
  set position [pins_centre $part]
  set feed [lindex [lsort -real -index 1 [lmap net $trunk {
    list $net [distance $position [pin_centre [$net getFirstOutput]]]
  }]] 0 0]
  set hub_net [clock_buffer clk_core_hub_[llength $hubs] sg13g2_buf_16 {*}$position $feed]
  foreach pin $part {
    move_pin $pin $hub_net
  }
  lappend hubs $hub_net
}
puts "Gates: [llength $deep] on the trunk, [llength $shallow] on [llength $hubs] hubs"

# clk_apb keeps the tree builder's own tree
set local_nets [lmap net $taps {$net getName}]
set apb_net [[$block findBTerm clk_apb] getNet]
lappend local_nets [$apb_net getName]
foreach pin [input_pins $apb_net] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect

# Local trees
# Leaves drive seven sinks at most. The Liberty limit is eight, and a spare
# place on every leaf lets the functional ECO's flops join the leaves of the
# gates it touches.
clock_tree_synthesis -clk_nets [join $local_nets " "] -sink_clustering_enable -sink_clustering_size 7 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 \
  -repair_clock_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Taps out
# The tree builder moves each tap to the centre of its sinks and puts its
# own root beside it. The tap is removed, and the root takes its place.
set roots {}
foreach net $taps {
  set loads [input_pins $net]
  if {[llength $loads] != 1} continue
  set tap [[$net getFirstOutput] getInst]
  move_pin [lindex $loads 0] [[$tap findITerm A] getNet]
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
  lappend roots [[lindex $loads 0] getInst]
}
puts "Taps replaced by the tree builder's roots: [llength $roots] of [llength $taps]"

# Leaves
# A leaf's load is about 35 fF, which a buf_8 drives nearly as fast as a
# buf_16 and at half the power.
set leaves {}
foreach pin $all_registers {
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  if {[[$leaf getMaster] getName] eq "sg13g2_buf_16"} {
    dict set leaves $leaf 1
  }
}
foreach leaf [dict keys $leaves] {
  $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
}
puts "Leaves made buf_8: [dict size $leaves]"

# Capture trees into their channels
# The tree builder moves a buffer that it finds on a blockage, in the
# channels as far as the next stack, which leaves 300 um long leaf wires
# through the mouths. Each capture tree's buffers go back to the centre of
# their loads in the channel, leaves first.
set channels [pin_channels]
set moved 0
foreach root $roots {
  set channel [capture_channel [lindex [clock_sinks [output_net $root]] 0]]
  if {$channel ne ""} {
    place_in_channel $root [dict get $channels $channel]
    incr moved
  }
}
puts "Capture trees placed in their channels: $moved"
detailed_placement

# Fanout
# In a long channel the tree builder can drive 32 leaf buffers from a
# capture tree's root, four times the Liberty's fanout limit. Such a
# driver's loads are split along the channel into groups of eight at most,
# each behind a new buffer at its group's centre.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] <= 8 || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  if {$groups > 8} { error "cts: [$net getName] drives [llength $loads] pins" }
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [pin_centre $a] 0] < [lindex [pin_centre $b] 0] ? -1 : 1}}}} $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set group_net [clock_buffer [$driver getName]_split_$group sg13g2_buf_8 {*}[pins_centre $members] $net]
    foreach pin $members {
      move_pin $pin $group_net
    }
  }
  incr split
}
puts "Clock drivers split to eight loads at most: $split"
if {$split} { detailed_placement }
global_connect
flow_write 4_2_tree.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Group delays
# The registers of each gate, and those of the register tree, form a group.
# A group 60 ps or more early against the latest group's mean arrival at
# the slow corner gets a delay cell ahead of its gate or tree, no longer
# than the shortfall. The delays listed are the cells' at the slow corner
# with a light load.
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.17 sg13g2_buf_8 0.13}
set groups {}
foreach net [concat [list $trunk_net] $hubs] {
  foreach pin [input_pins $net] {
    set below [output_net [$pin getInst]]
    if {$below ne "" && $below ni $hubs} {
      lappend groups $pin [clock_sinks $below]
    }
  }
}
estimate_parasitics -placement
set times [arrivals $all_registers]
set latest [tcl::mathfunc::max {*}[dict values [dict map {pin sinks} $groups {mean_of $times $sinks}]]]
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  dict for {pin sinks} $groups {
    set shortfall [expr {$latest - [mean_of $times $sinks]}]
    foreach {cell delay} $delay_cells {
      if {$delay <= $shortfall + 0.03} break
    }
    if {$shortfall < 0.06 || $delay > $shortfall + 0.03} continue
    set name clock_delay_${round}_$inserted
    insert_buffer -buffer_cell $cell -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
      -location [pin_centre $pin] -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  puts [format "Group delays, round %d: %d cells against %.3f ns" $round $inserted $latest]
  if {!$inserted} break
  estimate_parasitics -placement
  set times [arrivals $all_registers]
}

# Root sizes
# A local tree that is still early gets a root one size smaller each round,
# 30 to 150 ps slower. A root that then arrives late goes back and stays.
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
set root_sinks [lmap root $roots {clock_sinks [output_net $root]}]
set settled {}
for {set round 0} {$round < 3} {incr round} {
  set resized {}
  foreach root $roots sinks $root_sinks {
    set master [[$root getMaster] getName]
    if {[dict exists $settled $root] || ![dict exists $smaller $master] || $latest - [mean_of $times $sinks] < 0.04} continue
    $root swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
    dict set resized $root $master
  }
  if {![dict size $resized]} break
  estimate_parasitics -placement
  set times [arrivals $all_registers]
  set restored 0
  foreach root $roots sinks $root_sinks {
    if {[dict exists $resized $root] && [mean_of $times $sinks] > $latest + 0.03} {
      $root swapMaster [[ord::get_db] findMaster [dict get $resized $root]]
      dict set settled $root 1
      incr restored
    }
  }
  puts "Root sizes, round $round: [dict size $resized] made smaller, $restored restored"
  if {$restored} {
    estimate_parasitics -placement
    set times [arrivals $all_registers]
  }
}
detailed_placement
global_connect

# Macro clock offset
# The plan clocks the SRAMs about 0.5 ns ahead of the registers' mean
# arrival at the slow corner. While the SRAMs are early, delay goes ahead of
# the SRAM branch's root, and while they are late, ahead of the register
# trunk. Each step is a delay cell no longer than the error, or for the last
# 30 to 70 ps a buf_8 in place of the buf_16 root.
set sram_lead 0.5
for {set attempt 0} {$attempt < 8} {incr attempt} {
  estimate_parasitics -placement
  set registers_mean [mean_clock_arrival clk_core slow]
  set arrival [mean_of [arrivals $srams] $srams]
  set error [expr {$arrival - $registers_mean + $sram_lead}]
  puts [format "SRAM clock: mean arrival %.3f ns, %.3f ns ahead of the registers" $arrival [expr {$registers_mean - $arrival}]]
  if {abs($error) < 0.03} break
  set root [$block findInst [expr {$error < 0 ? "sram_clock_root" : "clk_core_port"}]]
  if {abs($error) < 0.07 && [[$root getMaster] getName] eq "sg13g2_buf_16"} {
    $root swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    continue
  }
  foreach {cell delay} $delay_cells {
    if {$delay <= abs($error) + 0.03} break
  }
  if {$delay > abs($error) + 0.03} break
  set name [$root getName]_delay_$attempt
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] -location $port \
    -buffer_name $name -net_name $name
}
if {abs($error) >= 0.06} {
  puts [format "FAIL: SRAM clock %.3f ns ahead of the registers, not %.3f ns" [expr {$registers_mean - $arrival}] $sram_lead]
}
set times [dict values [arrivals $all_registers]]
puts [format "clk_core at the slow corner: insertion %.3f / %.3f / %.3f ns, skew %.3f ns" [tcl::mathfunc::min {*}$times] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
detailed_placement
global_connect

check_placement -verbose
flow_write 4_2_cts.odb
