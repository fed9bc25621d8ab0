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

# Name a run by its mode and corner, after the speed grade where one is set
proc flat_label {mode corner} {
  set grade [setting FLAT_GRADE none]
  if {$grade eq "none"} {
    return "$mode $corner"
  }
  return "$grade $mode $corner"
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
  set ::flat_grade_period ""
  trace add variable ::pleione_clk_period_ns read flat_grade_taken
  foreach sdc [setting FLAT_SDC_$mode] {
    must_exist $sdc
    puts "flat: constraints from $sdc"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  check_grade $mode
  puts "flat: [llength [get_cells -hierarchical *]] cells, corner $corner, mode $mode"
}

# Note the speed grade's period when a level's constraints take it
proc flat_grade_taken {name element operation} {
  set ::flat_grade_period $::pleione_clk_period_ns
}

# Report the period that the constraints gave, and hold it to the one asked for
# A grade file read ahead of constraints that never take its period would leave the setting behind and time the
# layout at 10 ns, so that fails as well.
proc check_grade {mode} {
  if {[info exists ::pleione_clk_period_ns]} {
    puts "flat: FAIL cannot run, no constraint file took the grade's period of $::pleione_clk_period_ns ns"
    exit 2
  }
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    puts "flat: FAIL cannot run, the constraints create no clock clk"
    exit 2
  }
  set period [get_property $clock period]
  if {$::flat_grade_period eq ""} {
    set source "no grade file, 10 ns"
    set grade_period 10.0
  } else {
    set source "the grade file's"
    set grade_period $::flat_grade_period
  }
  puts [format "flat: clk period %.3f ns in %s, functional period %.3f ns (%s)" $period $mode $grade_period $source]
  set expected [setting FLAT_PERIOD_NS none]
  if {$expected eq "none"} {
    return
  }
  set mismatch [expr {abs($grade_period - $expected) > 1e-6}]
  if {$mode eq "func" && abs($period - $expected) > 1e-6} {
    set mismatch 1
  }
  if {$mismatch} {
    puts [format "flat: FAIL cannot run, the constraints give %.3f ns where %s asks for %.3f ns" \
      $grade_period [setting FLAT_GRADE "the run"] $expected]
    exit 2
  }
}
