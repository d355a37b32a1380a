source flow/kit.tcl
read_db $build_dir/route/trunks_in.odb
source flow/clock_trunks.tcl

# clock trunks first, on Metal4 and Metal5 alone
route_trunks_alone [clock_trunk_nets] $build_dir/route/drc_trunks.rpt
write_db $build_dir/route/trunks.odb
