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
}

proc flow_write {database} {
  write_db $::env(FLOW_BUILD)/$database
}
