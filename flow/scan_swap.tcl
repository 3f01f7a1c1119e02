source flow/setup.tcl
read_db $out/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# clock port of a flop, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# DFFHQN becomes SDFH and DFFLQN becomes SDFL, at the same drive and threshold voltage.
# Both keep QN, so the logic around them is unchanged.
set swapped 0
set counts [dict create core 0 aon_clk 0 aon_clk_aon 0]
set first_stages 0
set failed 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_.*)$} $cell -> edge drive suffix]} {
    if {[regexp {^DFF} $cell]} {
      puts "Error: no scan twin for [$inst getName] ($cell)"
      set failed 1
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if {$twin eq "NULL"} {
    puts "Error: no scan twin for [$inst getName] ($cell)"
    set failed 1
    continue
  }

  set clock [clock_source [$inst findITerm CLK]]
  if {[in_core $inst]} {
    set domain core
  } elseif {$clock in {clk clk_aon}} {
    set domain aon_$clock
  } else {
    puts "Error: [$inst getName] is clocked from '$clock'"
    set failed 1
    continue
  }
  if {[in_core $inst] && $clock ne "clk"} {
    puts "Error: [$inst getName] in the switched region is clocked from '$clock'"
    set failed 1
  }

  # dbInst swapMaster wants equal pins, so the scan flop is made anew under the same name
  set name [$inst getName]
  set flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {D CLK QN VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
      if {$pin in {VDD VSS}} {
        [$flop findITerm $pin] setSpecial
      }
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $flop rename $name
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  set inst $flop
  [$inst findITerm SE] connect $scan_enable
  odb::dbStringProperty_create $inst scan_domain $domain
  if {[string match *first_stage* [$inst getName]]} {
    odb::dbStringProperty_create $inst scan_first_stage 1
    incr first_stages
  }
  dict incr counts $domain
  incr swapped
}

# Clock gates inferred in synthesis have their test enable tied low. They take scan_en, so
# that the flops behind them shift; a tie left without loads goes.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old eq $scan_enable} {
    continue
  }
  $enable connect $scan_enable
  incr gates
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}
puts "clock gates moved onto scan_en: $gates"

puts "scan flops: $swapped, synchronizer first stages: $first_stages"
dict for {domain count} $counts {
  puts "  $domain: $count"
}
if {$failed} {
  exit 1
}

if {[connect_always_on] == 0} {
  puts "Error: no always-on cells"
  exit 1
}

save_stage 4_scan
