set root [file normalize [file join [file dirname [info script]] ..]]

# words of the command line, as key=value
set options [dict create \
  netlist $root/build/luffa_omb/1_synth.v \
  width {} \
  threads 8 \
  stages {} \
  reports {} \
  effort medium \
  gating on \
  sources {}]
foreach word $argv {
  if {![regexp {^([a-z]+)=(.*)$} $word -> key value] || ![dict exists $options $key]} {
    error "unknown word '$word'; expected one of [join [dict keys $options] {, }] as key=value"
  }
  dict set options $key $value
}
set netlist [file normalize [dict get $options netlist]]
set reports [dict get $options reports]
if {$reports eq ""} {
  set reports [file rootname $netlist]
}
set stages [dict get $options stages]
if {$stages eq ""} {
  set stages $reports/stages
}
file mkdir [file dirname $netlist] $reports
set_thread_count [dict get $options threads]

# libraries: slow corner, three thresholds, macros last
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty {*}$libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells: the platform's bar on the smallest sizes, flops that have a scan twin, no latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# sources
set sources [dict get $options sources]
if {$sources eq ""} {
  set packages [lsort [glob $root/rtl/*_pkg.sv]]
  set modules [lsort [glob $root/rtl/*.sv]]
  set sources [concat $packages [lmap file $modules {expr {$file in $packages ? [continue] : $file}}]]
}
set width [dict get $options width]
if {$width ne ""} {
  read_rtl -top luffa_omb -parameter W=$width {*}$sources
} else {
  read_rtl -top luffa_omb {*}$sources
}

# the always-on and switched regions stay modules with the ports as written, for the power intent
set_keep_hierarchy -in_place omb_aon omb_core

# registers keep their names and polarity, so that the checks against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# functional constraints
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# port budgets count from the registers' mean clock arrival, as at sign-off, not from the clock port
set_clock_latency 0 [all_clocks]

# kit cells placed in the source: clamps and clock gates
set placed [get_cells -hierarchical -quiet -filter "ref_name =~ AND2x2_ASAP7_75t_R || ref_name =~ ICG*"]
puts "kit cells kept as placed: [llength $placed]"
set_dont_touch $placed

# leaf clock gates on register banks with a common enable
set gating [dict get {on 1 off 0} [dict get $options gating]]
if {$gating} {
  unset_dont_use ICGx2_ASAP7_75t_R
  set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4 -max_bits 32
}

# the stages and hints guide the equivalence check
synthesize -effort [dict get $options effort] -stages $stages
if {$gating} {
  write_hints $stages
}

write_netlist $netlist
set file [open $reports/libraries.txt w]
puts $file [join $libraries \n]
close $file
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
write_register_record $reports/registers.tsv

# threshold mix, counted over standard cells
set counts [dict create R 0 L 0 SL 0]
set flops 0
set gates 0
set macros 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
    if {[string match DFF* $master]} {
      incr flops
    } elseif {[string match ICG* $master]} {
      incr gates
    }
  } elseif {[string match fake* $master]} {
    incr macros
  }
}
set cells [expr [join [dict values $counts] +]]
set file [open $reports/mix.txt w]
puts $file "standard_cells $cells"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "macros $macros"
dict for {vt count} $counts {
  puts $file [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $file

# the specification allows at most 32% of the cells in SLVT
if {[dict get $counts SL] > 0.32 * $cells} {
  error "SLVT cells are [dict get $counts SL] of $cells, over the specification's 32%"
}
