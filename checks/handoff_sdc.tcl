# INPUTS
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF SDC ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "HANDOFF SDC ERROR $path is missing"
    exit 2
  }
  return $path
}

set level [input HANDOFF_LEVEL]
set sdc_file [readable [input HANDOFF_SDC]]

# STANDING ALONE
# The file must not call on anything outside itself.
set channel [open $sdc_file]
set number 0
set faults 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {[regexp {^\s*(source|package|load)\M|mean_clock_arrival|at_mean_arrival|::env\(} $line]} {
    puts "FAULT line $number calls outside the file: [string range $line 0 79]"
    incr faults
  }
}
close $channel

# LIBRARIES
set lib_dir [input FLOW_HOME]/platforms/asap7/lib/NLDM
set seq_dir [input HANDOFF_SEQ_DIR]
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach threshold {LVT RVT SLVT} {
    set directory [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    read_liberty [lindex [glob $directory/asap7sc7p5t_${group}_${threshold}_SS_nldm_${release}.lib*] 0]
  }
}
foreach library [input HANDOFF_LIBS] {
  read_liberty [readable $library]
}

# LAYOUT
read_verilog [readable [input HANDOFF_NETLIST]]
if {![link_design $level]} {
  puts "HANDOFF SDC ERROR the netlist does not link"
  exit 2
}
read_spef [readable [input HANDOFF_SPEF]]

# READ BACK
# Every warning counts, since a constraint on an object that is not found
# is only a warning to OpenSTA.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set report [sta::redirect_string_end]
if {$failed} {
  puts "FAULT the file stops at: $message"
  incr faults
}
foreach line [split $report "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "FAULT $line"
    incr faults
  }
}
foreach clock [input HANDOFF_CLOCKS] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "FAULT $clock is not defined"
    incr faults
  }
}

# TIMING
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "FAULT no $check path is timed"
    incr faults
  } else {
    puts [format "SLACK %s %s %.1f ps" [file tail $sdc_file] $check $worst]
  }
}

if {$faults > 0} {
  puts "HANDOFF SDC FAIL [file tail $sdc_file] $faults faults"
  exit 1
}
puts "HANDOFF SDC PASS [file tail $sdc_file]"
