Held slots and lane enables
===========================

A short integration holds two slots of every lane until the previous dump ends: the slot that carries
the new tag in the input register and the next slot in the skid register. The lane judged a beat by the
live ``lane_enable`` as it left the input register. An unheld beat leaves one edge after its acceptance,
inside the four-cycle window of a ``LANE_ENABLE`` write, but a held slot leaves at the release, which can
be any number of cycles later. A write of ``CONTROL`` during the hold therefore judged the held slots by
the new setting. A held beat on a lane disabled during the hold was dropped, a held beat on a lane enabled
during the hold was added, and a held lane-field error on a lane disabled during the hold was not counted.
Every layout of releases 1.0 to 1.3, and revisions A0 and A1, carried this RTL.

Fix
---

The lane takes its enable with the slot (4377bc1). The skid register loads a copy of ``lane_enable``
with the slot, the input register loads the live enable or the skid's copy with it, and the lane check
and the field error use the input register's copy. This adds two flops to each lane, 10 at five lanes
and 8 at four, and leaves an unheld beat's verdict as it was. The interface note already gave the rule
("Register effects"), and section "Short integrations" now states it for the held slots.

Bench
-----

The bench run ``held_lane_enable`` holds a short integration behind a stalled dump 200 cycles after the
first swap, with field errors on lanes 1 and 3 in the held swap slot and on lane 2 in the slot after it,
and writes ``CONTROL`` with lanes 1 and 2 disabled inside the hold. A second short integration follows
with every lane enabled again inside its hold. ``FIELD_ERRORS`` is read during each hold and after each
release, and the records are checked by the scoreboard, which judges every slot at its acceptance. On a
copy with the lane of 1772475 the run fails at both lane counts (four lanes shown):

.. code-block:: text

   ERROR cycle 1925: FIELD_ERRORS went from 0 to 1 over the held slots, expected 3 more
   ERROR cycle 2599: FIELD_ERRORS went from 1 to 4 over the held slots, expected 1 more
   ERROR cycle 2764: record mismatch
   BENCH FAIL (9 errors)

The record mismatches are a cell of integration 2 with count 0 where 4 is due (a held beat dropped) and
a cell of integration 3 with count 133 where 125 is due (a held beat added). On the mended lane
``signoff run --only bench`` passes 14 of 14 items on each product. The lane's unit test gained a held
pair with the enable flipped before issue (fails on the old lane, passes on the new), and the lane proof's
reference takes the enable with the slot. The proof passes by k-induction on the mended lane. On the old
lane it cannot elaborate, because it names the two new flops. With those names removed from a scratch
copy it fails at step 3 on ``field_error == field_expect``.

The scoreboard counts a held slot's field errors at acceptance, while the interface note gives their
event edge at the release, so a ``FIELD_ERRORS`` read inside a hold is checked by this run alone.

Layouts
-------

Every product was laid out again from sources 0938c4c (RTL at 4377bc1, thread counts at 1787206), in one
working build with an empty ``build/``: ``make r12-final``, ``make l4-eco`` and ``make l4a0-eco`` side by
side on 6, 4 and 4 threads (11:13 to 13:45), then ``make l4a1`` on A0's layout, and each product's
sign-off steps with ``SIGNOFF_ARGS=--record``. The ten (five lanes) and eight (four lanes) new flops
were found in each netlist (``input_enable`` and ``skid_enable`` of every lane). The floorplan rule sized
each die from the new cell count, so the dies came out a little smaller than the released ones
(five lanes 101.14 x 140.00 um against 101.36 x 140.31 um, four lanes 95.06 x 131.48 um against
95.12 x 131.57 um). The power-feed tables of the sign-off design files were therefore made again from
the new layouts (``flow/power/feed_points.py``), which moved their points by up to 0.08 um, and
``signoff run`` was repeated on every configuration.

========================  ==========  ========  ========  =========  ========  ========  =============
run                       stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC       area (um2)
========================  ==========  ========  ========  =========  ========  ========  =============
r12_held                  placement   +100.7    0         not run    not run   not run   7,731 (59%)
r12_held                  CTS         +62.8     0         -25.3      not run   not run   7,948 (60%)
r12_held                  global rt   +41.0     0         not run    0         not run   8,160 (62%)
r12_held                  GDS         +32.4     0         +6.0       0         0         8,221 (62%)
l4_held                   placement   +111.0    0         not run    not run   not run   6,795 (59%)
l4_held                   CTS         +62.8     0         -24.3      not run   not run   6,994 (60%)
l4_held                   global rt   +40.6     0         not run    0         not run   7,180 (62%)
l4_held                   GDS         +34.7     0         +4.9       0         0         7,235 (63%)
l4a0_held                 placement   +107.4    0         not run    not run   not run   6,918 (60%)
l4a0_held                 CTS         +63.3     0         -56.3      not run   not run   7,126 (62%)
l4a0_held                 global rt   +40.4     0         not run    0         not run   7,305 (63%)
l4a0_held                 GDS         +37.5     0         +5.5       0         0         7,363 (64%)
========================  ==========  ========  ========  =========  ========  ========  =============

