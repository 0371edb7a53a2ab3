# ----------------------------------------------------------------------------
# upf_read.tcl: UPF commands of a power intent file, one a line
# ----------------------------------------------------------------------------
# Run with tclsh on one UPF file. Each command that the project's power
# intent uses prints a line of its name and options, and any other command
# stops the reading, so that no part of a file passes unread.

proc record {command arguments} {
  set words [list $command]
  foreach word $arguments {
    lappend words $word
  }
  puts [join $words "\t"]
}

# Options of a command as a dictionary, with the first bare word as NAME
proc options {command arguments flags} {
  set found {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    if {[string index $word 0] eq "-"} {
      if {$word in $flags} {
        dict set found $word 1
      } else {
        incr index
        if {$index >= [llength $arguments]} {
          error "$command: $word has no value"
        }
        dict lappend found $word [lindex $arguments $index]
      }
    } elseif {![dict exists $found NAME]} {
      dict set found NAME $word
    } else {
      error "$command: unexpected word $word"
    }
    incr index
  }
  return $found
}

proc value {found key {default ""}} {
  if {[dict exists $found $key]} {
    return [join [dict get $found $key]]
  }
  return $default
}

proc upf_version {version} {
  record upf_version [list $version]
}

proc create_power_domain {args} {
  set found [options create_power_domain $args {-include_scope}]
  record domain [list [value $found NAME] [dict exists $found -include_scope] [value $found -elements]]
}

proc create_supply_port {args} {
  set found [options create_supply_port $args {}]
  record supply_port [list [value $found NAME] [value $found -direction in]]
}

proc create_supply_net {args} {
  set found [options create_supply_net $args {-reuse}]
  record supply_net [list [value $found NAME] [value $found -domain]]
}

proc connect_supply_net {args} {
  set found [options connect_supply_net $args {}]
  record connect [list [value $found NAME] [value $found -ports]]
}

proc set_domain_supply_net {args} {
  set found [options set_domain_supply_net $args {}]
  record primary [list [value $found NAME] [value $found -primary_power_net] [value $found -primary_ground_net]]
}

proc add_port_state {args} {
  set found [options add_port_state $args {}]
  set states {}
  foreach state [dict get $found -state] {
    lappend states [join $state " "]
  }
  record port_state [concat [list [value $found NAME]] $states]
}

proc create_pst {args} {
  set found [options create_pst $args {}]
  record pst [list [value $found NAME] [value $found -supplies]]
}

proc add_pst_state {args} {
  set found [options add_pst_state $args {}]
  record pst_state [list [value $found NAME] [value $found -pst] [value $found -state]]
}

proc set_isolation {args} {
  set found [options set_isolation $args {}]
  record isolation [list [value $found NAME] [value $found -domain] [value $found -applies_to] \
    [value $found -clamp_value] [value $found -isolation_power_net] [value $found -isolation_ground_net]]
}

proc set_isolation_control {args} {
  set found [options set_isolation_control $args {}]
  record isolation_control [list [value $found NAME] [value $found -domain] [value $found -isolation_signal] \
    [value $found -isolation_sense] [value $found -location]]
}

if {$argc != 1} {
  puts stderr "usage: tclsh upf_read.tcl FILE"
  exit 2
}
if {[catch {source [lindex $argv 0]} message]} {
  puts stderr "upf_read: [lindex $argv 0]: $message"
  exit 1
}
