source flow/setup.tcl

read_verilog $::env(SDC_CHECK_NETLIST)
link_design -hier $::env(DESIGN)

# A name that matches nothing only warns in the timer, so the make target fails on any warning
# in this log.
foreach {mode sdc} $::env(SDC_CHECK_FILES) {
  puts "reading $sdc as mode $mode"
  read_sdc -mode $mode $sdc
}
puts "sdc check: read [expr {[llength $::env(SDC_CHECK_FILES)] / 2}] files"
