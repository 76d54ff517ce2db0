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
