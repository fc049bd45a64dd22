Stage margins
=============

Placement, the clock tree and global routing each repair setup to a margin of their own, which stands
for the stage's mean optimism against sign-off extraction. The target is that in the final run no stage's
slack estimate, less its margin, is on average more than 25 ps optimistic on the 500 worst endpoints.
``checks/stage_margins.py`` times each stage's database as the flow saw it, and the final database on its
OpenRCX SPEF at SS, and takes the mean and standard deviation of the difference over the 500 worst
sign-off endpoints.

Margins and their basis
-----------------------

The margins were first derived on the first routed block (80, 10 and 0 ps) and applied only from the
intermediate run on, through ``flow/scripts/stage_margin.tcl``, which sets ``SETUP_SLACK_MARGIN`` before
the repair of each stage. The intermediate run (flow variant ``int``, sources 01074e8) was the first with
the fitted per-layer RC and with the margins applied. Its differences set the margins of the final run,
rounded to 5 ps:

============  ============================  ==========================  ======
stage         intermediate run, estimate    standard deviation (ps)     margin
              less sign-off (ps)                                        (ps)
============  ============================  ==========================  ======
placement     96.3                          34.0                        95
clock tree    9.3                           13.7                        10
global route  -4.2                          7.3                         0
============  ============================  ==========================  ======

- Placement times with ideal clocks, so it leaves out the tree's skew and latency at every port register
  and gate branch, and reads about 96 ps optimistic.
- The clock tree stage uses placement parasitics on the built tree and reads 9 ps optimistic.
- Global route with the fitted per-layer values reads 4 ps pessimistic, so no margin is taken. A negative
  margin would let repair accept paths that fail.

The basis of each margin is also written beside it in ``flow/rc/stage_margins.toml``.

Final run
---------

Judged on the final run, ``make signoff`` from a clean checkout (runs record "Final sign-off run"), which
did not set them:

.. code-block:: text

   sign-off: 6_final.odb, OpenRCX, slow corner; 500 worst endpoints, slack 26.9 to 108.6 ps
   stage         database   found   est-so  stdev  margin  optimism  limit  result
   placement     3_place      500    110.8   34.0    95.0      15.8   25.0  PASS
   clock_tree    4_cts        500     10.0   13.9    10.0      -0.0   25.0  PASS
   global_route  5_1_grt      500     -4.0    8.2     0.0      -4.0   25.0  PASS
   stage_margins: PASS over 500 endpoints (ps, mean of estimate less margin less sign-off)

==============  ======================  ======================  ======================
stage           recorded run 5c529ec    intermediate run        final run
==============  ======================  ======================  ======================
margin applied  none                    80, 10, 0 ps            95, 10, 0 ps
placement       -6.0                    +16.3                   +15.8 (34.0)
clock tree      +1.6                    -0.7                    -0.0 (13.9)
global route    -8.0                    -4.2                    -4.0 (8.2)
==============  ======================  ======================  ======================

Mean optimism less margin in ps, with the standard deviation of the final run in parentheses. The
recorded run's row is judged against the first margins (80, 10, 0 ps), which its flow did not apply.

The placement estimate read 111 ps optimistic in the final run against 96 ps on the intermediate run.
Setup repair after placement worked to 95 ps instead of 80 ps (placement WNS +97.5 against +82.8 ps),
while the sign-off WNS stayed about the same (+26.9 against +27.7 ps), so the placement slacks rose more
than the sign-off ones. It stays within the 25 ps target. The standard deviation of 34 ps at placement
means that single endpoints differ much more than the mean, as is expected with ideal clocks.
