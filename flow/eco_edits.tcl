# ID revision: hrdata bits 1:0 load 2'b10 when the ID is read
#
# The old next states of hrdata[1:0] are kept and corrected in spare_01,
# about 520 um east: bit 0 is forced to 0 and bit 1 to 1 while no read
# returns and haddr[2] is 0. No group lies within reach of the AHB slave,
# and every cell there that carries the four inputs is X1, so each input
# reaches the group through a buffer that the change frees. Each of
# hrdata[3:0] leaves its register through a repeater and then the pin's own
# output buffer; the registers drive their output buffers directly instead,
# and the four repeaters carry the inputs.
set id_group spare_01
foreach {role master} {nor sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand sg13g2_nand2_1 mux sg13g2_mux2_1} {
  expect_master ${id_group}_$role $master
}
set data_register(0) {u_ahb.hrdata\[0\]}
set data_register(1) {u_ahb.hrdata\[1\]}

# the inputs: bit 0's old next state comes from an a21oi whose A2 is the
# read return, bit 1's from an o21ai, and haddr[2] from an input buffer
set old_next(0) [net_of $data_register(0) D]
lassign [driver_of $old_next(0)] gate master
if {$master ne "sg13g2_a21oi_1"} {
  error "eco: hrdata\[0\] is loaded from $master"
}
set read_return [net_of $gate A2]
set old_next(1) [net_of $data_register(1) D]
lassign [driver_of $old_next(1)] gate master
if {$master ne "sg13g2_o21ai_1"} {
  error "eco: hrdata\[1\] is loaded from $master"
}
set address [[$block findBTerm "haddr\[2\]"] getNet]
while {1} {
  set loads {}
  foreach iterm [$address getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "eco: haddr\[2\] fans out before its input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set address [net_of [$buffer getName] X]
  if {[[$buffer getMaster] getName] eq "sg13g2_buf_1"} {
    break
  }
}

# hrdata[3:0]: the register drives the pin's output buffer, and the
# repeater between them is freed
set freed {}
foreach bit {0 1 2 3} {
  set port_net [[$block findBTerm "hrdata\[$bit\]"] getNet]
  lassign [driver_of $port_net] output_buffer master
  if {$master ne "sg13g2_buf_1"} {
    error "eco: hrdata\[$bit\] is driven by $master"
  }
  set repeated [net_of $output_buffer A]
  lassign [driver_of $repeated] repeater master
  set register_net [net_of $repeater A]
  lassign [driver_of $register_net] register
  if {$master ne "sg13g2_buf_1" || $register ne "u_ahb.hrdata\\\[$bit\\\]" || [llength [$repeated getITerms]] != 2} {
    error "eco: hrdata\[$bit\] does not leave its register through one repeater"
  }
  rewire $output_buffer A $register_net
  [pin $repeater A] disconnect
  [pin $repeater X] disconnect
  odb::dbNet_destroy $repeated
  lappend freed $repeater
}

# the freed repeaters carry the four inputs, haddr[2] on the one nearest its
# buffer
lassign $freed repeater_0 repeater_1 repeater_2 repeater_3
foreach {buffer source leg} [list \
    $repeater_3 $address eco_address_2 \
    $repeater_2 $read_return eco_read_return \
    $repeater_0 $old_next(0) eco_hrdata0_old \
    $repeater_1 $old_next(1) eco_hrdata1_old] {
  rewire $buffer A $source
  rewire $buffer X [new_net $leg]
}
rewire $data_register(0) D [new_net eco_hrdata0]
rewire $data_register(1) D [new_net eco_hrdata1]

# the correction in the group: bit 0 = old & !select, bit 1 = old | select
rewire ${id_group}_nor A [$block findNet eco_read_return]
rewire ${id_group}_nor B [$block findNet eco_address_2]
rewire ${id_group}_nor Y [new_net eco_id_select]
rewire ${id_group}_mux S [$block findNet eco_id_select]
rewire ${id_group}_mux A0 [$block findNet eco_hrdata0_old]
rewire ${id_group}_mux A1 [$block findNet ${id_group}_zero]
rewire ${id_group}_mux X [$block findNet eco_hrdata0]
rewire ${id_group}_inv1 A [$block findNet eco_id_select]
rewire ${id_group}_inv1 Y [new_net eco_id_select_n]
rewire ${id_group}_inv0 A [$block findNet eco_hrdata1_old]
rewire ${id_group}_inv0 Y [new_net eco_hrdata1_old_n]
rewire ${id_group}_nand A [$block findNet eco_hrdata1_old_n]
rewire ${id_group}_nand B [$block findNet eco_id_select_n]
rewire ${id_group}_nand Y [$block findNet eco_hrdata1]

# CTRL.DED_STOP in the groups around the configuration registers
#
# spare_10: the DED_STOP register, loaded through its mux on a CTRL write,
# and the stop request (a double error counted while DED_STOP is set)
# spare_09: STOP's next state, forced to 1 by the stop request
# spare_08: CTRL bit 1 of the register read, DED_STOP while CTRL is read
set flop_group spare_10
set stop_group spare_09
set read_group spare_08
foreach {group role master} [list \
    $flop_group flop sg13g2_sdfrbpq_1 $flop_group mux sg13g2_mux2_1 $flop_group inv0 sg13g2_inv_1 \
    $flop_group nand sg13g2_nand2_1 $flop_group buf sg13g2_buf_1 $stop_group mux sg13g2_mux2_1 \
    $read_group nand sg13g2_nand2_1 $read_group mux sg13g2_mux2_1] {
  expect_master ${group}_$role $master
}

# the source of the buffer tree that a net belongs to
proc tree_root {net} {
  while {1} {
    lassign [driver_of $net] gate master
    if {![string match sg13g2_buf_* $master]} {
      return $net
    }
    set net [net_of $gate A]
  }
}

# the pin of a buffer tree nearest to an instance: the tree's net with that
# pin, among nets with fewer than eight loads
proc nearest_tree_net {root name} {
  lassign [[instance $name] getLocation] x y
  set best {}
  set best_distance {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    set loads 0
    set nearest {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      if {[$iterm isInputSignal]} {
        incr loads
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend frontier [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$loads < 8 && ($best eq "" || $nearest < $best_distance)} {
      set best $net
      set best_distance $nearest
    }
  }
  return $best
}

# STOP's next state comes from an o21ai whose A2 is the CTRL write's
# inverse (a nand2), and STOP's read path from an a22oi with the decoded
# CTRL index on A1 beside STOP on A2
set stop_register u_config.stop_reg
set stop_net [net_of $stop_register Q]
set stop_next [net_of $stop_register D]
lassign [driver_of $stop_next] gate master
if {$master ne "sg13g2_o21ai_1"} {
  error "eco: STOP is loaded from $master"
}
set control_write_n [net_of $gate A2]
lassign [driver_of $control_write_n] gate master
if {$master ne "sg13g2_nand2_1"} {
  error "eco: the CTRL write enable comes from $master"
}
set control_index {}
foreach iterm [$stop_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_a22oi_1" && [[$iterm getMTerm] getName] eq "A2"} {
    set control_index [net_of [$inst getName] A1]
  }
}
if {$control_index eq ""} {
  error "eco: no read term of STOP"
}

# the double-error count: a nor2 of the two ded_inc registers
set no_double_error {}
foreach iterm [[net_of {u_lane.ded_inc\[0\]} Q] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_nor2_1"} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[net_of [$inst getName] $other] eq [net_of {u_lane.ded_inc\[1\]} Q]} {
      set no_double_error [net_of [$inst getName] Y]
    }
  }
}
if {$no_double_error eq ""} {
  error "eco: no nor2 of ded_inc"
}

