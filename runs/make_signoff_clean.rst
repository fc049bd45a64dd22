make signoff from a clean checkout
==================================

``make signoff`` in a fresh clone of commit b459b32 with an empty ``build/``, at 8 threads: kit set-up,
synthesis, floorplan, placement, clock tree, routing, GDS, then ``signoff run`` and ``checks/run_all.sh``.
It took about 85 minutes, 40 of them in detailed routing. Every sign-off figure came out equal to the
recorded run on the working tree (setup 19.293 ps, hold 1.016 ps, cell area 5,597.6 um2, IR drop 3.1893%),
so the build repeats exactly at a fixed thread count.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 419 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rigaudon_lta (not signed off): 27 passed; failed: ir, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The clone predates ``signoff/pending`` and ``runs/signoff.csv`` (commit 3019c00), so IR drop failed
where it now stands open, and the record had nothing to compare with.

Own checks, on the same build:

==============  ======  =====================================================================
check           result  figure
==============  ======  =====================================================================
startup_rtl     PASS    0 unknown control outputs over 400 cycles (on the synthesized netlist,
                        because Icarus stops at a member select in ``lta_normalizer``)
startup_synth   PASS    0 unknown control outputs over 400 cycles
scan_flush      PASS    8 chains, 6,819 flops, lengths 852 to 853, 82 clock gates passed with
                        their functional enable low
startup_placed  PASS    0 unknown control outputs over 400 cycles
vt_mix          PASS    SLVT 4.9% of 39,385 standard-cell instances (limit 32%)
clock_tree      PASS    worst tree slew 69.9 ps (SS), 49.6 (TT), 38.8 (FF); TT register skew 61.5 ps
utilization     PASS    final 64.4%, start 54.2%
rc_correlation  FAIL    mean absolute wire-delay error 15.6% (M2), 14.3% (M3), 13.6% (M4),
                        22.0% (M5), 30.2% (M6) with the flow's current per-layer values
stage_margins   PASS    mean optimism after margins -1.4 (placement), -2.5 (tree), -11.0 (global
                        route) ps over the 500 worst endpoints
==============  ======  =====================================================================

.. code-block:: text

   layer   nets mean_abs_% mean_signed_%  result
   M2        95      15.55          5.11  FAIL
   M3      1190      14.33         -9.28  FAIL
   M4       144      13.59          0.21  FAIL
   M5       270      21.97         -1.04  FAIL
   M6        83      30.18         22.75  FAIL

Not run here: the hand-off views (``make views``), which came after this commit.

Clean checkout of fb56f8f
-------------------------

``make signoff`` in a fresh clone of commit fb56f8f with an empty ``build/``, on this machine with
nothing else running: the five-lane block on 6 threads, the derivative and A0 on 4 each side by side,
then A1's metal-only stage on A0's layout. It took 2 hours 42 minutes, from 17:24 to 20:06. Each final
DEF came out byte for byte equal to that of the working build from which the layouts in the README were
signed off (``r12_vt``, ``l4_held``, ``l4a0_held``, ``l4a1_held``), and the threshold step moved the same
21,222 cells. Every ``signoff run`` compared its figures with ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS rigaudon_lta-r12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rigaudon_lta_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rigaudon_lta_l4_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rigaudon_lta_l4_a1: 31 passed; not applicable: antenna, rebuilt, levels

The own checks gave 9 of 9 on the five-lane block, the derivative and A0, and 8 of 9 on A1, whose RC
correlation stops with EST-0005 as listed in ``signoff/pending``. ``make views-check`` passed on all
four. ``make r12-check`` passed port hold (+14.67 ps) and the pin nets and failed the pending
hold-buffer goal (2,355 buffers, 171.7 um2), so ``make signoff`` exited with status 2, from that goal
and A1's RC correlation alone. ``make l4a1-lef-check`` is not among the steps of ``make signoff`` and was
not run here.
