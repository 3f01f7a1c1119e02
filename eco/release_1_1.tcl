# Release 1.1 on the routed database of release 1.0: the supply-fault change of eco/rtl.patch as
# cells and connections. Every existing object is found by its register or port name, so the
# patch does not depend on the names that synthesis gave to gates and nets.

set block [ord::get_db_block]
set eco_cells {}

# The database keeps the netlist's escapes, so a bit index in a cell name reads \[n\].
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# lookups
proc register {name} {
  set prefix "[escaped $name]\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# the inverted output of a register; the kit's scan flip-flops have QN only
proc register_qn {name} {
  return [pin_net [register $name] QN]
}

# an input port's net behind its port buffer
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match *_port_buffer [[[lindex $loads 0] getInst] getName]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# new objects
proc new_net {name} {
  set net [odb::dbNet_create $::block u_aon/eco_net_$name]
  if {$net eq "NULL"} {
    error "net u_aon/eco_net_$name exists"
  }
  return $net
}

proc add_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cell $name exists or $master is unknown"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

proc gate {name master connections} {
  return [add_cell u_aon/eco_cell_$name ${master}_ASAP7_75t_R $connections]
}

# scan flip-flops like the base's, stitched into a chain at the end
proc flop {name clock d qn} {
  return [add_cell u_aon/[escaped $name] SDFHx1_ASAP7_75t_R [list CLK $clock D $d QN $qn]]
}

# Puts new flip-flops into the chain of a base register, right after it, with the scan enable
# of that register. The chain report of the flow follows.
proc scan_insert {anchor flops} {
  set anchor [register $anchor]
  set from [pin_net $anchor QN]
  set enable [pin_net $anchor SE]
  set successor {}
  foreach iterm [$from getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successor $iterm
    }
  }
  if {[llength $successor] != 1} {
    error "[$anchor getName] feeds [llength $successor] scan inputs"
  }
  set successor [lindex $successor 0]
  set next_inst [$successor getInst]
  $successor disconnect
  foreach flop $flops {
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $from
    set from [pin_net $flop QN]
  }
  [$next_inst findITerm SI] connect $from

  dict for {chain names} $::scan_chains {
    set index [lsearch -exact $names [$anchor getName]]
    if {$index >= 0} {
      dict set ::scan_chains $chain [linsert $names [expr {$index + 1}] {*}[lmap flop $flops {$flop getName}]]
      return
    }
  }
  error "[$anchor getName] is on no chain of the report"
}

# Moves the functional loads of a net to another. Scan inputs stay, so the chains are unchanged,
# and so do the patch's own cells.
proc move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $::eco_cells} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $to
    incr moved
  }
  if {$moved == 0} {
    error "[$from getName] has no functional load to move"
  }
  return $moved
}

set db [ord::get_db]

# existing signals
set clk [pin_net [register u_aon/u_seq.hold_q] CLK]
set clk_aon [pin_net [register u_aon/u_ctrl.hold_req] CLK]
set clk_regs [pin_net [register {u_aon/u_regs.write_select[4]}] CLK]
set pwr_good [port_net pwr_good]
set rst_n [port_net rst_n]
set hold_req_n [register_qn u_aon/u_ctrl.hold_req]
set pwr_good_sync_n [register_qn {u_aon/u_sync_pwr.second_stage[0]}]
set rst_n_sync_n [register_qn u_aon/u_sync_reset.second_stage]
set hold_req_sync_n [register_qn {u_aon/u_sync_request.second_stage[0]}]
set iso_req_sync_n [register_qn {u_aon/u_sync_request.second_stage[1]}]
set pwr_ack_sync_n [register_qn u_aon/u_sync_ack.second_stage]
set read_data [register {u_aon/u_regs.ahb_hrdata[5]}]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [port_net "ahb_haddr\[$bit\]"]
}
foreach bit {0 1 2} {
  set size($bit) [port_net "ahb_hsize\[$bit\]"]
}

# new nets
foreach name {good_first_n good_first good_clk_n fault_req_first_n fault_req_first fault_req_sync_n
              fault_first_n fault_first fault_on_n fault_n fault fault_req_n fault_req fault_on
              fault_req_sync fault_now_n fault_now clear_n keep fault_next fault_req_hold_n fault_req_next
              supply_good_n iso_set_n hold_set_n write_data_5_n address_high address_low address_other
              status_address size_word transfer_write write_status_next write_status_n status_read
              read_data_next} {
  set net($name) [new_net $name]
}

# synchronizers, each stage to the next through an inverter as synthesis builds them
set good_first [flop u_sync_good.first_stage\$_DFF_P_ $clk $pwr_good $net(good_first_n)]
gate good_stage INVx1 [list A $net(good_first_n) Y $net(good_first)]
set good_second [flop u_sync_good.second_stage\$_DFF_P_ $clk $net(good_first) $net(good_clk_n)]

set fault_req_first [flop u_sync_fault_req.first_stage\$_DFF_P_ $clk $net(fault_req) $net(fault_req_first_n)]
gate fault_req_stage INVx1 [list A $net(fault_req_first_n) Y $net(fault_req_first)]
set fault_req_second [flop u_sync_fault_req.second_stage\$_DFF_P_ $clk $net(fault_req_first) $net(fault_req_sync_n)]

