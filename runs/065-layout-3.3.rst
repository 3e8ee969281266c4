065 Release 3.3 layout and recorded sign-off
============================================

Release 3.3 mends the ring receiver, which did not count a frame cut by
bypass after its length had been taken (*Easelo-RNC interface*, section
Ring packet stream). The change reaches the netlist, so this run built a
new layout from synthesis with the 3.2 flow, settings and floorplan, and
signed it off with ``--record``. The layout stages ran at commit d978b69,
whose RTL, constraints and flow equal those of the release commit, and the
sign-off and the own checks at 17c764c, which adds the testbench's body,
the proof chain's mend and the bench's bad input.

What ran
--------

=================================================================  =========  ==================================
command                                                            time       result
=================================================================  =========  ==================================
``make gds THREADS=8``                                             10.7 min   merged GDS, largest process 3.2 GiB
``signoff run ... --only slack,electrical,clocks -j 8``            4.2 min    3 passed, before the record
``signoff run signoff/easelo_rnc.toml --record -j 6``              36.7 min   SIGNOFF PASS, 29 passed, 7.0 GiB
``make -k THREADS=6`` with the own checks of ``make signoff``      43.4 min   every check and bad input as
                                                                              required, exit 0, 1.5 GiB
``make picture final-picture views``                               0.9 min    pictures and views written
``make report-masks`` against the 3.2 GDS rebuilt for run 067      24.2 min   15 layers changed, 5.0 GiB
=================================================================  =========  ==================================

The own checks ran beside the release-builds run of 3.2 and a sign-off
of the 3.2 build's exceptions, so their time is not that of a quiet
machine. From the record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 898 s
    PASS  coverage     3 of 3 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 2084 s
    PASS  drc          3 of 3 items passed, 2195 s
    PASS  lvs          25 of 25 items passed, 1995 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS easelo_rnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Layout
------

Synthesis gives 24,233 cells against 3.2's 24,183. The mend itself is two
gates, and the rest is a new mapping of the packet engine and the host,
with 7,051 registers of the same names as 3.2's. Global routing ended with
178 tracks over the adjusted capacity on 99 gcell edges, none short of
tracks, and detailed routing with no violation. The ECO stage found no
slow tree input and added 104 hold buffers. The floorplan, the macros,
the pad ring and the power grid are 3.2's, and the pinout page that
``make views`` writes equals ``doc/pinout.rst``.

==========================================  ==============  ==============
figure                                      3.2 (run 060)   3.3
==========================================  ==============  ==============
setup slack, func and capture, slow         1.323 ns        1.287 ns
hold slack, fast                            0.093 ns        0.091 ns
power at the peak workload                  61.931 mW       61.915 mW
cell area                                   723,626 um2     717,628 um2
routed utilization                          53.32%          53.16%
synthesized cells                           24,183          24,233
logic cells, buffers and ties aside         22,967          23,002
excepted endpoints                          571             531
clock insertion and skew, slow              2.69, 0.51 ns   2.49, 0.37 ns
worst clock pin, core data pin, slow        0.212, 0.929    0.190, 0.919
worst pad core-side pin, slow               0.511 ns        0.617 ns
ring receive setup and hold at the pin      2.169, 0.607    1.600, 0.645
ring transmit setup and hold at the pin     2.830, 0.278    2.680, 0.305
current density, worst                      9.4%            11.3%
IR drop at the workload, VDD and VSS        0.148, 0.152%   0.153, 0.137%
line and branch coverage                    98.3, 97.0%     98.3, 97.0%
mutants caught, all and control draws       27/30, 18/20    27/30, 18/20
==========================================  ==============  ==============

The coverage counts 1,793 of 1,824 lines and 750 of 773 branches, two
lines and two branches more than 3.2 and all four covered, as the mend
adds two lines and an ``if`` without ``else``. The
survivors are 4, 6 and 15 of the all draw and 91 and 96 of the control
draw, as on 3.2.

Excepted endpoints
------------------

The exceptions are the same 27, but the bounds between ``spi_sck`` and
``ring_clk`` (``constraints/crossings.sdc``, lines 6, 8, 13 and 14) each
cover 10 endpoints fewer. A timer script listed the endpoints of every
path between the two clocks on both layouts, the 3.2 layout rebuilt from
d408a97 for run 067. The 91 endpoints on functional pins are the same on
both. The others are scan data pins where a chain passes from a flop of
one clock to a flop of the other, and the chains are stitched by location,
so their number follows the placement: 140 on 3.2 and 120 on 3.3.

Own checks
----------

Some lines of the own checks' log::

    UTILIZATION PASS: 53.16% against 53 +-0.5: 34246 cells 717628 um2 and 10 macros 1328889 um2 over a core of 1962.2 x 1961.8 um
    CHECK transitions func slow_1p08V_125C PASS clock 0.190 ns at clkbuf_3_2__f_clock_trunk_net_7/A (limit 0.220, 0 of 10610 pins over),
      core data 0.919 ns at rebuffer2439/A (limit 1.000, 0 of 114119 pins over), pad core side 0.617 ns at g_mii_rxd[0].u_pad/c2p (figure 1.000, 0 of 70 pins over)
    CHECK clock_tree func slow_1p08V_125C PASS insertion 1.951 to 2.491 ns skew 0.373 ns (2.788 ns from the board's driver)
    CURRENT_DENSITY PASS: ..., worst 11.3% of the DC limit against 70%
    DECAP PASS: 8.37% of the standard-cell area against 8% at least: 4732 decap cells 60100 um2, cells 717628 um2
    SPARES PASS: 129 groups, 0 spare cells used; free spares' worst on the rows 142.3 um, in other macros 142.4 um, elsewhere in the core 128.4 um;
      listed miss inside the 1024x32 memories 102200 um2 beyond 150 um, worst 216.6 um
    GATE_TIMING slow_1p08V_125C PASS: 212 enables (2 tied open), worst setup 2.570 ns (u_core.u_stream.g_sink[3].u_sink_gate.u_cell/GATE), ...
    GATE_TIMING fast_1p32V_m40C PASS: 212 enables (2 tied open), ..., worst hold 0.260 ns (u_core.u_packet.u_ring_rx_f.u_commit_gate.u_cell/GATE)
    RESET_MUX_FAULTS total 102 untestable faults at 20 muxes
    equiv-chain: passed in 432 s
    CHECK multicycle_ports routed_all PASS: 12 runs; bench relay PASS, lastnode PASS, master PASS, lock PASS, stream PASS, packet PASS, ...

The routed netlist of this layout is the one that run 064 counted. The
ring receive setup slack falls by 0.57 ns with the new placement and stays
1.6 ns inside the pin's budget. Every line of the log that says FAIL
belongs to a bad input that must fail.

The masks that change against 3.2 are those that 3.2 changed against 3.0::

    MASKS changed: Activ Cont GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 NWell Recog Via1 Via2 Via3 Via4 pSD
    MASKS unchanged: DigiBnd EXTBlock EdgeSeal Passiv SRAM SalBlock Substrate TEXT ThickGateOx TopMetal1 TopMetal2 TopVia1 TopVia2 dfpad prBoundary

The report ran beside two sign-offs, which slowed it from run 061's 9.5
min. Not run here: the sign-off from a clean checkout and the release run,
which run 066 makes.