# CTRL bit 1 of the register read: read_data[1] is loaded through buffers
# from an o21ai, whose B1 nand2 takes the nand4 of the read terms; its A
# input is an and2 of two terms
set net [net_of {u_config.read_data\[1\]} D]
while {1} {
  lassign [driver_of $net] gate master
  if {![string match sg13g2_buf_* $master]} {
    break
  }
  set net [net_of $gate A]
}
if {$master ne "sg13g2_o21ai_1"} {
  error "eco: read_data\[1\] is loaded from $master"
}
foreach {pin_name expected} {B1 sg13g2_nand2_1 A sg13g2_nand4_1 A sg13g2_and2_1} {
  lassign [driver_of [net_of $gate $pin_name]] gate master
  if {$master ne $expected} {
    error "eco: the read path of CTRL bit 1 reaches $master, the plan expects $expected"
  }
}
set read_terms $gate
set read_term_net [net_of $read_terms A]

# the DED_STOP register: D from its mux, reset from the core's reset tree
set command_bit [nearest_tree_net [net_of {u_config.command_data\[1\]} Q] ${flop_group}_mux]
set reset_net [nearest_tree_net [tree_root [net_of $stop_register RESET_B]] ${flop_group}_flop]
if {$command_bit eq "" || $reset_net eq ""} {
  error "eco: no branch of command_data\[1\] or of the core reset with fewer than eight loads"
}
puts "eco: command_data\[1\] from [$command_bit getName], reset from [$reset_net getName]"
rewire ${flop_group}_flop RESET_B $reset_net
rewire ${flop_group}_flop D [new_net eco_ded_stop_next]
rewire ${flop_group}_mux X [$block findNet eco_ded_stop_next]
rewire ${flop_group}_mux A0 $command_bit
rewire ${flop_group}_mux A1 [net_of ${flop_group}_flop Q]
rewire ${flop_group}_mux S $control_write_n
set ded_stop [net_of ${flop_group}_flop Q]

# the stop request: nand of DED_STOP and a counted double error
rewire ${flop_group}_inv0 A $no_double_error
rewire ${flop_group}_inv0 Y [new_net eco_double_error]
rewire ${flop_group}_nand A [$block findNet eco_double_error]
rewire ${flop_group}_nand B $ded_stop
rewire ${flop_group}_nand Y [new_net eco_stop_request_n]
rewire ${flop_group}_buf A $ded_stop
rewire ${flop_group}_buf X [new_net eco_ded_stop]

# STOP's next state: the old one, or 1 on a stop request
rewire ${stop_group}_mux S [$block findNet eco_stop_request_n]
rewire ${stop_group}_mux A1 $stop_next
rewire ${stop_group}_mux X [new_net eco_stop_next]
rewire $stop_register D [$block findNet eco_stop_next]

# CTRL bit 1: the and2's first term is cleared while CTRL is read with
# DED_STOP set
rewire ${read_group}_nand A $control_index
rewire ${read_group}_nand B [$block findNet eco_ded_stop]
rewire ${read_group}_nand Y [new_net eco_control_read_n]
rewire ${read_group}_mux S [$block findNet eco_control_read_n]
rewire ${read_group}_mux A0 [$block findNet ${read_group}_zero]
rewire ${read_group}_mux A1 $read_term_net
rewire ${read_group}_mux X [new_net eco_read_term]
rewire $read_terms A [$block findNet eco_read_term]
