==================================
Proof chain against release 2.0
==================================

Release 3.0 keeps the function of release 2.0, and later releases keep it
with the mends listed below. We show it by a chain of proofs. The flow proves the 3.0 netlist equal to 3.0's RTL in every run
(``make equiv``). ``make equiv-chain`` proves 3.0's RTL equal to 2.0's RTL
(commit 25d3e41), one unit at a time, and then proves the chip top with
those units as compared blocks. The two links together hold the 3.0 netlist
to 2.0's RTL. A whole-chip proof of the netlist against 2.0's RTL stayed
undecided, because the checker paired the MII and TDM output flops and
compared their clear pins, which differ by design.

Mends
=====

A mend changes the function on purpose, to meet the interface where 2.0 did
not. Each is a patch in ``tests/equiv/`` that the chain applies to 2.0's
RTL once it is extracted, so every step and the top prove today's RTL equal
to 2.0's with exactly these mends. ``make equiv-release`` takes the same
patches.

====================  ==================  ==================================================================
Patch                 Unit                Mend
====================  ==================  ==================================================================
ring_rx_bypass_abort  rnc_packet_ring_rx  a frame cut by bypass once its length is taken counts in COUNT[13]
====================  ==================  ==================================================================

The ring receiver's mend meets *Easelo-RNC interface*, section Ring packet
stream, which counts the frames in flight when a direction enters bypass.

How a step is run
=================

The checker compares a reference read from RTL with a netlist, so every
step synthesizes 3.0's unit on its own and runs two jobs on that netlist:
one against 2.0's unit (release) and one against 3.0's unit (own). Both
must pass, and together they hold 3.0's RTL of the unit to 2.0's. Each job
holds:

- ``scan_en`` low in both designs and 2.0's ``test_mode`` low, so that only
  the functional inputs are free.
- The chip reset and the datapath reset of the unit asserted together for
  eight clocks before anything is compared (review finding R36). A unit
  with two clocks gets eight ticks of the ring clock and seven of the SPI
  clock.
  The SRAM wrappers have no reset and are compared from any power-up state.
- Free registers: the checker finds the relation between the registers of
  the two designs from the reset on. A 3.0 register that loads at every
  edge of its gated clock has no hold path, so its data pin differs from
  2.0's, and a register-by-register comparison cannot pass even where the
  function is equal.
- Every library clock gate read as a cell in both designs, so a changed
  gate enable shows up as a difference.

A step passes only when it ends ``EQUIVALENT``. An undecided step fails and
stays listed with its figure.

Unit inventory
==============

Every module of ``rtl/`` is listed. A module whose text differs from 2.0's
has the class of its change and the step that proves it. The other modules
are shown unchanged by ``scripts/unit_changes.py``, which compares each
module's text from ``module`` to ``endmodule`` in both releases and fails if
a changed module has no row, a listed module is unchanged, or a row names
no module (``make check-unit-changes``).

The classes are:

- paired: registers, clears and gates correspond one to one, and only the
  hold paths behind the power-plan gates went.
- split gates: one gate of 2.0 became several, one for each load condition.
- host whole: the host, whose counters and registers are proved together.
- output clear moved: the MII and TDM output clears act in the data of the
  output flops. These units are proved by the output steps
  (``make equiv-chain-outputs``).
- top wiring and interface only: connections and ports, proved in the top
  step.

=====================  ================================================================  ==================  =================  ===================
Unit                   Change                                                            Class               Step               Result
=====================  ================================================================  ==================  =================  ===================
easelo_rnc             none                                                              unchanged           text               same text
rnc_bypass_wake        none                                                              unchanged           text               same text
rnc_clock_gate         none                                                              unchanged           text               same text
rnc_clock_mux          none                                                              unchanged           text               same text
rnc_clock_reset        none                                                              unchanged           text               same text
rnc_core               events cut to 20 bits and test_mode no longer passed down         top wiring          top                EQUIVALENT, 1 s
rnc_crc8               none                                                              unchanged           text               same text
rnc_ctrl_channel       none                                                              unchanged           text               same text
rnc_ctrl_crc16         none                                                              unchanged           text               same text
rnc_ctrl_direction     none                                                              unchanged           text               same text
rnc_ctrl_event_merge   none                                                              unchanged           text               same text
rnc_ctrl_rx            queue gate split into head and tail, parser hold path removed     split gates         ctrl_rx            EQUIVALENT, 2 s
rnc_ctrl_tx            word gate split into one gate per entry, hold paths removed       split gates         ctrl_tx            EQUIVALENT, 2 s
rnc_host               events cut to 20 bits and counters 21 to 23 dropped               host whole          host               EQUIVALENT, 38 s
rnc_host_bridge        hold paths of the operation and result registers removed          paired              host               EQUIVALENT, 38 s
rnc_host_counters      counters 21 to 23 not built, hold path removed                    host whole          host               EQUIVALENT, 38 s
rnc_host_regs          MAC address gate split into halves, hold paths removed            split gates         host               EQUIVALENT, 38 s
rnc_host_spi           none                                                              unchanged           text               same text
rnc_packet_crc32       none                                                              unchanged           text               same text
rnc_packet_engine      test_mode port removed                                            interface only      top                EQUIVALENT, 1 s
rnc_packet_event       none                                                              unchanged           text               same text
rnc_packet_mii_rx      hold paths removed                                                paired              packet_mii_rx      EQUIVALENT, 1 s
rnc_packet_mii_tx      output clear moved into the data, test_mode removed               output clear moved  outputs            EQUIVALENT, 10 s
rnc_packet_ring_rx     hold paths removed, frame byte held at 0 outside a frame          paired              packet_ring_rx     EQUIVALENT, 2 s
rnc_packet_ring_tx     hold paths removed                                                paired              packet_ring_tx     EQUIVALENT, 3 s
rnc_ring_rx            none                                                              unchanged           text               same text
rnc_ring_tx            none                                                              unchanged           text               same text
rnc_route_engine       none                                                              unchanged           text               same text
rnc_route_init         hold path removed                                                 paired              route_init         EQUIVALENT, 0 s
rnc_route_prefetch     none                                                              unchanged           text               same text
rnc_route_rm_port      hold paths removed                                                paired              route_rm_port      EQUIVALENT, 0 s
rnc_route_sb_port      hold paths removed                                                paired              route_sb_port      EQUIVALENT, 1 s
rnc_route_write_queue  hold path removed, push fields reach only the written entry       paired              route_write_queue  EQUIVALENT, 8 s
rnc_scrambler          none                                                              unchanged           text               same text
rnc_sram_1p_256x32     read data hold path removed                                       paired              sram_1p_256x32     EQUIVALENT, 8 s
rnc_sram_2p_1024x32    read data hold path removed                                       paired              sram_2p_1024x32    EQUIVALENT, 9 s
rnc_sram_2p_512x32     read data hold path removed                                       paired              sram_2p_512x32     EQUIVALENT, 9 s
rnc_stream_lookup      hold paths removed                                                paired              stream_lookup      EQUIVALENT, 2 s
rnc_stream_mapper      output clear moved into the data, sink gates split by port        output clear moved  outputs            EQUIVALENT, 53 s
rnc_stream_request     hold path removed                                                 paired              stream_request     EQUIVALENT, 1 s
rnc_stream_table       none                                                              unchanged           text               same text
rnc_sync               none                                                              unchanged           text               same text
rnc_test_mux           none                                                              unchanged           text               same text
=====================  ================================================================  ==================  =================  ===================

