# SCAN ENABLE TREE AFTER THE CLOCK TREE
# The clock tree stage copies clock gates by zone, and each copy joins its
# original's scan enable net. On run rel one leaf buffer of the placement
# stage's tree then drove 308 pins, 167 of them gate copies, and 522 pins
# broke the slew limit. The tree is taken down here, once the clock tree is
# built, and scan_enable.tcl builds it again over every load.
set block [ord::get_db_block]
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} { utl::error FLW 944 "no port scan_en" }
set enable_net [$enable_term getNet]

if {[info commands iterm_of] eq ""} {
  proc iterm_of {inst pin} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
    }
    utl::error FLW 945 "[$inst getName] has no pin $pin"
  }
}

# Tree buffers are the scan_enable_* cells; their output nets are the tree.
set old_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} { lappend old_buffers $inst }
}
if {![llength $old_buffers]} { utl::error FLW 946 "no scan enable tree to rebuild" }

set old_nets {}
foreach inst $old_buffers {
  set net [[iterm_of $inst X] getNet]
  if {$net ne "NULL"} { lappend old_nets $net }
}

# Every load of the old tree goes back onto the port's net.
set loads 0
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match scan_enable_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $enable_net
    incr loads
  }
}
foreach inst $old_buffers {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
set direct 0
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} { incr direct }
}
utl::info FLW 947 [format "scan enable tree: %d buffers removed, %d loads back on scan_en" \
  [llength $old_buffers] $direct]

source $::env(HMC_FLOW)/scan_enable.tcl

# The port's net keeps only the root buffer.
set port_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} { lappend port_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
if {$port_loads ne [list scan_enable_root_buffer/A]} {
  utl::error FLW 948 "scan_en drives [llength $port_loads] pins after the rebuild: [lrange $port_loads 0 4]"
}
