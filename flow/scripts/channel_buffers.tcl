# Channel buffers for nets that reach both SRAM pin channels of a stack
#
# The write data, masks and addresses are shared by the SRAMs of a stack,
# whose pins face two channels 100 um apart, and the clock trees reach into
# both channels. A wire between the two channels would have to cross an
# SRAM, which blocks Metal2 to Metal4, and the detour round the stack lies
# outside the global router's search box. Such a net gets a buffer at the
# mouth of each channel that its driver is not in, so that its trunk runs
# in the corridor.

proc channel_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Channels from the SRAM stacks: way 0 (MX) faces up, way 1 (R0) down
  set channels {}
  foreach inst [$block getInsts] {
    if {![regexp {^data_w0_b([01])_h([01])\.macro$} [$inst getName] -> data_block half]} continue
    set lower [$inst getBBox]
    set upper [[$block findInst "data_w1_b${data_block}_h${half}.macro"] getBBox]
    set mouth_x [expr {$half == 0 ? [$lower xMax] + 12 * $dbu : [$lower xMin] - 16 * $dbu}]
    lappend channels [list "h${half}_b${data_block}" [$lower xMin] [$lower xMax] \
      [expr {[$lower yMax] - $dbu}] [expr {[$upper yMin] + $dbu}] $mouth_x]
  }
  if {[llength $channels] != 4} { error "channel_buffers: found [llength $channels] channels, not 4" }

  set ::channel_list $channels
  proc region_of {x y} {
    foreach channel $::channel_list {
      lassign $channel name x0 x1 y0 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
    }
    return open
  }
  proc iterm_region {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set box [$inst getBBox]
    return [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc mouth_of {region} {
    foreach channel $::channel_list {
      lassign $channel name x0 x1 y0 y1 mouth_x
      if {$name eq $region} { return [list $mouth_x [expr {($y0 + $y1) / 2}]] }
    }
    error "channel_buffers: no channel $region"
  }

  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set driver_region [expr {$driver eq "" ? "open" : [iterm_region $driver]}]
    set groups {}
    foreach iterm $loads { dict lappend groups [iterm_region $iterm] $iterm }
    set channels_touched [lsort -unique [concat [dict keys $groups] $driver_region]]
    set west [llength [lsearch -all $channels_touched h0_*]]
    set east [llength [lsearch -all $channels_touched h1_*]]
    if {$west < 2 && $east < 2} continue
    incr nets

    set cell [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    dict for {region members} $groups {
      if {$region eq $driver_region || $region eq "open"} continue
      channel_buffer $net $cell $members [mouth_of $region] $count
      incr count
    }
  }
  puts "Channel buffers: $count on $nets nets"
}

# A buffer at LOCATION that drives MEMBERS, which leave NET; returns its input
proc channel_buffer {net cell members location index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "channel_buffer_$index"]
  lassign $location x y
  $buffer setLocation [expr {int($x)}] [expr {int($y) + ($index % 20 - 10) * 3780}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "channel_net_$index"]
  $branch setSigType [$net getSigType]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  return [$buffer findITerm A]
}
