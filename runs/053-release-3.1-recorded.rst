053 Release 3.1 recorded
========================

Release 3.1 keeps release 3.0's netlist and layout, so this run signs off
3.0's final layout again with what 3.1 adds around it: the transition
limits in every mode's constraints, the two new bench runs as an extra
bench, and the run file held to 3.0's. The main build holds that layout
(its final DEF has the same sum as run 045's clean build of b7e61d6, and
run 051 rebuilt the same DEF from synthesis with the fixed core side).

Sign-off with the record
------------------------

``signoff run signoff/easelo_rnc.toml -j 4 -D build=build/flow --record``
ran at commit e1e5db8 in 29 min, beside the rebuild of b7e61d6 (run 047)
and the output steps of the proof chain::

    PASS  electrical   28 of 28 items passed, 1095 s
    PASS  slack        57 of 57 items passed, 1096 s
    PASS  clocks       18 of 18 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 1735 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS easelo_rnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 18 recorded figures are those of run 044 to the last digit, so
``runs/signoff.csv`` did not change. With the data limit of 2.0 ns in every
mode, the electrical check finds no pin over at any corner. The clocks
check gives 63.652 ps of clock slew at the typical corner against its bar
of 150 ps.

==========================================  ==============  ==============
figure                                      3.0 (run 044)   3.1 (run 053)
==========================================  ==============  ==============
setup slack, worst mode and corner          +1.368 ns       +1.368 ns
hold slack, fast corner                     +0.075 ns       +0.075 ns
power at the peak workload (goal 62.7 mW)   61.623 mW       61.623 mW
die (goal 7,410,591 um2)                    7,410,591 um2   7,410,591 um2
mutants caught, all draw (bar 26 of 30)     26 of 30        27 of 30
mutants caught, control draw (bar 14)       18 of 20        18 of 20
==========================================  ==============  ==============

The mutant check counts the extra bench: 27 of 30 with ``ctlcount``
catching 28, and 26 of 30 (86.7%) by the design's own twelve runs, which is
what binds at a release. Survivors are 4, 6 and 15 in the all draw and 91
and 96 in the control draw.

Proof chain
-----------

``make equiv-chain THREADS=4`` ran on the merged chain at commit 143eaa3
and passed in 247 s: the inventory in 1 s, the units in 83 s, the output
steps in 69 s, the top in 3 s, and the bad inputs in 18 s and 73 s. Every
step ended ``EQUIVALENT`` against 2.0 and against 3.0's own RTL, and each
of the six bad inputs ended ``NOT-EQUIVALENT``::

    equiv-chain-bad: chain_top_wiring on new RTL NOT-EQUIVALENT in step top, as it must
    equiv-chain-bad: chain_reserved_event on old RTL NOT-EQUIVALENT in step top, as it must
    equiv-chain-outputs-bad: both moved output clears fail, as they must
    equiv-chain: passed in 247 s

The checker used more processor time than its four threads, about 15 min
of user time in the 4 min.

Not run here
------------

The project's own checks ran on this layout in run 054's clean checkout,
not in the main build.