set fault_first [flop u_sync_fault.first_stage\$_DFF_P_ $clk_aon $net(fault) $net(fault_first_n)]
gate fault_stage INVx1 [list A $net(fault_first_n) Y $net(fault_first)]
set fault_second [flop u_sync_fault.second_stage\$_DFF_P_ $clk_aon $net(fault_first) $net(fault_on_n)]

# fault bit on clk: set by a fault seen while the controller is up (its hold request low) or
# reported by the controller, cleared by a write while the controller holds the block off
gate fault INVx1 [list A $net(fault_n) Y $net(fault)]
gate fault_req_sync INVx1 [list A $net(fault_req_sync_n) Y $net(fault_req_sync)]
gate fault_now AOI21x1 [list A1 $net(good_clk_n) A2 $hold_req_sync_n B $net(fault_req_sync) Y $net(fault_now_n)]
gate fault_now_inv INVx1 [list A $net(fault_now_n) Y $net(fault_now)]
gate write_data_5 INVx1 [list A [port_net "ahb_hwdata\[5\]"] Y $net(write_data_5_n)]
gate clear OR5x1 [list A $net(write_status_n) B $pwr_ack_sync_n C $iso_req_sync_n D $hold_req_sync_n \
  E $net(write_data_5_n) Y $net(clear_n)]
gate keep AND2x2 [list A $net(fault) B $net(clear_n) Y $net(keep)]
gate fault_next OA21x2 [list A1 $net(fault_now) A2 $net(keep) B $rst_n Y $net(fault_next)]
set fault_bit [flop fault\$_SDFFE_PP0P_ $clk $net(fault_next) $net(fault_n)]

# fault request on clk_aon: a fault sampled here while the controller is up (hold_req low),
# kept until the fault bit comes back, cleared by the synchronized rst_n
gate fault_req INVx1 [list A $net(fault_req_n) Y $net(fault_req)]
gate fault_on INVx1 [list A $net(fault_on_n) Y $net(fault_on)]
gate fault_req_hold AOI22x1 [list A1 $pwr_good_sync_n A2 $hold_req_n B1 $net(fault_req) B2 $net(fault_on_n) \
  Y $net(fault_req_hold_n)]
gate fault_req_next NOR2x1 [list A $net(fault_req_hold_n) B $rst_n_sync_n Y $net(fault_req_next)]
set fault_request [flop fault_req\$_SDFFE_PP0P_ $clk_aon $net(fault_req_next) $net(fault_req_n)]

# the controller sees a recorded fault as a bad supply
gate supply_good OR3x1 [list A $pwr_good_sync_n B $net(fault_on) C $net(fault_req) Y $net(supply_good_n)]
move_loads $pwr_good_sync_n $net(supply_good_n)

# a fault sets the isolation and reset hold registers as their requests do
gate iso_set AND3x1 [list A $iso_req_sync_n B $net(fault_now_n) C $net(fault_n) Y $net(iso_set_n)]
move_loads $iso_req_sync_n $net(iso_set_n)
gate hold_set AND3x1 [list A $hold_req_sync_n B $net(fault_now_n) C $net(fault_n) Y $net(hold_set_n)]
move_loads $hold_req_sync_n $net(hold_set_n)

# STATUS decode: address 0x00c, word size
gate address_low OR5x1 [list A $address(0) B $address(1) C $address(4) D $address(5) E $address(6) \
  Y $net(address_low)]
gate address_high OR5x1 [list A $address(7) B $address(8) C $address(9) D $address(10) E $address(11) \
  Y $net(address_high)]
gate address_other NOR2x1 [list A $net(address_low) B $net(address_high) Y $net(address_other)]
gate status_address AND3x1 [list A $net(address_other) B $address(2) C $address(3) Y $net(status_address)]
gate size_word NOR2x1 [list A $size(0) B $size(2) Y $net(size_word)]

# write_select[3], the data phase of a STATUS write
gate transfer_write AND5x1 [list A [port_net ahb_hsel] B [port_net ahb_hready] C [port_net "ahb_htrans\[1\]"] \
  D [port_net ahb_hwrite] E $rst_n Y $net(transfer_write)]
gate write_status AND4x1 [list A $net(transfer_write) B $net(status_address) C $size(1) D $net(size_word) \
  Y $net(write_status_next)]
set write_status [flop "u_regs.write_select\[3\]\$_SDFF_PP0_" $clk_regs $net(write_status_next) $net(write_status_n)]

# STATUS bit 5 reads the fault bit; the read data register loads only on reads and resets
set read_data_d [pin_net $read_data D]
gate status_read AND3x1 [list A $net(status_address) B $net(fault) C $rst_n Y $net(status_read)]
gate read_data OR2x2 [list A $read_data_d B $net(status_read) Y $net(read_data_next)]
[$read_data findITerm D] disconnect
[$read_data findITerm D] connect $net(read_data_next)

# scan: the clk registers join chain 8 and the clk_aon registers chain 9, each beside a register
# of the power sequence
scan_insert u_aon/u_seq.hold_q [list $good_first $good_second $fault_req_first $fault_req_second $fault_bit \
  $write_status]
scan_insert u_aon/u_ctrl.pwr_ack [list $fault_first $fault_second $fault_request]

puts "eco cells added: [llength $eco_cells]"
