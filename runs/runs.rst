Flow runs
=========

Every judged run of the block's flow at five lanes (the first row at four) and of the four-lane
derivative (the ``l4_`` rows), at 943 ps. Setup is at the
slow corner, hold at the fast one, both with the flow's own SDC (``scan_en`` free), on placement or
global-route parasitics, or on the extracted SPEF with one read per corner after routing. Hold with ideal
clocks is given for information only. DRC is the router's count, and area is the flow's design area with
the banks (2,809 um2) included, with its utilization of the core.

=======================  ==========  ========  ========  =========  ========  ========  =============
run                      stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC       area (um2)
=======================  ==========  ========  ========  =========  ========  ========  =============
place_l4                 placement   -80.3     -2,824    not run    not run   not run   6,802 (59%)
place_l5                 placement   +105.4    0         -10.0      not run   not run   7,765 (59%)
scan_chain_ends          placement   +82.2     0         -9.8       not run   not run   7,782 (59%)
cts_divider_latency 1    CTS         -31.4     -760      -460.2     not run   not run   not recorded
cts_divider_latency 2    CTS         -43.4     -526      stopped    not run   not run   not recorded
cts_divider_latency 3    CTS         +64.3     0         +7.4       not run   not run   8,517 (65%)
route_first              global rt   +42.4     0         +9.2       0         not run   8,532 (65%)
route_first              GDS         +34.9     0         +0.2       0         0         8,532 (65%)
route_ports              placement   +71.5     0         not run    not run   not run   7,745 (59%)
route_ports              CTS         +45.6     0         +8.3       not run   not run   not recorded
route_ports              global rt   +25.6     0         not run    0         not run   8,507 (64%)
route_ports              GDS         +19.3     0         +2.2       0         0         8,507 (64%)
pdn_bank_straps          placement   +72.7     0         not run    not run   not run   7,745 (59%)
pdn_bank_straps          CTS         +67.7     0         +7.9       not run   not run   8,023 (61%)
pdn_bank_straps          global rt   +41.5     0         +9.8       0         not run   8,500 (64%)
pdn_bank_straps          GDS         +42.8     0         +2.8       0         0         8,500 (64%)
intermediate             placement   +82.8     0         not run    not run   not run   7,758 (59%)
intermediate             CTS         +57.0     0         +8.3       not run   not run   8,039 (61%)
intermediate             global rt   +15.2     0         +9.7       0         not run   8,290 (63%)
intermediate             GDS         +27.7     0         +3.4       0         0         8,290 (63%)
tree_balance_levels      CTS         +57.0     0         +8.3       not run   not run   8,039 (61%)
final                    placement   +97.5     0         not run    not run   not run   7,757 (59%)
final                    CTS         +30.2     0         +7.7       not run   not run   8,036 (61%)
final                    global rt   +21.5     0         +10.0      0         not run   8,318 (63%)
final                    GDS         +26.9     0         +0.5       0         0         8,318 (63%)
boundary_eco             GDS         +29.9     0         +0.6       0         0         8,318 (63%)
r12_run1                 CTS         +42.1     0         +7.1       not run   not run   not recorded
r12_run1                 global rt   +1.5      0         not run    0         not run   8,220 (62%)
r12_run1                 GDS         -46.8     -168      +6.0       0         0         not recorded
r12_run2                 GDS         +32.2     0         +6.6       0         0         8,236 (62%)
r12_run3                 placement   +97.3     0         not run    not run   not run   7,757 (59%)
r12_run3                 CTS         +42.1     0         +7.1       not run   not run   7,975 (60%)
r12_run3                 global rt   +44.7     0         not run    0         not run   8,180 (62%)
r12_run3                 GDS         +33.5     0         +6.7       0         0         8,236 (62%)
r12_run4                 placement   +98.5     0         not run    not run   not run   7,757 (59%)
r12_run4                 CTS         +62.8     0         +7.1       not run   not run   7,975 (60%)
r12_run4                 global rt   +40.7     0         not run    0         not run   8,188 (62%)
r12_run4                 GDS         +31.9     0         +3.4       0         0         8,239 (62%)
r12_final                placement   +98.5     0         not run    not run   not run   7,757 (59%)
r12_final                CTS         +62.8     0         -25.5      not run   not run   7,975 (60%)
r12_final                global rt   +40.6     0         not run    0         not run   8,174 (62%)
r12_final                GDS         +38.0     0         +4.7       0         0         8,223 (62%)
l4_run1                  placement   +99.8     0         not run    not run   not run   6,802 (59%)
l4_run1                  CTS         +62.5     0         -46.5      not run   not run   7,008 (61%)
l4_run1                  global rt   +40.7     0         not run    0         not run   7,249 (63%)
l4_run1                  GDS         +31.8     0         +3.3       0         0         7,299 (63%)
l4_release               placement   +104.2    0         not run    not run   not run   6,802 (59%)
l4_release               CTS         +62.9     0         -48.3      not run   not run   7,009 (61%)
l4_release               global rt   +40.9     0         not run    0         not run   7,261 (63%)
l4_release               GDS         +39.1     0         +5.6       0         0         7,288 (63%)
l4_gates                 CTS         +62.9     0         -25.9      not run   not run   7,009 (61%)
l4_gates                 GDS         +33.8     0         +6.0       0         0         7,256 (63%)
l4_final                 placement   +104.2    0         not run    not run   not run   6,802 (59%)
l4_final                 CTS         +62.9     0         -25.9      not run   not run   7,009 (61%)
l4_final                 global rt   +40.2     0         not run    0         not run   7,207 (62%)
l4_final                 GDS         +33.8     0         +6.0       0         0         7,256 (63%)
l4_ref                   placement   +104.2    0         not run    not run   not run   6,802 (59%)
l4_ref                   CTS         +62.9     0         -25.9      not run   not run   7,009 (61%)
l4_ref                   global rt   +40.2     0         not run    0         not run   7,207 (62%)
l4_ref                   GDS         +35.6     0         +5.9       0         0         7,261 (63%)
l4a0_run1                placement   +104.2    0         not run    not run   not run   6,926 (60%)
l4a0_run1                CTS         +56.6     0         -28.7      not run   not run   7,138 (62%)
l4a0_run1                global rt   +40.5     0         not run    0         not run   7,335 (63%)
l4a0_run1                GDS         +33.3     0         +5.6       0         0         7,389 (64%)
l4a1_stage               metal ECO   +33.3     0         +5.6       not run   0         7,389 (64%)
r12_held                 placement   +100.7    0         not run    not run   not run   7,731 (59%)
r12_held                 CTS         +62.8     0         -25.3      not run   not run   7,948 (60%)
r12_held                 global rt   +41.0     0         not run    0         not run   8,160 (62%)
r12_held                 GDS         +32.4     0         +6.0       0         0         8,221 (62%)
r12_vt                   GDS         +31.9     0         +8.1       0         0         8,221 (62%)
l4_held                  placement   +111.0    0         not run    not run   not run   6,795 (59%)
l4_held                  CTS         +62.8     0         -24.3      not run   not run   6,994 (60%)
l4_held                  global rt   +40.6     0         not run    0         not run   7,180 (62%)
l4_held                  GDS         +34.7     0         +4.9       0         0         7,235 (63%)
l4a0_held                placement   +107.4    0         not run    not run   not run   6,918 (60%)
l4a0_held                CTS         +63.3     0         -56.3      not run   not run   7,126 (62%)
l4a0_held                global rt   +40.4     0         not run    0         not run   7,305 (63%)
l4a0_held                GDS         +37.5     0         +5.5       0         0         7,363 (64%)
l4a1_held                metal ECO   +37.5     0         +5.5       not run   0         7,363 (64%)
=======================  ==========  ========  ========  =========  ========  ========  =============

