# Session setup shared by the OpenROAD stages

set_thread_count $::env(FLOW_THREADS)

# Read the corners' Liberty, one stage database, the constraints and the
# platform's wire parasitics.
proc flow_load {database {corners {slow fast}}} {
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $views $corner] cells srams
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells.lib
    foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
      read_liberty -corner $corner $::env(SRAM_KIT)/lib/$macro\_$srams.lib
    }
  }
  read_db $::env(FLOW_BUILD)/$database
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Wire capacitance per corner
  # Sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88
  # at the fast one, and on the routed R4 layout the extracted wire
  # capacitance came out a further 1.1 times the estimate in the median. The
  # platform's values are scaled to match, so that repair before routing
  # sees the loads that sign-off sees. The fast corner takes no extra factor,
  # which keeps its hold estimate on the short side.
  set scales {slow 1.23 fast 0.88}
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rules [read $file]
  close $file
  foreach corner $corners {
    set scale [dict get $scales $corner]
    foreach {-> layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rules] {
      set_layer_rc -layer $layer -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {-> kind resistance capacitance} [regexp -all -inline -line \
        {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $rules] {
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# Fixed cells keep their size
# The capture flops are fixed side by side in front of their SRAM pins, so a
# larger flop would overlap its neighbour, and the legalizer may not move it.
# A dont_touch mark would also stop buffering on their scan enable pins, so
# the repairs may resize them and their masters are put back before each
# legalization.
proc keep_fixed_cells {} {
  set ::fixed_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      dict set ::fixed_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
}

proc fixed_cells_back {} {
  if {![info exists ::fixed_masters]} return
  set block [ord::get_db_block]
  set count 0
  dict for {name master} $::fixed_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  if {$count} { puts "Fixed cells: $count put back to their own size" }
}

proc flow_write {database} {
  fixed_cells_back
  write_db $::env(FLOW_BUILD)/$database
}
