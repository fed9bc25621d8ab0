# Scan enable timing in the shift mode

source [file join [file dirname [info script]] load_flat.tcl]

set corner [setting FLAT_CORNER]
set label [flat_label shift $corner]
load_flat $corner shift

# Collect every scan enable and clock-gate test enable of the flat design
set enables [get_pins -quiet -hierarchical -filter "lib_pin_name == SCE"]
set enable_count [llength $enables]
if {$enable_count == 0} {
  puts "scan_en_timing: FAIL cannot run, $label has no SCE pin"
  exit 2
}
puts "scan_en_timing: $label, $enable_count SCE pins"

# Name the reg_clk chain's scan enables, which the shift constraints hold at 1
set held {}
foreach register [get_cells [all_registers -clock reg_clk]] {
  dict set held "[get_full_name $register]/SCE" 1
}
puts "scan_en_timing: $label, [dict size $held] SCE pins of the reg_clk chain held at 1"

# Find the timed paths from scan_en, one per endpoint, for setup and for hold
set failures 0
set source [get_ports scan_en]
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -from $source -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set timed {}
  set worst 1e30
  set worst_pin ""
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {![regexp {/SCE$} $pin]} {
      continue
    }
    dict set timed $pin 1
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {[dict size $timed] == 0} {
    puts "scan_en_timing: FAIL $label $check: no SCE pin is timed from scan_en"
    incr failures
    continue
  }
  puts [format "scan_en_timing: %s %s: %d of %d SCE pins timed from scan_en, worst slack %.3f ns at %s" \
    $label $check [dict size $timed] $enable_count $worst $worst_pin]

  # Every SCE pin but the held ones must be timed, and no held one
  set untimed 0
  foreach pin $enables {
    set name [get_full_name $pin]
    if {[dict exists $timed $name] == [dict exists $held $name]} {
      incr untimed
      if {$untimed <= 5} {
        puts "scan_en_timing: [expr {[dict exists $held $name] ? {held} : {untimed}}] $name"
      }
    }
  }
  if {$untimed} {
    puts "scan_en_timing: FAIL $label $check: $untimed SCE pins are timed where held or untimed where free"
    incr failures
  }
  if {$worst < 0} {
    puts [format "scan_en_timing: FAIL %s %s slack %.3f ns is negative" $label $check $worst]
    incr failures
  }
}

if {$failures} {
  exit 1
}
puts "scan_en_timing: PASS $label"
