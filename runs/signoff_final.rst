Final sign-off run
==================

The final run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/``. It
builds every stage from synthesis to GDS, runs the sign-off command, which records its figures in
``runs/signoff.csv``, and then ``checks/run_all.sh``.

First attempt, sources 94ade54
------------------------------

The flow, sign-off and both flow results passed, but four of the nine own checks could not run:

.. code-block:: text

   SIGNOFF PASS rigaudon_lta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   startup_rtl      FAIL   ... iverilog failed: tb/models/fakeregfile_128x64.sv:7: sorry: Unpacked structs not supported.
   scan_flush       FAIL   iverilog returned 13: ...
   rc_correlation   PASS   5 layers within 10% signed mean wire delay error, worst M5 +6.1%
   stage_margins    PASS   over 500 endpoints (ps, mean of estimate less margin less sign-off)
   checks: 5 of 9 passed

The bank model had gained the check of its read enables (design review, "Control mutant of the bank read
enable") in a form that Verilator compiles and Icarus does not, and the start-up and scan flush checks
simulate the netlists with that model in Icarus. The model was rewritten without the unpacked struct and
array patterns (commit f0b2c56). On the first attempt's layout the four checks then passed, and sign-off
on the sources still passed bench, mutants and coverage. No flow input changed, so the second attempt
rebuilds the same layout.

Second attempt, sources f0b2c56
-------------------------------

The second attempt ran end to end in 1 h 6 min on 8 cores and exited 0. Its layout is the first
attempt's: the two routed databases have the same SHA-256, and every sign-off figure is equal.

.. code-block:: text

   slow  setup wns    26.9 ps  tns       0.0 ps  hold wns    -4.9 ps  tns      -4.9 ps
   fast  setup wns   171.9 ps  tns       0.0 ps  hold wns     0.5 ps  tns       0.0 ps
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS rigaudon_lta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   startup_rtl      PASS   ... 0 unknown samples on 17 control outputs over 400 cycles after both resets
   scan_flush       PASS   8 chains, 6859 flops (lengths 857/857/858/857/857/858/857/858), ...
   vt_mix           PASS   SLVT 5.6% of 36714 standard-cell instances (limit 32%, ...)
   clock_tree       PASS   worst tree slew ps SS 66.2, TT 45.4, FF 34.3; TT register skew 67.7 ps
   utilization      PASS   final 62.8%, start 54.1% (target 54%), cell density 62.8%
   rc_correlation   PASS   5 layers within 10% signed mean wire delay error, worst M5 +6.1%
   stage_margins    PASS   over 500 endpoints (ps, mean of estimate less margin less sign-off)
   checks: 9 of 9 passed

The first two lines are the flow's own final report, which loads both corners in one session. Its -4.9 ps
of hold at the slow corner is not in sign-off, which times one corner at a time: a session with the slow
corner alone gives +0.7 ps on the same path (``scan_in[0]`` into the first flop of chain 0), and sign-off
gives +0.7 ps in ``func`` and +0.1 ps in ``shift`` there (runs record "Hold buffers by class").

=============================  ====================  ====================
figure (sign-off)              recorded run 5c529ec  final run f0b2c56
=============================  ====================  ====================
setup WNS at SS (ps)           +42.8                 +26.9
hold WNS, worst mode and       +2.8 (FF)             +0.1 (SS, shift)
corner (ps)
port registers from mean (ps)  32.3                  44.4 (47.2)
clock pin slew, TT (ps)        34.1                  35.3 (60)
IR drop VDD / VSS              2.63% / 2.54%         2.51% / 2.54% (3%)
DRC and router markers         0                     0
die area (um2)                 14,193                14,222 (14,250)
cell area (um2)                5,590.7               5,408.4
utilization                    64.4%                 62.8%
hold buffers                   6,513                 3,838
power at TT (mW)               100.0                 99.8
RC correlation, worst layer    fails (no fit in      M5 +6.1%
                               flow)
stage margins, worst stage     -6.0 ps               +15.8 ps (25)
=============================  ====================  ====================

Limits in parentheses. The figures were written to ``runs/signoff.csv`` by this run (``--record``).

Not checked on this run: the hand-off views, built and read back afterwards from this database with
``make views-check`` (runs record "Hand-off views"), which fails on 22 arcs of ``csr_araddr``.

Release check
-------------

``signoff run signoff/rigaudon_lta.toml --release`` was run on the same build at the release commit
(880ae17, whose sources differ from f0b2c56 only in documents and records):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rigaudon_lta: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

