# Flat design load

# Arguments come from the environment, set by mk/signoff.mk
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "flat: FAIL cannot run, $name is not set"
  exit 2
}

proc must_exist {path} {
  if {![file exists $path]} {
    puts "flat: FAIL cannot run, $path is missing"
    exit 2
  }
}

# Read one corner and one mode of the whole hierarchy
proc load_flat {corner mode} {
  foreach library [setting FLAT_LIBS_$corner] {
    must_exist $library
    read_liberty $library
  }
  foreach netlist [setting FLAT_NETLISTS] {
    must_exist $netlist
    read_verilog $netlist
  }
  link_design [setting FLAT_TOP]

  # A partition's parasitics go under its instance
  foreach entry [setting FLAT_SPEF_$corner] {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
      must_exist $path
      puts "flat: parasitics of $instance from $path"
      read_spef -path $instance $path
    } else {
      must_exist $entry
      puts "flat: parasitics of [setting FLAT_TOP] from $entry"
      read_spef $entry
    }
  }

  # Read the SDC behind the tree, so port delays count from the mean register arrival
  # Case analysis in the SDC keys on the mode name.
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  set sdc [setting FLAT_SDC_$mode]
  must_exist $sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "flat: [llength [get_cells -hierarchical *]] cells, corner $corner, mode $mode"
}
