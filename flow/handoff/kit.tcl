# Kit views of the hand-off corners

# The kit's extraction rules hold one nominal model. Sign-off times the slow
# corner with 12% more capacitance and the fast corner with 12% less, so each
# corner's SPEF is scaled the same way. The kit has no fast SRAM view at
# -40 C, so the fast corner uses the SRAMs' view at -55 C.
set handoff_corners {
  slow_1p08V_125C {sram slow_1p08V_125C capacitance 1.12 voltage 1.08}
  typ_1p20V_25C   {sram typ_1p20V_25C   capacitance 1.00 voltage 1.20}
  fast_1p32V_m40C {sram fast_1p32V_m55C capacitance 0.88 voltage 1.32}
}
set handoff_srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

proc handoff_liberty {corner} {
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib]
  set sram [dict get $::handoff_corners $corner sram]
  foreach macro $::handoff_srams {
    lappend files $::env(SRAM_KIT)/lib/${macro}_$sram.lib
  }
  return $files
}

proc handoff_lefs {} {
  set files [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
  foreach macro $::handoff_srams {
    lappend files $::env(SRAM_KIT)/lef/$macro.lef
  }
  return $files
}

# Put a comment block ahead of a file that a tool has written
proc handoff_header {path text} {
  set file [open $path r]
  set body [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file $text
  puts -nonewline $file $body
  close $file
}

# Read-back results, one line each: read, pass, fail, note, and done last
proc handoff_results {path} {
  set ::handoff_results [open $path w]
}

proc result {kind text} {
  puts $::handoff_results "$kind: $text"
  flush $::handoff_results
}

# Antenna figures

# The odb getters of a pin's antenna data fill a C++ vector, which Tcl can't
# pass, so each library is written out by odb's own LEF writer and the
# figures are read back from that file. Gate areas of a model other than
# OXIDE1 are skipped.
proc handoff_antenna_masters {database folder} {
  set figures {}
  foreach lib [$database getLibs] {
    set path $folder/[$lib getName].antenna.lef
    odb::write_macro_lef $lib $path
    set file [open $path r]
    set macro ""
    set pin ""
    foreach line [split [read $file] \n] {
      set words [regexp -all -inline {\S+} $line]
      lassign $words keyword name
      switch -- $keyword {
        MACRO { set macro $name }
        PIN {
          set pin [list $macro $name]
          set model OXIDE1
          dict set figures $pin {}
        }
        END { if {$name eq [lindex $pin 1]} { set pin "" } }
        ANTENNAMODEL { set model $name }
        ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
          if {$pin eq "" || ($keyword eq "ANTENNAGATEAREA" && $model ne "OXIDE1")} continue
          set layer [expr {[lindex $words 2] eq "LAYER" ? [lindex $words 3] : ""}]
          set entry [dict get $figures $pin]
          dict lappend entry $keyword $layer $name
          dict set figures $pin $entry
        }
      }
    }
    close $file
  }
  return $figures
}

# One pin's figures from its entries: gate and diffusion as the largest
# entry, since the kit lists the same gate once for each layer, and metal
# and cut areas by layer
proc handoff_antenna_pin {entries} {
  set pin [dict create gate "" diff "" metal {} cut {}]
  foreach {keyword kind} {ANTENNAGATEAREA gate ANTENNADIFFAREA diff} {
    if {![dict exists $entries $keyword]} continue
    set largest 0.0
    foreach {layer value} [dict get $entries $keyword] { set largest [expr {max($largest, $value)}] }
    dict set pin $kind $largest
  }
  foreach {keyword kind} {ANTENNAPARTIALMETALAREA metal ANTENNAPARTIALCUTAREA cut} {
    if {![dict exists $entries $keyword]} continue
    foreach {layer value} [dict get $entries $keyword] { dict set pin $kind $layer $value }
  }
  return $pin
}

proc handoff_merged_area {rects} {
  set merged [odb::newSetFromRect {*}[lindex $rects 0]]
  foreach rect [lrange $rects 1 end] {
    set merged [odb::orSet $merged [odb::newSetFromRect {*}$rect]]
  }
  set area 0.0
  foreach rect [odb::getRectangles $merged] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}

# Antenna figures of a net seen from the block's edge, in um2: the gate and
# diffusion areas of its instance pins, and its metal and cut areas by layer
# (routing, pin shapes and the masters' own partial areas). Instance pins
# without any figure are listed under bare.
proc handoff_antenna_net {net masters} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set result [dict create gate 0.0 diff 0.0 metal {} cut {} bare {}]
  set shapes {}
  set types {}

  # Instance pins
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [list [$master getName] [[$iterm getMTerm] getName]]
    set pin [handoff_antenna_pin [expr {[dict exists $masters $key] ? [dict get $masters $key] : {}}]]
    if {[dict get $pin gate] eq "" && [dict get $pin diff] eq ""} {
      dict lappend result bare "[[$iterm getInst] getName]/[lindex $key 1] ([lindex $key 0])"
    }
    foreach kind {gate diff} {
      if {[dict get $pin $kind] ne ""} { dict set result $kind [expr {[dict get $result $kind] + [dict get $pin $kind]}] }
    }
    foreach kind {metal cut} {
      dict for {layer value} [dict get $pin $kind] {
        set sum [expr {[dict exists $result $kind $layer] ? [dict get $result $kind $layer] : 0.0}]
        dict set result $kind $layer [expr {$sum + $value * $dbu * $dbu}]
      }
    }
  }

  # Pin shapes of the block
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        dict set types [$layer getName] [$layer getType]
        dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Routing
  # The decoder can't return a patch's offsets to Tcl, so they are taken from
  # the wire's raw data, where each patch opcode holds its four offsets.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
        lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      set name [$layer getName]
      dict set types $name [$layer getType]
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set last ""
        set rule ""
        set width [$layer getWidth]
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set rule [[$decoder getRule] getNonDefaultRule]
        set width [[$decoder getRule] getWidth]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        }
        if {$last ne ""} {
          lassign $last x0 y0 extension0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            set rect [list [expr {min($x0, $x)}] [expr {$y - $half}] [expr {max($x0, $x)}] [expr {$y + $half}]]
            set rect [lreplace $rect 0 0 [expr {[lindex $rect 0] - ($x0 <= $x ? $extension0 : $extension)}]]
            set rect [lreplace $rect 2 2 [expr {[lindex $rect 2] + ($x0 <= $x ? $extension : $extension0)}]]
          } else {
            set rect [list [expr {$x - $half}] [expr {min($y0, $y)}] [expr {$x + $half}] [expr {max($y0, $y)}]]
            set rect [lreplace $rect 1 1 [expr {[lindex $rect 1] - ($y0 <= $y ? $extension0 : $extension)}]]
            set rect [lreplace $rect 3 3 [expr {[lindex $rect 3] + ($y0 <= $y ? $extension : $extension0)}]]
          }
          dict lappend shapes $name $rect
        }
        set last [list $x $y $extension]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set width [$layer getWidth]
        if {$rule ne "" && [$rule getLayerRule $layer] ne "NULL"} { set width [[$rule getLayerRule $layer] getWidth] }
        lassign $last x y
        set last [list $x $y [expr {$width / 2}]]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          dict set types [$layer getName] [$layer getType]
          dict lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        if {![llength $patches]} { error "handoff_antenna_net: [$net getName] has more patches than its wire data" }
        lassign [lindex $patches 0] x1 y1 x2 y2
        set patches [lrange $patches 1 end]
        lassign $last x y
        dict lappend shapes $name [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
    $decoder -delete
    if {[llength $patches]} { error "handoff_antenna_net: [$net getName] has patches that the decoder did not reach" }
  }

  # Areas by layer, with overlaps counted once
  dict for {name rects} $shapes {
    set kind [expr {[dict get $types $name] eq "CUT" ? "cut" : "metal"}]
    set sum [expr {[dict exists $result $kind $name] ? [dict get $result $kind $name] : 0.0}]
    dict set result $kind $name [expr {$sum + [handoff_merged_area $rects]}]
  }
  foreach kind {metal cut} {
    set areas {}
    dict for {name value} [dict get $result $kind] { dict set areas $name [expr {$value / $dbu / $dbu}] }
    dict set result $kind $areas
  }
  return $result
}
