# RESET EXCEPTIONS
# The false paths through registers that a synchronized reset clears name
# flops that scan_replace swaps, and a swapped flop drops out of them, which
# leaves an empty exception in the written SDC. They are taken down here and
# set again on the scan flops with the constraints read once more.
unset_path_exceptions -from [get_cells -hierarchical *_reset_sync*stage2*]

# SCAN FLOPS
# Swap every flop for its scan twin before the grid is built, since
# scan_replace stops on IHP once the power grid exists.
scan_replace
source $::env(HMC_FUNC_SDC)

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp} $master]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
  utl::error FLW 920 "[llength $plain] flops kept their plain cell, first [lindex $plain 0]"
}
