054 Release 3.1
===============

Release 3.1 was built and signed off from a fresh checkout of commit
185ea65, placed beside the locked files, with an empty build folder, as
its hand-off requires.

What ran
--------

=====================================================  =========  ==========================================
command                                                time       result
=====================================================  =========  ==========================================
``make signoff THREADS=8``                             48.5 min   SIGNOFF PASS, 30 passed; every own check
                                                                  and bad input as required; exit 0
``signoff run ... --release -j 4 --out                 26.7 min   SIGNOFF PASS, 30 passed
build/signoff-release``
``make views THREADS=4``                               0.5 min    views written
=====================================================  =========  ==========================================

The rebuild of release 2.0 (run 047) ran beside both sign-offs, never
beside the three 1.x sign-offs. From the sign-off of ``make signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 971 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared (0 of 7 locked files missing or changed, 0 pending
rows off the locked list), and all 18 recorded figures of run 053 matched.
The release run gave the same verdict. Its mutant check counts only the
design's own twelve runs and catches 26 of 30 (86.7%, bar 85%) and 18 of
20 (90%, bar 70%).

The layout is 3.0's
-------------------

The final DEF of this build has the SHA-256 sum b0d86ceb... of release
3.0's (``released/b7e61d6.sums``), and the per-layer digests of its merged
GDS equal 3.0's on all 57 layers, with the same placements and cell list.
Release 3.1 therefore changes no mask layer, and the layout picture
``doc/final.png`` and the spare map ``doc/spare_map_3.0.png`` stand for it
unchanged. ``make views`` wrote a pinout page and a spare map identical to
``doc/pinout.rst`` and ``doc/spare_map_3.0.png``, and the mode constraints
of the views carry the transition limits.

Own checks
----------

Some lines of the own checks from the same log::

    UTILIZATION PASS: 52.99% against 53 +-0.5: 33635 cells 711043 um2 and 10 macros 1328889 um2 over a core of 1962.2 x 1961.8 um
    PINOUT PASS: 90 pads on their edges in the pinout's order (west 25, south 24, north 21, east 20), ...
    CHECK clock_slew func slow_1p08V_125C PASS clock 0.201 ns at clkbuf_3_3_0_clock_trunk_net_7/A (limit 0.220, 0 of 10524 pins over),
      data 1.774 ns at u_core.u_packet.u_ring_rx_r.u_length_high_gate.u_cell/GATE (limit 2.000, 0 of 112966 pins over)
    check-clock-slew-bad-clock: fails on its bad input, as it must
    check-clock-slew-bad-data: fails on its bad input, as it must
    equiv-chain: equiv-chain-units passed in 88 s
    equiv-chain: equiv-chain-outputs passed in 61 s
    equiv-chain: equiv-chain-top passed in 2 s
    equiv-chain: passed in 237 s
    GATE_FAULTS 0 redundant faults at 0 of 212 clock gates
    RESET_MUX_FAULTS total 6 untestable faults at 2 muxes
    CHECK multicycle_ports routed_all PASS: 14 runs; ...

``make bench-netlist`` ran all fourteen runs on the routed netlist with 0
port misses, ``tdmlanes`` in 6.8 s and ``ctlcount`` in 5.8 s. The spare
check passes with the listed reach inside the 1024x32 memories, and the
reset-mux count stays at the 6 faults of its pending row.

Not run here
------------

``make report-sram-drc`` (13 minutes) and ``make released-builds`` are not
part of ``make signoff``. They ran in runs 052 and 047.
