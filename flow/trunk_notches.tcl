source flow/kit.tcl
read_db $build_dir/route/trunks.odb
source flow/clock_trunks.tcl

# the checker keeps the design it read first, so every check runs in a
# session of its own; exit status 3 asks for another round
set report $build_dir/route/drc_trunk_notches.rpt
drt::check_drc -output_file $report
set filled [fill_trunk_notches $report]
puts "trunk notches filled: $filled"
if {$filled == 0} {
  exit 0
}
write_db $build_dir/route/trunks.odb
exit 3
