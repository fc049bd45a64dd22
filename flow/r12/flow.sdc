# Flow constraints: the sign-off SDC as it is, and one flow-only exception.
source [file join [file dirname [info script]] .. constraints func.sdc]

# CROSSINGS BETWEEN CLK AND CSR_CLK
# With both corners loaded, the flow takes csr_clk's source latency with the
# fast corner's delays at the slow corner too and drops the common-path
# credit, so these transfers read up to 100 ps short of hold and the flow
# buffers them far past need. Their hold is left out of the flow's repair
# here and repaired instead, one corner per session, by
# flow/r12/scripts/corner_hold.tcl. Sign-off times them from func.sdc.
if {[llength [get_clocks -quiet csr_clk]]} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
  set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
}

# PORT PATHS
# The flow's two-corner session times a port's budget from the reference
# register chosen when the SDC was read at the tree, and read the product
# inputs about 13 ps short at FF against a session of one corner. Port hold
# is repaired by the same step as the crossings, which reads the SDC afresh
# in each session.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
set_false_path -hold -from $data_inputs
set_false_path -hold -to [all_outputs]
