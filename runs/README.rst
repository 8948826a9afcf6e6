Runs
====

``runs.csv`` holds one row for each run that reached placement or beyond: the stage reached, worst negative slack
and total negative slack at the slow corner in the functional mode, the worst hold slack, global-route overflow,
router DRC count and cell area. A dash means the stage did not produce the figure. Records of the runs that decided
something are the ``.rst`` files beside it, newest last.

Placement figures use wires estimated from the placement, scan flops, the locked uncertainty and 5% derates.