The GDS rows give sign-off's setup at SS and hold at FF. The derivative's and A0's post-route ECO stages
found no port path under their trigger and took the layouts over unchanged:

.. code-block:: text

   plan: PASS 0 port buffers to move, 0 hold cells to add, 0 released nets to reroute
   l4-eco: no edit, so 6_final.odb 6_final.gds 6_final.spef 6_final.sdc 6_final.def 6_final.v are copies
   of the flow's in .../rigaudon_lta_l4/base

Revision A1
-----------

``make l4a1`` made A1's change on ``l4a0_held``'s final database. The edit took 34 spares in 8 groups,
and the route script routed the 61 touched nets on M2 to M5 in three rounds with 32,801 nets held:

.. code-block:: text

   18 functions and 2 copies on 34 spare cells in 8 groups (g05 g08 g16 g24 g32 g51 g54 g57),
   farthest 22.4 um from its register
   a1 route: 61 touched nets, none with a wire above M5 in A0
   a1 finish: 61 touched nets, 61 routed, none above M5: 1
   a1 finish: 26 routing markers in (84.8 1.7 93.9 125.5) um, 0 with a touched net

The spare-use table of this run (``build/eco_l4a1/route/spare_use.txt``, distance from the register to
the farthest cell taken):

.. code-block:: text

   bit  function                            spares                                um
   -    flag_30_22: copy of record[90]/QN   spare_g24_inv_0 spare_g24_inv_1      4.5
   -    flag_62_54: copy of record[90]/QN   spare_g32_inv_0 spare_g32_inv_1      9.9
   22   and of record[22]/QN, flag_30_22    spare_g54_and2_0                     5.9
   23   and of record[23]/QN, flag_30_22    spare_g54_nand2_0 spare_g54_inv_0    7.7
   24   and of record[24]/QN, flag_30_22    spare_g57_nand2_0 spare_g57_inv_0    7.0
   25   and of record[25]/QN, flag_30_22    spare_g57_nand2_1 spare_g57_inv_1    6.8
   26   and of record[26]/QN, flag_30_22    spare_g57_and2_0                     6.2
   27   and of record[27]/QN, flag_30_22    spare_g54_nand2_1 spare_g54_inv_1    9.7
   28   and of record[28]/QN, flag_30_22    spare_g51_nand2_0 spare_g51_inv_0   21.8
   29   and of record[29]/QN, flag_30_22    spare_g51_and2_0                    22.4
   30   and of record[30]/QN, flag_30_22    spare_g51_nand2_1 spare_g51_inv_1   22.2
   54   and of record[54]/QN, flag_62_54    spare_g08_and2_0                     7.3
   55   and of record[55]/QN, flag_62_54    spare_g08_nand2_0 spare_g08_inv_0    7.0
   56   and of record[56]/QN, flag_62_54    spare_g08_nand2_1 spare_g08_inv_1    3.9
   57   and of record[57]/QN, flag_62_54    spare_g16_nand2_0 spare_g16_inv_0   10.6
   58   and of record[58]/QN, flag_62_54    spare_g16_and2_0                    13.9
   59   and of record[59]/QN, flag_62_54    spare_g16_nand2_1 spare_g16_inv_1   12.2
   60   and of record[60]/QN, flag_62_54    spare_g05_and2_0                    13.4
   61   and of record[61]/QN, flag_62_54    spare_g05_nand2_0 spare_g05_inv_0   15.4
   62   and of record[62]/QN, flag_62_54    spare_g05_nand2_1 spare_g05_inv_1   17.3

The slack of the 18 changed paths was not timed on this run. Sign-off's worst setup and hold of A1 are
A0's (+37.5 ps and +5.5 ps), its worst port-register offset is 21.8 ps, and its power at TT is
80.201 mW against A0's 80.195 mW.

Sign-off
--------

