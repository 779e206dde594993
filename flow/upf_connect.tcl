# Supply connections from the power intent

# Read the domains, their elements and primary supplies from a UPF file.
# The file runs in a child interpreter that records the few commands needed
# here and passes over every other one.
proc upf_domains {file} {
  set reader [interp create -safe]
  $reader eval {
    set ::domains {}
    proc create_power_domain {name args} {
      set elements {}
      set index [lsearch -exact $args -elements]
      if {$index >= 0} {
        set elements [lindex $args [expr {$index + 1}]]
      }
      dict set ::domains $name elements $elements
    }
    proc set_domain_supply_net {name args} {
      foreach {option value} $args {
        switch -- $option {
          -primary_power_net {dict set ::domains $name power $value}
          -primary_ground_net {dict set ::domains $name ground $value}
        }
      }
    }
    proc unknown {args} {}
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  $reader eval $text
  set domains [$reader eval {set ::domains}]
  interp delete $reader
  return $domains
}

# Connect the supply pins of each domain's elements first, then the rest to
# the domain without elements. The first rule that matches a pin wins.
proc upf_global_connect {file} {
  set domains [upf_domains $file]
  set default {}
  dict for {name domain} $domains {
    foreach key {power ground} {
      if {![dict exists $domain $key]} {
        error "upf_connect: domain $name has no primary $key net in $file"
      }
    }
    set elements [dict get $domain elements]
    if {![llength $elements]} {
      set default $name
      continue
    }
    set pattern "^([join $elements |])$"
    puts "UPF domain $name: [llength $elements] elements on [dict get $domain power] and [dict get $domain ground]"
    add_global_connection -net [dict get $domain power] -inst_pattern $pattern -pin_pattern {^VDD$} -power
    add_global_connection -net [dict get $domain ground] -inst_pattern $pattern -pin_pattern {^VSS$} -ground
  }
  if {$default eq ""} {
    error "upf_connect: no domain without elements in $file"
  }
  set domain [dict get $domains $default]
  puts "UPF domain $default: every other cell on [dict get $domain power] and [dict get $domain ground]"
  add_global_connection -net [dict get $domain power] -pin_pattern {^VDD$} -power
  add_global_connection -net [dict get $domain ground] -pin_pattern {^VSS$} -ground
  global_connect
}
