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
  set ::timing_corners {}
  set ::library_corner $corner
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

# PARASITICS
# Sign-off extracts once and scales the capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, its max and min RC. Estimates and
# extracted parasitics here take the same scale, or repair works to a
# kinder slack than sign-off's (0.67 ns kinder on run r8's partition).
array set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}
set timing_corners {}
set library_corner slow

# Corners loaded in this session: several from read_corners, or the one
# corner of read_libraries, which then has no name of its own.
proc loaded_corners {} {
  if {[llength $::timing_corners] > 0} {
    return $::timing_corners
  }
  return [list $::library_corner]
}

proc set_corner_rc {} {
  global platform capacitance_scale
  set source [open $platform/setRC.tcl]
  set lines [split [read $source] \n]
  close $source
  foreach corner [loaded_corners] {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
      set words [regexp -all -inline {\S+} $line]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        incr index
        lset words $index [expr {[lindex $words $index] * $capacitance_scale($corner)}]
      }
      if {[llength $::timing_corners] > 0} {
        lappend words -corner $corner
      }
      {*}$words
    }
  }
}

# Each corner's copy of an extracted SPEF differs from it only in the
# capacitance unit. The date takes a fixed value, so that an extraction of
# an unchanged database gives the same file and the stages after it stay;
# the line itself stays, since the SPEF header requires it.
proc write_corner_spefs {spef} {
  global capacitance_scale
  exec sed -i {s/^\*DATE .*$/*DATE "none"/} $spef
  foreach corner {slow typ fast} {
    set copy [file rootname $spef]_$corner.spef
    set unit [format %.2f $capacitance_scale($corner)]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $copy}]} {
      error "$copy has no capacitance unit of $unit PF"
    }
  }
}

proc read_corner_spefs {spef} {
  foreach corner [loaded_corners] {
    set copy [file rootname $spef]_$corner.spef
    if {[llength $::timing_corners] > 0} {
      read_spef -corner $corner $copy
    } else {
      read_spef $copy
    }
  }
}