The host step covers ``rnc_host`` with everything below it, so the bridge,
the counters and the registers are proved together with the SPI slave. The
stream lookup and request units lie inside the stream mapper, and are
proved here as units of their own as well.

Top step
========

The top step proves ``easelo_rnc`` from its pins, with the pads read as
plain wires, ``scan_en`` and ``test_mode`` low and ``rst_n`` low for eight
clocks. Every unit with a step of its own above, and the two output units,
is a compared block: the checker reads it as a black box and compares the
values at its pins. Everything else is compared as logic, including every
unchanged unit, ``rnc_core`` and ``rnc_packet_engine``. The top step has
30 compared blocks.

Three units have pins in 2.0 that 3.0 lacks or has narrower. Both designs
then hold such a unit as a block with 2.0's pins, and 3.0's side drives the
extra pins as the port map gives. The comparison of the block's pins then
shows that 2.0's core drives them with the same values, so that the
reserved events are low and ``test_mode`` is low at those units. The host
step uses the same map on 2.0's host. ``scripts/port_map.py`` writes these
wrappers from the table below into the build folder.

=================  =========  ==================  ===================================
Unit               2.0 pin    3.0 drives it with  Reason
=================  =========  ==================  ===================================
rnc_host           ev         ``{4'b0000, ev}``   2.0's core ties events 20 to 23 low
rnc_packet_mii_tx  test_mode  ``1'b0``            test_mode is held low
rnc_stream_mapper  test_mode  ``1'b0``            test_mode is held low
=================  =========  ==================  ===================================

Bad inputs
==========

Each bad input is a patch in ``tests/cases/equiv/``, applied to a copy of
one release's RTL in the build folder, and must end ``NOT-EQUIVALENT``
after its good step has ended ``EQUIVALENT``. The output steps have a bad
input of their own, an output clear moved by one ring clock.

========================  =======  ==============  =========================================================
Patch                     Release  Step            Case
========================  =======  ==============  =========================================================
chain_gate_enable         3.0      packet_mii_rx   byte count gate opened on every nibble
chain_paired_unit         3.0      route_rm_port   a host read of the routing memory issued as a write
chain_top_wiring          3.0      top             event 18 taken from the return direction's transmitter
chain_reserved_event      2.0      top             event 21 driven by a control event instead of held low
chain_unmended_abort      3.3      packet_ring_rx  the ring receiver's mend taken out again
========================  =======  ==============  =========================================================

Targets
=======

``make equiv-chain`` runs ``check-unit-changes``, ``equiv-chain-units``,
``equiv-chain-outputs``, ``equiv-chain-top``, ``equiv-chain-bad`` and
``equiv-chain-outputs-bad`` in that order, each one even after a failure,
and fails if any of them fails. Each unit step has a target of its own
(``make equiv-chain-host``), and ``check-unit-changes-bad`` runs the three
bad inputs of the inventory check. Every job runs on four threads, within
a wall budget of 600 s (900 s for the host and 1,800 s for the top).

The times in the inventory are those of the job against 2.0 in run 048.
The job against 3.0's own unit took at most 1 s in every step. The output
steps' times are those of run 049, and their own section of the tools notes
describes how they are read. With the output steps the whole chain, bad
inputs included, passed in 247 s on four threads at commit 143eaa3 (run
053): 83 s for the units, 69 s for the output steps, 3 s for the top and
91 s for the six bad inputs.
