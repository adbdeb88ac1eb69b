# SCAN FLOPS
# Swap every flop for its scan twin before the grid is built, since
# scan_replace stops on IHP once the power grid exists.
scan_replace

# The reset exceptions of the constraints name flops, which synthesis's copy
# leaves out, so they are set here on the scan flops.
source $::env(HMC_FUNC_SDC)

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp} $master]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
  utl::error FLW 920 "[llength $plain] flops kept their plain cell, first [lindex $plain 0]"
}
