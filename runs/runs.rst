Flow runs
=========

Every run of the block's flow that was judged, five lanes unless noted, slow corner for setup and fast
corner for hold. Timing is the flow's own (one SDC with ``scan_en`` free), from placement or global-route
parasitics, or from the extracted SPEF after routing. Hold is not judged with ideal clocks, so placement
rows give it for information only. Area is the standard-cell area from the flow's report, with its
utilization of the core.

========================  ===========  ========  ==========  =========  ========  =====  ================
run                       stage        WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC    area (um2)
========================  ===========  ========  ==========  =========  ========  =====  ================
place_l4 (four lanes)     placement    -80.3     -2,824      not run    not run   not    6,802 (59%)
place_l5                  placement    +105.4    0           -10.0      not run   not    7,765 (59%)
scan_chain_ends           placement    +82.2     0           -9.8       not run   not    7,782 (59%)
cts_divider_latency, 1    clock tree   -31.4     -760        -460.2     not run   not    not recorded
cts_divider_latency, 2    clock tree   -43.4     -526        stopped    not run   not    not recorded
cts_divider_latency, 3    clock tree   +64.3     0           +7.4       not run   not    8,517 (65%)
route_first, global       global rt    +42.4     0           +9.2       0         not    8,532 (65%)
========================  ===========  ========  ==========  =========  ========  =====  ================

The second clock tree run was stopped during repair, and its figures are the repair's last line.
