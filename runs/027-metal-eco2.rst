027 Metal-only ECO 2
====================

Release 1.2 moves ``mii_rx_clk`` one ring clock ahead of the MII receive
outputs, so that they change after the rising ``mii_rx_clk`` edge at the
pins (run 024 measured them up to 1.296 ns before it on 1.0 and 1.1), and
retimes a datapath reset's clear of the MII and TDM output flops to their
launch edges. The RTL change is ``eco/eco2_rtl.patch`` on top of ECO 1's;
``eco/eco2.tcl`` holds the connections, which ``flow/metal_eco.tcl`` applies
to the 1.1 routed database (``build/eco1/flow/eco.odb``). The stage, the GDS
and the checks below ran in the working build with 8 threads, on the files
of commit a51dc2f. The stage ran twice, since a comment in ``eco/eco2.tcl``
changed between, and wrote the same DEF both times. The sign-off ran at
a51dc2f with ``--record`` and 8 jobs.

The patch
---------

In the 1.1 netlist the enables that the output flops load on are merged
into their D logic, but buffered copies of both decodes exist near them.
Evaluating the cones of the output flops over the eight divider states
gave ``net3668`` (``div_cnt[1:0] == 1``, the MII launch enable, beside
group 33) and ``net3967`` (``div_cnt == 7``, the TDM launch enable). The
equivalence proof matches each spare flop to its RTL register, so the
enables need no own proof.

=====================  ==============================  ==========================
cell                   function                        RTL
=====================  ==============================  ==========================
spare_113_inv_2        inverse of ``mii_clk_out``
spare_113_sdfrbpq_1    receive clock, chip reset       ``mii_rx_clk_out``
spare_33_mux2_1        load at the MII launch enable
spare_33_sdfrbpq_1     MII clear, chip reset           ``u_mii_tx.out_rst_q``
spare_113_mux2_1       MII clear or, in test mode,     ``u_mii_tx.u_out_rst_mux``
                       the datapath reset
spare_79_mux2_1        load at the TDM launch enable
spare_79_sdfrbpq_1     TDM clear, chip reset           ``u_stream.out_rst_q``
spare_80_mux2_1        TDM clear or, in test mode,     ``u_stream.u_out_rst_mux``
                       the datapath reset
=====================  ==============================  ==========================

The ``mii_rx_clk`` forward buffer (``forward_mii_rx_clk10475``) moves from
``mii_clk_out`` to the new flop. The reset pins of ``mii_rxd[3:0]`` and
``mii_rx_dv`` move to the output of the group 113 mux, and those of
``tdm_dout[3:0]`` and ``tdm_fsync`` to the group 80 mux. The three flops
keep ``SCE`` and ``SCD`` on their ties.

Spare groups
------------

``make eco2-spares`` ranks the free groups of the 1.1 spare map that still
have a flop and a mux, by Manhattan distance from the group's centre:

::

  mii_rx_clk forward buffer
    group 113 at  2329.4   835.4: farthest   54.1
    group  25 at  2357.2   907.8: farthest  125.5
  MII receive output flops
    group  33 at  2330.3  1116.4: farthest  229.1,  229.1  127.1   21.2  117.0  222.8
    group  25 at  2357.2   907.8: farthest  422.1,   11.3  108.3  214.2  316.2  422.1
  TDM output flops
    group  79 at  1043.4  2362.5: farthest  240.3,   67.7   42.5  141.4  240.3  167.0
    group  80 at  1286.2  2362.5: farthest  409.9,  310.6  211.7  112.8   13.9  409.9

Each group has one flop and one mux, so each clear takes two groups. The
test-mode muxes went to groups 113 and 80 because ``test_mode`` reaches
them from 501 um and 412 um, against 778 um and 640 um for groups 33
and 79.

Routing and masks
-----------------

The stage routed 27 nets on Metal2 and Metal3 with no violation after the
router's second pass: the seven new nets, the four tie nets of the used
groups, and 16 nets of 1.1 that gained or lost a pin. Total wire grew from
2,781,110 um to 2,784,044 um. No cell was added, removed, moved or resized,
and no antenna rule is broken.

Every buffered copy of ``test_mode`` in 1.1 has wiring on Metal4, and all
but one on Metal5; so have the two enable copies, the chip reset buffers
tapped near groups 113 and 79, and the old datapath reset nets of
``tdm_dout[0..1]`` and ``tdm_fsync``. The router rebuilds each touched net
from new guides, so these lose their Metal4 and Metal5 shapes. Sign-off's
goals count 32 nets rerouted against the 1.1 DEF: the 27 and five
neighbours that the detailed router moved. ECO 1 could
avoid such nets by cloning the signals it needed; a clone of ``test_mode``
would need ``test_mode`` itself, so ECO 2 cannot. ``make eco2-masks``
against the 1.1 GDS:

