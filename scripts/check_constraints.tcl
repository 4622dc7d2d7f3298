set level $::env(LEVEL)
source flow/$level/setup.tcl
read_libraries slow
read_db $::env(DB)

set failures 0

# SDC AS READ
# A warning while reading means that a name matched nothing.
tee -variable messages -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "FAIL sdc: $line"
    incr failures
  }
}

# CONSTRAINED ENDPOINTS
# check_setup reports unconstrained endpoints, unclocked registers, ports
# without a delay, loops and clock faults, one warning each.
tee -variable messages -quiet {check_setup -verbose}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {^warning} $line]} {
    puts "FAIL setup: $line"
    incr failures
  } elseif {$line ne ""} {
    puts "      $line"
  }
}

if {$failures > 0} {
  puts "check_constraints: $failures failures"
  exit 1
}
puts "check_constraints: pass"
