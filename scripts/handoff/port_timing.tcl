# Port timing of the cluster or of its model

set design $::env(PORT_DESIGN)
set table $::env(PORT_TABLE)

proc must_exist {path} {
  if {![file exists $path]} {
    puts "port_timing: FAIL cannot run, $path is missing"
    exit 2
  }
}

# Load the routed cluster flat, or the model inside a wrapper
foreach lib $::env(PORT_LIBS) {
  must_exist $lib
  read_liberty $lib
}
foreach netlist $::env(PORT_NETLISTS) {
  must_exist $netlist
  read_verilog $netlist
}
link_design $::env(PORT_TOP)
foreach entry $::env(PORT_SPEF) {
  if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
    must_exist $path
    read_spef -path $instance $path
  } else {
    must_exist $entry
    read_spef $entry
  }
}

# Read the constraints without their delay bounds
# The model holds no set_max_delay, and the ports are measured from the clock port, so the bounds are left out
# on both sides.
proc set_max_delay {args} {
  puts "port_timing: left out set_max_delay $args"
}
must_exist $::env(PORT_SDC)
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Measure from the clock edge at the port
# The model carries no uncertainty, so neither side gets any. Both keep the constraints' derates: the model's
# setup and hold arcs already hold them, and its clock-to-output arcs take them from the derate on cell delays.
set_clock_uncertainty 0 [all_clocks]

# Time each port against each clock in turn
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks [all_clocks]
set rows {}
foreach clock $clocks {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach other $clocks {
    catch {unset_input_delay -clock $other $inputs}
    catch {unset_output_delay -clock $other $outputs}
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # Setup and hold at each input
  foreach port $inputs {
    foreach {kind side} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        set value [expr {$side eq "max" ? $period - $slack : -$slack}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        lappend rows [list $kind [get_name $port] $name $worst]
      }
    }
  }

  # Clock to output, late and early
  foreach port $outputs {
    foreach {kind side} {clock_to_output max clock_to_output_min min} {
      set worst ""
      foreach end [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        set value [expr {$side eq "max" ? $period - $slack : $slack}]
        if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        lappend rows [list $kind [get_name $port] $name $worst]
      }
    }
  }
  puts "port_timing: $design against $name, [llength $rows] figures so far"
}

# Write the table
set file [open $table w]
puts $file "# kind port clock ns"
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "port_timing: $design, [llength $inputs] inputs and [llength $outputs] outputs, [llength $rows] figures into $table"
