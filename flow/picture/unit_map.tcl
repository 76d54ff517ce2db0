# Cell list for the layout picture: each cell with the unit of the registers it feeds
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^sg13g2_s?df|^sg13g2_slgcp|^sg13g2_dl} [$master getName]] || [$master isBlock]}]
}

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(data|tag)_w} $name]} {
    return macro
  }
  if {[regexp {^([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Walk back from every register input through the logic that drives it
array set label {}
set queue {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  set label([$inst getId]) [list $unit]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $unit]
    }
  }
}
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item net unit
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set id [$inst getId]
      if {[is_register $inst] || ([info exists label($id)] && $unit in $label($id))} {
        continue
      }
      lappend label($id) $unit
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [list [$iterm getNet] $unit]
        }
      }
    }
  }
  set queue $next
}

set die [$block getDieArea]
set out [open $::env(PICTURE_CELLS) w]
puts $out "die\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set id [$inst getId]
  set unit [expr {[info exists label($id)] ? [join [lsort $label($id)] +] : "none"}]
  puts $out "[$inst getName]\t[$master getName]\t$x\t$y\t[$master getWidth]\t[$master getHeight]\t$unit"
}
close $out
