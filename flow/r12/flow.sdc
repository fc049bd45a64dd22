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
