# Netlist dump of the open database for eco/patch_plan.py

proc eco_dump {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] placed x y
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}] $x $y] \t]
  }
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend pins "[[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]"
    }
    if {![llength $pins]} continue
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getPlacementStatus] {*}$pins] \t]
  }
  close $out
}

# The patched netlist against the ECO synthesis, by eco/patch_plan.py
proc eco_check {label} {
  set dump $::env(FLOW_BUILD)/$label.tsv
  eco_dump $dump
  set status [catch {
    exec python3 -B [file join $::env(ECO_SCRIPTS) patch_plan.py] check --seed 2 --base $dump --eco $::env(ECO_NETLIST) \
      --liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --inserted {scan_in*} {scan_out*} \
      >@ stdout 2>@ stderr
  }]
  file delete $dump
  if {$status} {
    error "$label: the patched netlist differs from the ECO synthesis"
  }
}
