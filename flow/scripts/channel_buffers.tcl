# Channel buffers for nets that join an SRAM pin channel to another part of its stack
#
# The write data, masks and addresses are shared by the SRAMs of a stack,
# whose pins face two channels 100 um apart, and the resizer may drive a
# channel's pins from above the stack. A wire from a channel to the other
# channel or to the area above the stack would have to cross an SRAM, which
# blocks Metal2 to Metal4, and the detour round the stack lies outside the
# global router's search box. Such a net gets a buffer at the mouth of each
# channel that it reaches, so that its trunk runs in the corridor.

set ::channel_serial 0
proc channel_buffers {fix} {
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
    if {$data_block == 1} {
      lappend channels [list "h${half}_above" [$lower xMin] [$lower xMax] \
        [$upper yMax] [[$block getDieArea] yMax] ""]
    }
  }
  if {[llength $channels] != 6} { error "channel_buffers: found [llength $channels] regions, not 6" }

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
    set touched [lsort -unique [concat [dict keys $groups] $driver_region]]
    if {[llength [lsearch -all $touched h0_*]] < 2 && [llength [lsearch -all $touched h1_*]] < 2} continue
    incr nets
    if {!$fix} continue

    # A buf_4's input left one long channel wire over the Metal2 antenna
    # ratio (212 against 200) in runs R7 and R8, where repair found no place
    # for a diode, so every channel buffer is a buf_8, whose gate is twice as
    # large.
    set cell sg13g2_buf_8
    set outside {}
    dict for {region members} $groups {
      if {$region eq $driver_region} continue
      if {![string match h?_b? $region]} {
        lappend outside {*}$members
        continue
      }
      lappend outside [channel_buffer $net $cell $members [mouth_of $region] $count]
      incr count
    }
    if {[string match h?_b? $driver_region] && [llength $outside]} {
      channel_buffer $net $cell $outside [mouth_of $driver_region] $count
      incr count
    }
  }
  if {$fix} {
    puts "Channel buffers: $count on $nets nets"
  } else {
    puts "Channel check: $nets nets join two parts of a stack"
  }
}

# A buffer at LOCATION that drives MEMBERS, which leave NET; returns its input
proc channel_buffer {net cell members location index} {
  set block [ord::get_db_block]
  while {[$block findInst "channel_buffer_$::channel_serial"] ne "NULL"} { incr ::channel_serial }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "channel_buffer_$::channel_serial"]
  lassign $location x y
  $buffer setLocation [expr {int($x)}] [expr {int($y) + ($index % 20 - 10) * 3780}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "channel_net_$::channel_serial"]
  $branch setSigType [$net getSigType]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  return [$buffer findITerm A]
}
