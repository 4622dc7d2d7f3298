source [file dirname [info script]]/libraries.tcl

set clock_period_ps 7512

# Cells that ABC and the flop mapper must not pick. The pads and SRAMs are
# instantiated by hand, the clock gates only behind clk_gate, and
# sg13g2_sighold is a bus keeper.
set dont_use {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Read the slow corner's cells as black boxes before the RTL, so that read_slang
# resolves kit cells and macros to them.
proc read_cells {with_pads} {
  foreach lib [liberty_files slow $with_pads] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
  }
}

# Give the unit modules their plain names and keep them as hierarchy, so that
# every cell name starts with its unit's instance name.
proc keep_units {units} {
  foreach unit $units {
    set matches [tee -q -s result.string select -list-mod "$unit\$*"]
    if {[llength $matches] != 1} {
      error "unit $unit matched [llength $matches] modules"
    }
    yosys rename [lindex $matches 0] $unit
    chtype -map [lindex $matches 0] $unit
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# Map a read design to kit cells at the slow corner
proc map_cells {top} {
  global dont_use clock_period_ps platform
  set liberty [lindex [liberty_files slow] 0]
  set dont_use_args {}
  foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
  }

  # Adders take a Han-Carlson carry network, since a ripple carry across
  # the 24-bit LMS update alone takes half the cycle at the slow corner.
  synth -top $top -flatten -booth -extra-map +/choices/han-carlson.v
  opt -purge

  # Registers take the names of the wires that they drive, so that the
  # constraints and reports name them as the RTL does.
  yosys rename -wire

  techmap -map $platform/cells_latch.v
  dfflibmap -liberty $liberty {*}$dont_use_args
  opt
  setundef -zero

  # ABC maps for delay at the clock period, then sizes and buffers.
  abc -D $clock_period_ps -liberty $liberty {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

  splitnets
  opt_clean -purge
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
  opt_clean -purge
  check -assert -mapped
}

proc report_cells {top file {with_pads 0}} {
  set liberty_args {}
  foreach lib [liberty_files slow $with_pads] {
    lappend liberty_args -liberty $lib
  }
  tee -o $file stat -top $top {*}$liberty_args
}
