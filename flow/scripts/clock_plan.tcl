# Planned clock buffers, H-trees and arrival queries for cts.tcl

# A buffer NAME at X Y (um) on INPUT_NET, driving a new clock net NAME_net.
# The net never takes the buffer's own name, because a netlist or a SPEF
# that holds a wire and a cell of one name can't be read back.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Repeaters along a path through POINTS, at most STEP um apart; returns
# the nets they drive, from the first to the last
proc clock_chain {name points step input_net} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + [distance $from $to]}]
  }
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set nets {}
  set net $input_net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set net [clock_buffer ${name}_$stage sg13g2_buf_16 {*}[point_along $points [expr {$stage * $length / $stages}]] $net]
    lappend nets $net
  }
  return $nets
}

proc point_along {points length} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set segment [distance $from $to]
    if {$length <= $segment} {
      lassign $from x0 y0
      lassign $to x1 y1
      set fraction [expr {$segment > 0 ? $length / $segment : 0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set length [expr {$length - $segment}]
  }
  return [lindex $points end]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Centre of a pin's instance in um, or of the pin itself on a macro
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_centre $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Halves of a list of pins, split at the median of their longer extent
proc split_pins {pins} {
  set keyed {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -real -index $axis $keyed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# Levels of eight branches at most that bring COUNT sinks to LIMIT a tap
proc tree_levels {count limit} {
  set levels 0
  while {$count > $limit * 8 ** $levels} {
    incr levels
  }
  return $levels
}

# Branches at each of LEVELS levels. Levels near the root split in two,
# since two branches from a midpoint are the only ones of equal length in a
# long strip of registers, and the last levels split up to eight ways.
proc tree_ways {count limit levels} {
  set ways [lrepeat $levels 2]
  for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    while {$limit * [tcl::mathop::* 1 {*}$ways] < $count && [lindex $ways $level] < 8} {
      lset ways $level [expr {2 * [lindex $ways $level]}]
    }
  }
  return $ways
}

# H-tree over PINS from INPUT_NET: a buffer at the centre of the pins and,
# for each entry of WAYS, that many children over equal shares of the pins,
# split at medians. The pins move to the nets of the last level, which are
# returned.
proc plan_tree {name pins ways input_net} {
  set net [clock_buffer $name sg13g2_buf_16 {*}[pins_centre $pins] $input_net]
  if {![llength $ways]} {
    foreach pin $pins {
      move_pin $pin $net
    }
    return [list $net]
  }
  set parts [list $pins]
  while {[llength $parts] < [lindex $ways 0]} {
    set parts [concat {*}[lmap part $parts {split_pins $part}]]
  }
  set taps {}
  set branch 0
  foreach part $parts {
    lappend taps {*}[plan_tree ${name}_$branch $part [lrange $ways 1 end] $net]
    incr branch
  }
  return $taps
}

# Arrival of clk_core at each pin at the slow corner, midway between early
# and late so that the OCV derate cancels; a dict by pin
proc arrivals {iterms} {
  sta::worst_slack_cmd max
  set found {}
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict set found $iterm [sta::time_sta_ui [dict get $times clk_core slow]]
  }
  return $found
}

proc mean_of {times iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [dict get $times $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# A flop's clock pin, by the Liberty
proc register_clock {iterm} {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if {$cell eq "NULL"} {
    return 0
  }
  set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
  return [expr {$port ne "NULL" && [sta::liberty_port_property $port is_register_clock]}]
}

# Register and macro clock pins below a clock net, through buffers and
# clock gates. The tree builder's dummy loads are no sinks.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {[$master isBlock] || [register_clock $iterm]} {
      lappend sinks $iterm
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$master getName] eq "sg13g2_slgcp_1")} {
      set below [output_net $inst]
      if {$below ne ""} {
        lappend sinks {*}[clock_sinks $below]
      }
    }
  }
  return $sinks
}

# SRAM pin channels, from the lower macro's pin edge to the upper macro's;
# a dict by channel of {x0 y0 x1 y1 mouth_x} in um
proc pin_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels {}
  foreach inst [$block getInsts] {
    if {![regexp {^data_w0_b([01])_h([01])\.macro$} [$inst getName] -> data_block half]} continue
    set lower [$inst getBBox]
    set upper [[$block findInst "data_w1_b${data_block}_h${half}.macro"] getBBox]
    set x0 [expr {double([$lower xMin]) / $dbu}]
    set x1 [expr {double([$lower xMax]) / $dbu}]
    set mouth_x [expr {$half == 0 ? $x1 + 15 : $x0 - 15}]
    dict set channels h${half}_b$data_block [list $x0 [expr {double([$lower yMax]) / $dbu}] \
      $x1 [expr {double([$upper yMin]) / $dbu}] $mouth_x]
  }
  if {[dict size $channels] != 4} {
    error "clock_plan: found [dict size $channels] SRAM pin channels, not 4"
  }
  return $channels
}

# Channel of the SRAM whose read data a flop captures, or "" for any other
# clock pin
proc capture_channel {iterm} {
  foreach input [[$iterm getInst] getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^data_w[01]_b([01])_h([01])\.macro$} [[$driver getInst] getName] -> data_block half]} {
        return h${half}_b$data_block
      }
    }
  }
  return ""
}

# Capture tree over PINS from INPUT_NET, as deep as plan_tree with WAYS and
# LIMIT. Each channel's capture flops hang on one tap in its way 0 band, fed
# from a buffer at the channel's mouth, so that one clock net enters the
# mouth. Any other pins get an H-tree from the same root.
proc capture_tree {name pins ways limit input_net} {
  set channels [pin_channels]
  set groups {}
  foreach pin $pins {
    dict lappend groups [capture_channel $pin] $pin
  }
  set net [clock_buffer $name sg13g2_buf_16 {*}[pins_centre $pins] $input_net]
  set taps {}
  dict for {channel members} $groups {
    if {$channel eq ""} continue
    lassign [dict get $channels $channel] x0 y0 x1 y1 mouth_x
    set mouth [clock_buffer ${name}_$channel sg13g2_buf_16 $mouth_x [expr {($y0 + $y1) / 2}] $net]
    set tap [clock_buffer ${name}_${channel}_tap sg13g2_buf_16 [lindex [pins_centre $members] 0] \
      [expr {$y0 + 17.5}] $mouth]
    foreach pin $members {
      move_pin $pin $tap
    }
    lappend taps $tap
    puts "Capture tap $channel: [llength $members] flops"
  }
  if {[dict exists $groups ""]} {
    set others [dict get $groups ""]
    set count [llength $others]
    lappend taps {*}[plan_tree ${name}_other $others [tree_ways $count $limit [expr {max(0, [llength $ways] - 1)}]] $net]
  }
  return $taps
}

# Buffers below INST, then INST itself, to the centre of their loads inside
# CHANNEL, a pin_channels entry. A centre in the channel's blocked middle
# moves to the nearer band, and the ends stay 20 um clear of the mouth's
# blockage stripes.
proc place_in_channel {inst channel} {
  foreach pin [input_pins [output_net $inst]] {
    set load [$pin getInst]
    if {![register_clock $pin] && [output_net $load] ne ""} {
      place_in_channel $load $channel
    }
  }
  lassign [pins_centre [input_pins [output_net $inst]]] x y
  lassign $channel x0 y0 x1 y1
  if {$y > $y0 + 25 && $y < $y1 - 25} {
    set y [expr {$y - $y0 < $y1 - $y ? $y0 + 20 : $y1 - 20}]
  }
  set x [expr {min(max($x, $x0 + 20), $x1 - 20)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
}