Each configuration was signed off on its new layout (``signoff run``, with ``--record``, after the
power-feed tables were made again), and each product's target checks, own checks, views and picture were
run by its make target. Against the layouts that they replace:

==============================  ==============  ==============  ==============  ==============  ==============  ==============
figure                          five lanes,     ``r12_held``    derivative,     ``l4_held``     A0,             ``l4a0_held``
                                release 1.2                     ``l4_ref``                      ``l4a0_run1``
==============================  ==============  ==============  ==============  ==============  ==============  ==============
verdict                         PASS            OPEN (goals)    PASS            PASS            PASS            PASS
setup, func SS                  +38.0 ps        +32.4 ps        +35.6 ps        +34.7 ps        +33.3 ps        +37.5 ps
hold, FF                        +7.0 ps         +6.0 ps         +5.9 ps         +4.9 ps         +5.6 ps         +5.5 ps
port hold, worst port path      +8.39 ps        +12.01 ps       +9.45 ps        +5.44 ps        +9.29 ps        +7.21 ps
port registers from the mean    34.6 ps         32.3 ps         25.7 ps         21.0 ps         18.0 ps         21.9 ps
cell area                       5,313.3 um2     5,311.1 um2     4,931.4 um2     4,904.6 um2     5,059.5 um2     5,033.5 um2
power at TT                     98.98 mW        99.11 mW        79.83 mW        79.69 mW        80.26 mW        80.20 mW
logic power at TT               15.55 mW        15.665 mW       13.10 mW        12.96 mW        13.53 mW        13.46 mW
hold buffers                    2,071           2,355           2,227           2,049           2,273           2,011
static IR drop, VDD             2.53%           2.56%           2.12%           2.07%           2.19%           2.08%
die                             101.36 x        101.14 x        95.12 x         95.06 x         95.12 x         95.06 x
                                140.31 um       140.00 um       131.57 um       131.48 um       131.57 um       131.48 um
==============================  ==============  ==============  ==============  ==============  ==============  ==============

The port-register figure is sign-off's ``port_skew/func/SS/clk``. A1 on ``l4a0_held`` gives SIGNOFF
PASS with 30 checks: ``frozen`` 13 of 13, ``equiv`` 6 of 6 against the patched RTL, and the fault that
plants A0's record output in the patched copy fails the bench (``BENCH FAIL (202 errors)``). Its own
checks give 8 of 9, the RC correlation stopping with EST-0005 as on the earlier A1 (pending row
``l4a1_rc_correlation``). Its views read back (``views-check: PASS``), and ``make l4a1-lef-check`` gives
``PASS, A1's LEF equals A0's``.

The five-lane block meets every limit, and ``signoff run`` gives SIGNOFF OPEN because two of release
1.2's recovery goals are missed and listed in ``signoff/pending``:

.. code-block:: text

   fail logic_power_mw: 15.665 (at most 15.59) [open: ...]
   fail power_mw: 99.106 (at most 99.03) [open: ...]

The power survey of ``r12_held`` (``make survey``) puts the whole excess over release 1.2's layout in
the hold buffers:

================================  ===========  ============
logic power at TT, mW             release 1.2  ``r12_held``
================================  ===========  ============
clock tree buffers and inverters  5.325        5.332
register clock pins               4.403        4.410
registers, less their clock pins  2.442        2.405
combinational logic               2.791        2.792
hold buffers                      0.385        0.524
================================  ===========  ============

The layout carries 2,355 hold buffers where release 1.2's carried 2,071, 795 of them on port paths
(about 595 on release 1.2). The ten new flops load their enable from the ``csr_clk`` register and add
no port path. The cause of the further port-path buffers was not traced, and no recovery was attempted
on this run. The gated transfers of release 1.1's hold buffers were timed again at FF on sign-off's
SPEF (``flow/r12/scripts/gate_skew.tcl``): 255 of 1,248 over 5 ps (release 1.2: 188 of 1,249), one
register of the list (``g_lane[4].u_lane.accumulate_valid``) being mapped to another flop type in the
new netlist and not found.

CI on 753d2a9 (a fresh clone with an empty ``HOME`` and ``.ci/run``, on this machine while the sign-off
steps ran beside it) gave ``21 passed, 0 failed`` in about 15 minutes, and on 2213e3e, with the machine
otherwise idle, ``21 passed, 0 failed`` in about 11 minutes.

Not run: ``make signoff`` as a whole from a clean checkout, the slack of A1's 18 changed paths, and the
hold-buffer trace on the five-lane block. Release 1.0's flow and release 1.1's ECO were not built.
