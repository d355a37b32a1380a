set cases_file [lindex $argv 0]
set views_dir $::env(VIEWS_DIR)
set output_dir $::env(READBACK_DIR)/optimistic
set arguments $::env(COMPARE_ARGUMENTS)
file mkdir $output_dir

# a copy of the model with the change added to every value of one table
proc change_table {source target port clock type table change} {
  set stream [open $source]
  set lines [split [read $stream] \n]
  close $stream
  set current {}
  set related {}
  set timing_type {}
  set inside 0
  set changed 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> current]} {
      set related $current
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set related $current
      set timing_type {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*([a-z_]+)\([a-z_0-9]*\) \{} $line -> name]} {
      set inside [expr {$current eq $port && $related eq $clock && $timing_type eq $type && $name eq $table}]
    } elseif {$inside && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $change}]}]
      set line "$head[join $values {, }]$tail"
      set inside 0
      incr changed
    }
    lappend result $line
  }
  if {$changed != 1} {
    error "$source: $changed tables $table of $type from $clock to $port"
  }
  set stream [open $target w]
  puts -nonewline $stream [join $result \n]
  close $stream
}

set stream [open $cases_file]
set cases [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#|$)}]
close $stream
if {[llength $cases] == 0} {
  puts "views_optimistic: FAIL no cases in $cases_file"
  exit 1
}

set failures 0
set number 0
foreach case $cases {
  incr number
  lassign $case model port clock type table change expected
  lassign [split $model :] mode corner side
  set copy $output_dir/case_$number.lib
  change_table $views_dir/dockage_wto_${mode}_${corner}_$side.lib $copy $port $clock $type $table $change
  set model_arguments [regsub "$model=\\S+" $arguments "$model=$copy"]
  set status [catch {exec $::env(PYTHON) scripts/views_compare.py {*}$model_arguments \
                       --output $output_dir/case_$number.rst --arcs $output_dir/case_$number.arcs} report]
  set flagged [lsearch -all -inline -regexp [split $report \n] {^FAIL .* favours the chip}]
  set result [expr {$status ? "fail" : "pass"}]
  set expected_line [expr {$expected eq "pass" || ([llength $flagged] == 1 && [string first " of $port to $clock " [lindex $flagged 0]] >= 0)}]
  if {$result ne $expected || !$expected_line} {
    puts "FAIL case $number ($model $port $type $table $change): comparison gave $result, expected $expected"
    puts $report
    incr failures
  } else {
    puts "case $number ($model $port $type $table $change): $result as expected"
    foreach line $flagged {
      puts "  $line"
    }
  }
}
if {$failures > 0} {
  puts "views_optimistic: FAIL $failures of $number cases"
  exit 1
}
puts "views_optimistic: PASS $number of $number cases as expected"
