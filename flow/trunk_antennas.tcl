source flow/kit.tcl
read_db $build_dir/route/trunks.odb
read_kit_liberty
set_kit_dont_use

# Only the trunks have wires here. A trunk that breaks an antenna rule gets
# its diodes and is routed again in a new session (exit status 3); its
# diodes need access points, and the router computes none for the pins of
# the nets that it sets aside.
set report $build_dir/route/antennas_trunks.rpt
set violations [check_antennas -report_file $report]
puts "trunk antenna violations: $violations"
if {$violations == 0} {
  exit 0
}
repair_antennas sg13g2_antennanp

# the next trunk route starts from no trunk wire, as the first did; the
# router failed its connectivity check on the old wires with new diodes
source flow/clock_trunks.tcl
foreach net [clock_trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
write_db $build_dir/route/trunks_in.odb
exit 3
