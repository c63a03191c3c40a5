Runs
====

One row per run that decided something. Slack is at the slow corner
(slow_1p08V_125C) in mode ``func`` with placement parasitics, after the
flow's timing repair on the detailed placement. Hold, overflow and DRC are
empty until the design is routed.

===========================  ==========  =========  =========  ========  ====  ========  =====  ===========  ===============
Run                          Commit      Stage      WNS (ns)   TNS (ns)  Hold  Overflow  DRC    Cells        Cell area (um2)
===========================  ==========  =========  =========  ========  ====  ========  =====  ===========  ===============
placement-flat-area          26181db     placement  -1.66      -223.8    -     -         -      37,503       570,787
placement-hier-speed         1f40407     placement  -0.52      -3.52     -     -         -      38,308       625,273
placement-registered-ctrl    7c17f65     placement  -0.59      -8.67     -     -         -      39,421       667,696
placement-lane-injection     d199821     placement  -0.26      -4.10     -     -         -      39,230       685,219
===========================  ==========  =========  =========  ========  ====  ========  =====  ===========  ===============

Records
-------

- ``placement-trial.rst``: the first two placements of the full design, the
  synthesis script change between them and the paths that remain.
- ``registered-controls.rst``: the RTL timing changes of 7c17f65 and why
  the worst slack did not improve.
- ``lane-injection.rst``: lane-local injection, the split load-operand
  decoder and Booth digits in RT, which met the trial bound.