The second clock tree run was stopped during repair, and its figures are the repair's last line. Sign-off
on the routed layouts gave +34.9 ps of setup and +2.8 ps of hold (``route_first``) and +19.3 ps and
+1.0 ps (``route_ports``, the current base), with no DRC marker outside the kit's stock rules in either.

The bank-strap run (``pdn_bank_straps``) is the recorded sign-off run of sources 5c529ec. The
intermediate run (flow variant ``int``, sources 01074e8) has the forward select per field, the chains
stitched by clock gate, the per-layer RC of the first fit and the stage margins applied; its layout was
used to fit the per-layer RC and to set the stage margins of the final run, and it passed every sign-off
check but the record (runs records "Hold buffers by class", "RC correlation" and "Stage margins").
``tree_balance_levels`` built the intermediate run's tree again with ``-balance_levels`` and gave the same
database. The final run is ``make signoff`` from a clean checkout of sources f0b2c56 (runs record "Final
sign-off run"); its first attempt, from sources 94ade54, built the same database. The
GDS rows of the last three runs give the flow's own final report, whose hold is the worst of both corners
in one session; sign-off gave +3.4 ps (intermediate) and +0.1 ps (final) for hold, with setup as above.

The boundary ECO (runs record "Boundary ECO") starts from the final run's routed database, moves 14 port
buffers, adds one hold cell and reroutes 34 nets, with no global-route overflow and no router violation.
Its row gives the flow's own final report on the ECO's database. Sign-off gave +29.9 ps of setup and
+2.7 ps of hold (``shift``, FF) on it, in the run of ``make signoff`` from a clean checkout of cfc3295.

The release 1.2 runs (runs record "Power and area recovery") build the same RTL with ``flow/r12``.
``r12_run1`` timed its power recovery without the changed nets' parasitics and lost setup on the counters.
``r12_run2`` failed sign-off's slew check on one net that recovery had weakened, and sign-off gave +32.2 ps
of setup and +6.6 ps of hold on it. ``r12_run3`` is ``make signoff`` from a clean checkout of 724c3ff, the
first build released as 1.2 (commit efccaae); sign-off gave +33.5 ps of setup and +6.7 ps of hold (FF) on
it. ``r12_run4`` (clean checkout of 0815ed5) adds power recovery in the clock-tree stage and holds the port
buffers in place; sign-off gave +31.9 ps and +6.0 ps (FF). ``r12_final`` (clean checkout of cdeaff5)
repairs hold only at global route, and is the build of release 1.2; sign-off gave +38.0 ps and +7.0 ps
(FF). Their CTS rows give the tree stage's last report, after its repair and recovery; the hold repair of
``r12_final`` runs at global route, so its tree stage reads -25.5 ps of hold before that repair. Their
global-route rows are the flow's report before the hold step that follows global routing.

The four-lane derivative's runs (runs record "Four-lane derivative") build ``rigaudon_lta_l4`` with
``flow/l4`` on 6 threads; their area includes the eight banks (2,247 um2). ``l4_run1`` (sources a7c699a)
has release 1.2's grid, per-layer RC and margins; sign-off failed it on IR drop, on 2 ps of port hold at
SS and on the record, and its own checks on the RC correlation of M5. ``l4_release`` is the derivative's
half of ``make signoff`` from a clean checkout of 1ba6b14, with its own grid, per-layer RC and margins;
its ECO stage found no port path to mend, and sign-off passed it (+39.1 ps of setup, +5.6 ps of hold at
FF). The same run rebuilt release 1.2 with the released ``6_final.def``. ``l4_gates`` builds the tree stage onward again on
``l4_release``'s placement with the port-gate step of the tree stage (sources 5050418); its global-route
row was not kept, and sign-off failed it only on the supply pins of the step's four buffers. ``l4_final``
is the derivative's half of ``make signoff`` from a clean checkout of d96898b, with the port-gate step;
its ECO stage added one hold cell (``rec_tready``), and sign-off passed it (+33.8 ps of setup, +5.0 ps of
hold at FF). The same run again rebuilt release 1.2 with the released ``6_final.def``. ``l4_ref`` is the
derivative's half of ``make signoff`` from a clean checkout of e18c84f, whose port-hold step reads the
SDC after its parasitic estimate (runs record "Four-lane derivative", "Port-hold reference"); its
placement and tree-stage databases are ``l4_final``'s, its ECO stage found no port path to mend, and
sign-off passed it (+35.6 ps of setup, +5.9 ps of hold at FF). The same run rebuilt release 1.2 with the
released ``6_final.def`` once more. ``l4a0_run1`` is revision A0, the derivative with spare cells, built from
sources 915fddc (runs record "Spare cells"); its ECO stage found no port path to mend, and sign-off passed
it (+33.3 ps of setup, +5.6 ps of hold at FF). ``l4a1_stage`` is revision A1, made on ``l4a0_run1``'s final
database in metal alone by ``make l4a1`` (sources 0b928a0); its row gives sign-off's figures, and its DRC
is the route script's count of markers on the 62 touched nets. The global-route rows give the
stage's setup after its repair, and the CTS rows the tree stage's hold before the global-route repair.
``r12_held``, ``l4_held`` and ``l4a0_held`` are the five-lane block, the derivative and A0 laid out again
from the lane that takes its enable with the slot (sources 0938c4c, 6, 4 and 4 threads side by side, runs
record "Held slots and lane enables"); their GDS rows give sign-off's figures, and the two ECO stages
found no port path to mend. ``l4a1_held`` is A1's metal-only stage on ``l4a0_held``, with sign-off's
figures and the route script's count of markers on the 61 touched nets. ``r12_vt`` is ``r12_held``'s
final stage run again with the threshold step, which moves 21,222 cells from LVT to RVT on the routed
database (sources 1738d53, runs record "Threshold recovery on the routed database"); its row gives
sign-off's figures, and its wires are ``r12_held``'s.
