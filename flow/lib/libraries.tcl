set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# SRAM Liberty comes from the copies that make writes under build/kit, with
# the A_DOUT load limit in picofarads (see mk/flow.mk).
set sram_liberty_dir build/kit

# Liberty names of each corner: standard cells, SRAMs, I/O cells
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p20V_25C typ_1p2V_3p3V_25C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}

proc liberty_files {corner {with_pads 0}} {
  global platform sram_masters corner_suffix sram_liberty_dir
  lassign $corner_suffix($corner) cells srams pads
  set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
  foreach master $sram_masters {
    lappend files $sram_liberty_dir/${master}_$srams.lib
  }
  if {$with_pads} {
    lappend files $platform/lib/sg13g2_io_$pads.lib
  }
  return $files
}

# Read the kit's LEFs and one corner's Liberty into OpenROAD, with the pads
# and extra views (a hardened block's abstract) that the level's setup names
proc read_libraries {corner} {
  global platform sram_masters with_pads extra_lefs extra_libs
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  if {$with_pads} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  foreach lib [concat [liberty_files $corner $with_pads] $extra_libs] {
    read_liberty $lib
  }
}

# Cells that the resizer must not insert: clock gates, the bus keeper, and
# pads. It needs a linked design.
proc avoid_cells {} {
  global with_pads
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  if {$with_pads} {
    set_dont_use [get_lib_cells sg13g2_IOPad*]
  }
}