::

  changed mask Metal1: 0.00 um2 of shapes, 28 vias
  changed mask Metal2: 1785.68 um2 of shapes, 810 vias
  changed mask Metal3: 1448.07 um2 of shapes, 786 vias
  changed mask Metal4: 784.58 um2 of shapes, 229 vias
  changed mask Metal5: 359.33 um2 of shapes, 111 vias
  changed mask Via1: 0.00 um2 of shapes, 28 vias
  changed mask Via2: 0.00 um2 of shapes, 262 vias
  changed mask Via3: 0.00 um2 of shapes, 35 vias
  changed mask Via4: 0.00 um2 of shapes, 37 vias
  MASKS PASS: changed masks Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

On Metal4 and Metal5 the wires and vias of the rebuilt nets are gone and
the fill, made again by the same script, closes over their tracks.
Sign-off's frozen check names only the vias and metals from TopVia1 up;
its first run with Via3 to Metal5 also frozen listed only removed vias of
those nets (``Via3_XY gone``, ``Via4_YX gone``). With Metal3 taken off the
allowed list the mask comparison fails, as it must.

Timing
------

With the ECO's constraints, the sign-off run's slack at the MII receive
outputs, against ``mii_rx_clk`` generated at its pad:

==========  ==================  ==================
corner      setup (budget 16)   hold
==========  ==================  ==================
slow        +13.024 ns          +8.865 ns
typical     +13.293 ns          +9.130 ns
fast        +13.440 ns          +9.322 ns
==========  ==================  ==================

The same clock definitions on the 1.1 layout, with the 1.0 and 1.1 phase
(``make eco2-clocks-on-1.1``, sign-off's slack check alone) fail output
hold on ``mii_rx_dv`` and the four ``mii_rxd``: -1.346 ns slow, -1.000 ns
typical and -0.757 ns fast, which is run 024's miss with the hold
uncertainty of 0.05 ns. The retimed clears have recovery slack of 7.83 ns
and removal slack of 0.43 ns and more. Narrowing the synchronizer
exception brings five scan data pins (hold +0.156 to +0.164 ns fast), the
reset pins of the request and refuse synchronizers (removal +1.027 and
+1.276 ns fast) and those of the SPI-side first stages from ``rst_n``
(removal +0.101 ns fast at least) into sign-off. Worst setup stays
+0.782 ns and worst hold +0.079 ns, as in 1.1. The stage's own report
showed -1.80 ns at the TDM input samplers, as ECO 1's did: with two corners
loaded in one session the divided clock takes the slow latency at both, and
sign-off, one corner at a time, has no such miss.

``make check-multicycle-eco2`` (4 min 27 s) times the ports at the pins with
the 1.2 spans: MII outputs setup +13.324 ns and hold +8.915 ns at the slow
corner, +13.740 ns and +9.372 ns at the fast one. Its monitor saw no miss in
the eleven RTL runs (847,854 edges, 887 MII and 23,741 TDM output changes)
or in the routed runs, and the datapath reset probe passes at all four MII
phases in RTL and on the routed netlist: the MII outputs clear at the next
rising ``mii_tx_clk`` edge and the TDM outputs at the next falling
``tdm_bclk`` edge. The four phases are those of an MII period, so they
cover four of the eight edges of a TDM bit; the other four are not probed.
``make check-multicycle-eco2-on-1.1`` fails in every
case, as it must, and the 1.2 bench fails on the 1.1 sources in all eleven
runs at its phase assertion.

Own checks on the 1.2 layout
----------------------------

Utilization, decap, pinout, TopMetal2 spacing, current density, clock tree,
scan shift and reset X pass with the 1.1 figures. The spare check, with the
14 spares of both ECOs marked used, fails as listed in ``signoff/pending``:

::

  spares rows: 25208 points, worst 239.7 um, beyond 150 um 79000 um2
  spares other macros: 7821 points, worst 192.4 um, beyond 150 um 14500 um2
  spares other core: 793 points, worst 201.3 um, beyond 150 um 6100 um2

Test
----

The three flops are outside the scan chains. The receive clock flop follows
the scanned divider flop one clock later and is seen at the ``mii_rx_clk``
pad, so its faults and the inverter's need a sequential depth of one. In
test mode the two muxes on ``test_mode`` pass the datapath reset, so the
retiming flops, their load muxes and the muxes' other input are not seen
at all: about 40 stuck-at faults that only a functional test covers. With
ECO 1's two flops, about 80 faults lie outside a combinational ATPG run.

Sign-off
--------

``signoff run signoff/easelo_rnc_eco2.toml --record`` (8 jobs, about 24 min):

::

  PASS  frozen       11 of 11 items passed
  PASS  bench        15 of 15 items passed
  PASS  slack        57 of 57 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          25 of 25 items passed
  PASS  goals        8 of 8 items passed
          note: nets_rerouted = 32, with no bound
  SIGNOFF PASS easelo_rnc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv``: setup +0.78215 ns, hold
+0.07949 ns, 79.175 mW, IR drop 0.271% (VDD) and 0.232% (VSS), 2,784,045 um
of wire, 29,302 cells synthesised from the patched RTL, and a multicycle sum
of 10, since the receive outputs' setup multiplier is now 3. A first run
before the test patch existed failed bench and gatesim at the 1.1 bench's
assertion that both MII clocks are equal, and frozen on the Via3 to Metal5
removals above; neither configuration was kept.
