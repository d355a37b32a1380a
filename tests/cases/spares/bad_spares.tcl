foreach name {ODB CASE OUT} {
  if {![info exists ::env($name)]} {
    puts "bad spares: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

switch $::env(CASE) {
  far_register {
    # the output buffer's audio valid register to the north-west corner of the core
    set register [$block findInst u_outbuf.aud_valid_reg]
    if {$register eq "NULL"} {
      puts "bad spares: FAIL no u_outbuf.aud_valid_reg"
      exit 1
    }
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x [expr {[$core xMin] + 10 * $row_height}]
    set y [expr {[$core yMax] - 4 * $row_height}]
    $register setLocation $x $y
    puts [format "bad spares: %s moved to (%.2f, %.2f)" [$register getName] \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
  wrong_clock {
    # an end group's hclk flop on the core clock
    set flop NULL
    foreach inst [$block getInsts] {
      if {[regexp {^spare_\d+_flop_hclk$} [$inst getName]]} {
        set flop $inst
        break
      }
    }
    if {$flop eq "NULL"} {
      puts "bad spares: FAIL no end group flop of hclk"
      exit 1
    }
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [[$block findBTerm core_clk] getNet]
    puts "bad spares: [$flop getName] clocked from core_clk"
  }
  default {
    puts "bad spares: FAIL no case $::env(CASE)"
    exit 1
  }
}

write_db $::env(OUT)
