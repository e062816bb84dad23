Run 021: full rebuild with the new bench
========================================

``make signoff RECORD=1 THREADS=8`` and then ``make handoff`` on a clean checkout of
commit fabb2d1, which adds the short-line case and the meeting-rule trials to the bench.
The RTL and the flow are those of run 020, and the final DEF is byte for byte that of
run 020. runs/signoff.csv came out unchanged.

The build to GDS took 2 hours 50 minutes at 8 threads, sign-off and the own checks
another 52 minutes, and the hand-off views 3 minutes.

.. code-block:: text

   sign-off of fabb2d1:
     signoff          OPEN   2086 s
     check-floorplan  PASS      9 s
     check-scan       PASS     94 s
     check-bist       PASS    103 s
     check-four-state PASS    165 s
     check-em         PASS     52 s
     check-trunk      PASS     47 s
     check-utilization PASS      4 s
     check-layers     PASS      8 s
   SIGNOFF OPEN gic (not signed off): 28 passed; open: routing

Setup is +0.063 ns and hold +0.086 ns at sign-off, power 155.09 mW, as in run 020.
The bench, coverage, mutants and gate-level simulation passed with the new checks, and
the mutant survivors are the five listed for run 020. The three timing models were
written without OpenSTA warning 1212. Routing stays open on its 'tool:' row, the 62
bond-pad ports on TopMetal2. A later `signoff run --only routing` on
this build's final database (295 s, signoff 1.6d) counted the same 62 ports, and
a second one (353 s, signoff 1.6d, 5 of 6 items passed) counted them again, as did
a third (346 s, signoff 1.6d, 5 of 6 items passed), a fourth (341 s,
signoff 1.6d, 5 of 6 items passed), a fifth (321 s, signoff 1.6d, 5 of 6 items
passed), a sixth (279 s, signoff 1.6d, 5 of 6 items passed), a seventh
(297 s, signoff 1.6d, 5 of 6 items passed), an eighth (321 s, signoff 1.6d,
5 of 6 items passed), a ninth (289 s, signoff 1.6d, 5 of 6 items passed),
a tenth (267 s, signoff 1.6d, 5 of 6 items passed), an eleventh (280 s,
signoff 1.6d, 5 of 6 items passed), a twelfth (242 s, signoff 1.6d, 5 of 6
items passed), a thirteenth (251 s, signoff 1.6d, 5 of 6 items passed),
a fourteenth (275 s, signoff 1.6d, 5 of 6 items passed), a fifteenth
(268 s, signoff 1.6d, 5 of 6 items passed), a sixteenth (310 s,
signoff 1.6d, 5 of 6 items passed), a seventeenth (245 s, signoff
1.6d, 5 of 6 items passed), an eighteenth (262 s, signoff 1.6d, 5 of 6
items passed), a nineteenth (263 s, signoff 1.6d, 5 of 6 items
passed), a twentieth (279 s, signoff 1.6d, 5 of 6 items passed), a
twenty-first (266 s, signoff 1.6d, 5 of 6 items passed), a
twenty-second (267 s, signoff 1.6d, 5 of 6 items passed), a
twenty-third (292 s, signoff 1.6d, 5 of 6 items passed), a
twenty-fourth (285 s, signoff 1.6d, 5 of 6 items passed), a
twenty-fifth (284 s, signoff 1.6d, 5 of 6 items passed) and a
twenty-sixth (287 s, signoff 1.6d, 5 of 6 items passed).
