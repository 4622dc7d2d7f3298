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

# Forwarded clocks: output ports that are the source of a generated clock
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated] && [llength [get_ports -quiet [get_full_name $source]]]} {
      lappend forwarded [get_full_name $source]
    }
  }
}

# True when every path through the object ends under a set_max_delay, as
# for an asynchronous port, or when no path is timed through it at all, as
# for a pad that case analysis holds or leaves unused in a test mode.
proc bounded {direction object} {
  set ends [find_timing_paths $direction $object -unconstrained -group_path_count 10000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained] || ![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# The names that check_setup lists under a warning, judged one by one
proc accepted {warning name} {
  global forwarded
  switch -regexp -- $warning {
    {input ports? missing set_input_delay} {
      return [bounded -from [get_ports $name]]
    }
    {output ports? missing set_output_delay} {
      return [expr {$name in $forwarded || [bounded -to [get_ports $name]]}]
    }
    {unconstrained endpoints?} {
      if {$name in $forwarded} {
        return 1
      }
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        set pin [get_ports $name]
      }
      return [bounded -to $pin]
    }
    {pins? with multiple clocks} {
      return [expr {[llength [get_property [get_pins $name] clocks]] == 1}]
    }
  }
  return 0
}

# CONSTRAINED ENDPOINTS
# check_setup reports unconstrained endpoints, unclocked registers, ports
# without a delay, loops and clock faults, one warning each. Its clock count
# ignores case analysis and it takes a set_max_delay from an unclocked port
# for no constraint, so those names are judged again by the timer: a port or
# endpoint passes when no path through it goes unbounded, a forwarded
# clock's port passes, and a register pin passes when one clock reaches it.
tee -variable messages -quiet {check_setup -verbose}
set warning ""
set accepted 0
foreach line [split $messages "\n"] {
  if {[regexp -nocase {^warning: (.*)} $line -> warning]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$warning ne "" && [accepted $warning $name]} {
    incr accepted
  } else {
    puts "FAIL setup: $warning $name"
    incr failures
  }
}
puts "Accepted after timing: $accepted names"

if {$failures > 0} {
  puts "check_constraints: $failures failures"
  exit 1
}
puts "check_constraints: pass"
