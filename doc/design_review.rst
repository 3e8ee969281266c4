==========================
Easelo-RNC design review
==========================

The plan was reviewed against the requirements in one round before design work.
Each finding below was worked through the plan with a concrete case, and the
plan was changed to fix it. A second set of cases came from reading the plan
and the requirements only. Every fix was in the design from its first RTL, and
each case has a directed test that passes on the design as it stands. Tests are
testbench runs, named by their ``+test=`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With D = 7, a sink channel at positions 200 to 203 and a source channel at
       207 to 210 on one stream buffer put a drop write and a replace read on the
       single port in the same clock, and four accesses a frame were lost. The
       old rule, which forbade one position's pair, missed this.
     - One access per macro per clock. Replace reads first, drop writes through
       an eight-word merging write queue, then mapper and host. A full queue
       loses the byte and counts it. The specification states D and a safe
       configuration.
     - ``+test=stream`` (channels D apart, and a queue overflow), assertion of
       one access per clock in each run
   * - R2
     - serious
     - A reset held the stage 1 to 3 registers, so the transmit pads sent a
       constant, downstream nodes lost sync, and bypass did not keep the ring
       up.
     - Byte-path and bypass delay registers have no reset, and each reset
       forces the bypass select on.
     - ``+test=resets`` (each reset in mid-traffic, downstream frames stay
       locked)
   * - R3
     - serious
     - The SPI reset was released through a synchronizer on ``spi_sck``, which
       only runs during a transfer, so the first two bits after a reset were
       lost.
     - The SPI logic is reset asynchronously and released while ``spi_sck`` is
       idle, and the release is timed as recovery against ``spi_sck``.
     - ``+test=resets`` (access in the first transfer after each reset),
       recovery in sign-off timing
   * - R4
     - serious
     - The routing-memory initialisation overwrote a host write made during it
       (entry 700 written near clock 200).
     - Routing-memory and stream-buffer accesses are refused until init done,
       and the initialisation runs after chip reset only.
     - ``+test=spi`` (write during the initialisation, then read back)
   * - R5
     - serious
     - Two writes made while ``ring_clk`` was stopped, or while a control-buffer
       access waited, toggled the request twice and cancelled each other.
     - No new request while one is pending, a status byte with busy and last
       write dropped at the start of each transfer, and the host served within
       eight clocks on a control buffer.
     - ``+test=spi`` (back-to-back writes with ``ring_clk`` stopped),
       ``+test=ctrl`` (writes while the control buffer is busy)
   * - R6
     - serious
     - A packet-buffer pair facing one 40 um channel brings 173 to 237 nets and
       the DOUT flops into about 128 usable tracks, which fails global route on
       this kit.
     - 80 um channels in the packet column, which is 1,119 um tall.
     - global-route overflow, run 009 (144 tracks over the adjusted capacity
       at the return channel's west mouth, all closed by detailed routing)
   * - R7
     - minor
     - ``spi_cs_n`` rising about 20 ns after the last edge cleared the write
       address and data before ``ring_clk`` sampled them.
     - Command, address and data go to a hold register outside the transfer
       reset.
     - ``+test=spi`` (``spi_cs_n`` raised at the minimum lag)
   * - R8
     - minor
     - A change to the master role in mid-frame sent a short frame, and
       downstream nodes slipped.
     - The counter is loaded from the locked receiver, and a start without lock
       leaves bypass at position 0.
     - ``+test=master`` (role change in mid-frame)
   * - R9
     - minor
     - The stream buffers were read before any write, so the ring carried
       unknown bytes for up to three frames.
     - The initialisation zeroes both stream buffers.
     - four-state simulation from reset, ``+test=stream`` (replace before the
       first TDM frame)
   * - R10
     - minor
     - A spare within 150 um of each core point cannot hold inside a 1024x32
       memory, whose centre is 193 um from its edge (about 32,900 um2 each).
     - The rule is met over the standard-cell rows, and the memory interiors
       are listed as a miss with their figure. On the routed layout the rows
       are covered (worst 142.8 um); 125,900 um2 inside the two 1024x32
       memories and 18,800 um2 inside the four 512x32 memories, which the
       plan did not count, lie beyond 150 um.
     - spare-cell map and its distance script, runs 007 and 012
   * - R11
     - minor
     - Port registers allowed 0.5 ns from the mean arrival sat on the sign-off
       bar.
     - Target 0.3 ns.
     - sign-off clocks check and its port-skew figure (0.14 ns), run 012
   * - R12
     - minor
     - The core size counted decap into utilization, which the sign-off figure
       does not (51.5% instead of 53%).
     - Utilization is standard cells and macros over the core, about 3.9 mm2.
     - utilization script at RTL freeze, floorplan check in CI

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A node set to timing master waited for its forward receiver to lock
       before leaving bypass. The master is the source of the ring's frames, so
       that lock never came and the ring never started.
     - In the master role the forward direction takes its frame boundaries from
       the local counter and leaves bypass after the initialisation without a
       received lock. The counter is loaded from the receiver only if it is
       locked.
     - ``+test=master`` (start from a master with no upstream signal)
   * - S2
     - serious
     - A write started while the previous one was pending could have part of
       its fields captured before the acknowledge arrived and the rest after,
       so the request carried one write's address with another's data.
     - The pending decision is made once per transfer at edge 8, the end of the
       command byte, and a refused transfer captures nothing.
     - ``+test=spi`` (write issued while pending, then the next write read
       back)
   * - S3
     - serious
     - A buffer access during the datapath reset waited for a unit held in
       reset. The request stayed pending, each later transfer was refused, and
       the host could not even clear ``dp_reset``.
     - The bridge refuses each datapath-memory access at once during the
       datapath reset. Registers stay accessible.
     - ``+test=spi`` (buffer access during the datapath reset, then a
       register write that ends it)
   * - S4
     - serious
     - A chip reset of the last node cleared its role, so the return receiver
       switched from the looped stream to the idle ``ds_rxd`` and the ring was
       open until the host set the role again.
     - Loopback is selected when the synchronized ``ds_sd`` shows no downstream
       signal, or by the role, in flops that chip reset does not clear.
     - ``+test=lastnode`` (chip reset of the last node in mid-traffic, return
       frames stay locked)
   * - S5
     - serious
     - After a relock the ring side's frame index could equal the TDM side's,
       so both sides used the same stream-buffer words and audio was read while
       it was written.
     - While in bypass, the ring-side index is loaded with the TDM index plus
       two at each ring frame boundary, and advances at each frame once the
       direction is active. Working the case through showed that a sink must
       then play the word of the TDM frame before its own (index minus one),
       since the ring may write word n until TDM frame n starts.
     - ``+test=lock`` (relock with TDM running, at several phases),
       ``+test=stream``

After the freeze
================

The mutant check of the recorded whole sign-off left six survivors. Two are
equivalent to the design (run 016). For the four below, no sequence that the
specification allows at the pins makes the structure matter, so no testbench
run can catch the mutant. They were found after the RTL freeze, so the design
is not changed and each mutant stays listed as a survivor. The areas come from
synthesizing the unit alone at the slow corner with and without the structure,
before scan insertion and without the setting that keeps unused registers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - minor
     - The bridge forces a write's result data to zero, but the SPI side shifts
       result data out only at edge 32 of a read whose own request has
       completed. A write shows the host nothing but last write dropped, so the
       zeroing never reaches ``spi_miso``. It merges into the result
       multiplexer and costs no measurable area (the bridge alone is
       11,332 um2 with it and 11,488 um2 without).
     - None after the freeze. Mutant 6 (bit 23 of the zero) stays a survivor.
     - mutant check, run 016
   * - M2
     - minor
     - The control transmitter stops its buffer reads at the message's last
       word. Reads beyond it are never sent, receive writes go ahead of them,
       and the host's forced grant after three waiting clocks bounds its
       access the same way with or without them. What remains is a start of
       the next message up to three clocks later, which the specification
       does not time. The word count and comparison take 484 um2 per
       direction.
     - None after the freeze. The bound saves two or three buffer reads a
       message. Mutant 92 stays a survivor.
     - mutant check, run 016
   * - M3
     - minor
     - The control receiver's write queue has two entries, and the second is
       never filled. A receive write waits only in the one clock in which a
       host access that has waited three clocks is forced ahead. Two pushes
       fall in consecutive clocks only for a one-byte last payload word after
       a full word, and the three clocks before must then all be transmit
       reads, which happens only in the first clocks of a message. A host
       request would have to reach the buffer within those clocks of a send,
       but the send is itself an SPI register write, and the next request is
       made at edge 24 of a later transfer, about 100 ring clocks on at
       25 MHz. The second entry is 40 registers and 3,540 um2 per direction.
     - None after the freeze. Mutant 99 (no shift from the second entry)
       stays a survivor.
     - mutant check, unit exploration in run 016
   * - M4
     - minor
     - The engine's stream-buffer port enables the macro only in a clock with
       a grant. Every reader (replace word, mapper, host) takes the read data
       exactly three clocks after its own grant, before a later read reaches
       the wrapper's register, so an enable in every clock changes no port.
       The gate is one cell (7 um2).
     - None needed. The enable saves the macro's read energy (26 pJ typical)
       in each idle clock, up to about 2.6 mW per stream buffer, which no pin
       shows.
       Mutant 100 stays a survivor.
     - mutant check, run 016

Release 1.2
===========

The plan for release 1.2, the metal-only ECO 2 that moves the MII receive
clock, was reviewed in one round against the requirements, the released
implementation and the locked limits. The common case held. The new clock
rises one ring clock before ``mii_tx_clk`` with its 40 ns period and 50% duty
cycle, and the receive outputs keep wide setup and hold margins at the pins.
The plan was changed to fix each finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - serious
     - The chip testbench and the port monitor assert at every edge that
       ``mii_rx_clk`` equals ``mii_tx_clk``, and the port timing check expects
       a 40 ns setup span with hold at the launch edge. Every 1.2 bench run,
       gate simulation and sign-off bench check would fail in the first MII
       period, and no script of our own would time the 1.2 outputs at the
       pins.
     - The ECO's test patch asserts the 1.2 phase. The port timing check takes
       its spans by release (for 1.2, 30 ns of setup and a hold relation of
       -10 ns) and times the 1.2 layout with the ECO's constraints.
     - ``make eco2-bench`` and the ECO's port monitor runs, the port timing
       check on the 1.2 layout (``make check-multicycle-eco2``)
   * - R14
     - serious
     - With the setup multicycle at ``-start 3``, the usual
       ``-hold -start 2`` checks data launched at edge k against a receive
       clock rise at edge k. That rise does not exist in 1.2 (it comes at
       k - 1), and sign-off would report the released miss again (-1.296 ns
       slow, -0.707 ns fast).
     - Setup ``-start 3`` (30 ns), and hold kept at ``-start 3``, which puts
       the check at the rise one ring clock before the launch (hold relation
       -10 ns). The constraint gives the reason.
     - sign-off port budgets and slack of the 1.2 configuration, the port
       timing check
   * - R15
     - serious
     - A datapath reset clears ``mii_rxd`` and ``mii_rx_dv`` at whichever
       ring clock edge follows the register write. In the probe's sequence
       the clear lands 30 ns after the 1.2 receive clock rise, 6 ns inside
       the 16 ns budget before the next rise, and at one phase in four it
       races the rise as in 1.1.
     - The clear of the five MII receive output flops is retimed to their
       launch edge by a spare flop that loads the datapath reset only there.
       In test mode a spare mux on ``test_mode`` gives them the datapath reset
       directly, because the retiming flop is not scanned and a clear that it
       held during shift would break the chains through the output flops. The
       TDM outputs are retimed the same way to the falling ``tdm_bclk`` edge.
     - datapath reset probe at each of the four MII phases on the 1.2 RTL,
       scan shift check on the 1.2 netlist
   * - R16
     - serious
     - The 1.0 and 1.1 interface makes ``mii_rx_clk`` the same clock as
       ``mii_tx_clk``, so a host may launch ``mii_txd`` from ``mii_rx_clk``.
       In 1.2 that edge comes one ring clock early, and a launch up to 18 ns
       after it covers the chip's sampling edge.
     - 1.2 is an interface change. The host times each direction from its own
       clock. The interface and the integration notes say so, keep the 1.0
       and 1.1 text, and flag the change for board and host designers.
     - *Easelo-RNC interface* and *Easelo-RNC integration notes* of 1.2, the
       bench host of the ECO's test patch, which drives ``mii_txd`` from
       ``mii_tx_clk``
   * - R17
     - minor
     - The plan said that a launch at the falling edge would leave 4 ns, all
       taken by the pads. Clock and data leave through the same kind of pad
       and differ by about 0.2 ns, so about 3.5 ns of slack would remain.
     - Text corrected. The one-clock lead is kept for its wider margins and a
       clock that is low in reset.
     - *Easelo-RNC specification*, section Clocking, with the corrected
       margin of about 3.5 ns
   * - R18
     - minor
     - Listing the used spares as exceptions of the frozen check hides
       nothing that the check flags, since ECO 1 needed none, and would hide
       a used spare that had moved or been resized.
     - An exception only where the frozen check flags a used spare, each with
       its reason.
     - sign-off's frozen check on the 1.2 configuration, which has no
       exception
   * - R19
     - minor
     - The flop of group 113 was the nearest free flop to the MII corner, and
       the synchronizer pin figures came from the 1.0 layout. The
       synchronizer hold exception also covered the first stages' scan-data
       and reset pins, whose checks sign-off therefore left out.
     - The exception is narrowed to the first stages' data pins in the 1.2
       constraints, so sign-off times the other pins. The spare reach and the
       synchronizer figures are measured again on the 1.2 layout.
     - spare and synchronizer figures measured again on the 1.2 layout

Release 2.0
===========

The plan for release 2.0, the all-layer respin that folds both ECOs into the
RTL and recovers power, was reviewed in one round against the requirements,
the released implementation and the locked limits. The plan was changed to
fix each finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R20
     - serious
     - Rebuilding releases 1.0 to 1.2 in a clone of their release commit
       beside the 2.0 lock compares 1.0's testbench and model with 1.2's
       locked ones, so all three configurations fail the lock check.
     - The released builds run in a folder under ``build/`` with no lock
       beside it. The lock was compared when 1.2 was released (runs 028 and
       029), and the rebuild is held to SHA-256 sums of the released DEFs and
       per-layer digests of the merged GDS files, recorded from the run 028
       build.
     - ``make released-builds``, at the 2.0 release
   * - R21
     - minor
     - The release commit's own ``make signoff`` exits non-zero on its listed
       own-check misses, so its exit status cannot judge a rebuild.
     - The target passes on three SIGNOFF PASS lines, equal sums and digests,
       and own-check failures that are all rows of that commit's pending
       list.
     - ``make released-builds`` (``released-judge-bad`` shows the judge
       failing on bad inputs)
   * - R22
     - minor
     - Copying the locked testbench folder whole puts its pending file beside
       ``signoff/pending``, and sign-off stops on two lists of open items.
     - The lock is copied without its pending file. ``signoff/pending`` stays
       the one list, and the locked row ``*`` admits its rows.
     - sign-off's lock check in ``make ci`` from the first 2.0 commit on
   * - R23
     - minor
     - With the reset-pin mux selected by ``test_mode``, the retiming flops'
       outputs never reach the output flops in shift or capture, so scanning
       them leaves the clear path's faults untestable.
     - The flops are scanned, so their D logic and Q stems are tested. The
       faults that stay untestable, from each flop's Q branch to its mux, are
       counted and listed in ``signoff/pending``. The select stays on
       ``test_mode``, because an asynchronous reset must be held from a pin
       during shift and capture.
     - ``make report-reset-mux-faults``
   * - R24
     - minor
     - The locked role-change run asserts that the role register loads four
       ring clocks after the SPI write. A clock gate with a registered enable
       would load it one clock later, and the run would fail.
     - Every clock gate's enable is the register group's existing load
       condition, computed in the same clock, and the registers keep that
       condition in their own logic. No register loads in a different clock
       than in 1.2. A measure that would need a registered enable is left
       out.
     - ``+test=rolechange`` and the other runs of the locked testbench on the
       2.0 RTL and netlists; the equivalence proof of each measure against
       the RTL before it
   * - R25
     - serious
     - The goal of 62.7 mW is release 1.2's 79.175 mW less the 16.49 mW
       estimate, but the gates go onto the folded RTL, whose first layout
       drew 80.085 mW (run 031). With every estimate met, the first gated
       layout lands near 63.6 mW and fails its own ``power_mw`` goal by
       0.9 mW.
     - The goal stays 1.2's figure less the sum of the estimates, as the
       release plan defines it, and no estimate was changed after a layout.
       The first gated layout drew 62.245 mW (run 032), 0.455 mW under the
       goal, because the gates also took 4,206 sinks off the upper levels
       of the free tree, which the estimate does not count.
     - ``power_mw`` goal, runs 032 and 033
   * - R26
     - minor
     - ``make gate-duty`` credits each stopped flop with 0.9 uW of leaf
       buffer power, about 3.7 mW of the 16.49 mW at the table's duties, and
       charges each gate only its own 3 uW. The 140 gate clock pins stay on
       the free tree, the tree built below each gate runs at its enable's
       duty, and the delay that balances the gates' insertion against the
       free sinks is new. None of these is counted, so the tree part of the
       saving is an upper bound.
     - The specification gives the measured split beside the estimate. The
       registers fell from 20.415 to 7.121 mW, the clock tree from 9.495
       to 4.797 mW, and the gates rose from 0.074 to 0.245 mW (runs 031 and
       032). The tree fell by 4.70 mW against the 3.7 mW credited, since
       its upper levels shrank as well.
     - breakdown of run 032 against run 031
   * - R27
     - minor
     - Every gated register keeps its own load condition, so a gate stuck
       open changes nothing in capture. The stuck-at-1 faults on each new
       gate's GATE and SCE pins (280 for the 140 gates) are redundant and
       cannot be detected by scan. The connection table's gates of 1.2 do
       not have this, because their flops load on the gated clock alone.
       Modes and scan lists only the 10 faults at the reset muxes as
       untestable.
     - The gates' redundant faults are counted on the final netlist (280 at
       140 gates) and listed with their reason beside the reset-mux faults
       in ``signoff/pending``. The own load condition stays, since the
       function must not depend on the gate.
     - ``make report-gate-faults``
   * - R28
     - minor
     - The clock gates rewrote the registers of the TDM frame counter and the
       event counters, and the mutant check's draw moved onto two of them.
       Mutant 4 holds ``bclk_fall`` at 1 inside the frame counter, which its
       gate already clocks only at ``bclk_fall``. Mutant 19 changes counter
       23's increment, whose event is tied low in ``rnc_core``, so the
       counter loads only on a clear. Neither changes an output in
       functional mode, but the check's proof left both undecided, and the
       draw caught 25 of 30 against a bar of 26.
     - Mutant 4 is proved equivalent from chip reset with ``scan_en`` low by
       the equivalence checker, and mutant 19 is argued here. The design and
       the draw stay as they are. The shortfall of one was first listed as a
       tool item, which did not hold: the fifth survivor, mutant 29, changes
       the outputs, and the testbench had no run that could catch it (R29).
     - ``make equiv-mutants``; ``make check-multicycle-bad``
   * - R29
     - major
     - No testbench run applied a datapath reset while the TDM and MII
       receive outputs carried data, so the clear at the launch edges that
       2.0 folded into the RTL was checked only by the probe, which forces
       the reset bit. With the TDM clear's mux select inverted (mutant 29),
       the outputs clear at the ring clock of the reset, away from the
       falling ``tdm_bclk`` edge, and all eleven runs pass. The probe also
       reached only four of the eight ring clocks of a TDM bit.
     - The ``dpreset`` run writes the datapath reset over SPI at each of the
       eight ring clocks after a falling ``tdm_bclk`` edge, while every TDM
       output carries data and a ring frame leaves on MII, and lets the
       bench's clock-phase assertions judge each clear. It fails with
       mutant 29 and with the output flops cleared directly. Its checked
       frames are over 256 bytes, which also catches control mutant 98 (the
       ring packet receiver's length high byte).
     - ``+test=dpreset``; ``make bench-dpreset-bad``;
       ``make check-dpreset-phases``

The clock-gate measures were reviewed in one round after their RTL was
written. Every enable of the 140 gates was checked against its group's load
conditions in the RTL before the gates (0fff53b). Each is combinational in
the same clock, every register keeps its own condition, and no register
misses a load or loads in a different clock than in 1.2. The one superset is
the retire term at the write queues' last entry, which reloads its own value.
No enable is taken from an SRAM output, since the read data gates use the
registered read flag. Every gate is clocked by the ring clock, and the only
enable that depends on its own group, the clear sequencer's, is opened again
by the asynchronous chip reset. The gated flops keep their asynchronous
resets, and every synchronous clear (frame release, counter clear, frame and
message start) is part of its gate's enable. In shift every gate is open and
the shift constraints time the chains that way. In capture the latch holds
through the rise of ``scan_en`` inside the capture pulse, so the capture
checks see no extra edge. The 3.2 uW per running flop holds, because the
same 4,206 flops drew 13.73 mW (3.27 uW each) in run 031's sign-off power.
The duty is taken over the workload window and idle savings are kept out of
the goal. Every run of the locked testbench passes on the gated RTL.

R29 came later, from the survivors of the mutant check on the laid-out
release 2.0 (runs 033 and 035), and its run was added after the power
measures landed.

Release 3.0
-----------

The plan for release 3.0, which removes the hold paths behind the power
plan's gates, the test-mode muxes of the output clears and counters 21 to
23, and lays the smaller netlist out on a smaller die, was reviewed in one
round against the requirements and the released 2.0. R34 came later, from
the first 3.0 sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R30
     - serious
     - The proof against 2.0's RTL run like the fold, from any power-up
       state, fails on a correct chip: a 3.0 state with ``out_rst_q`` low
       and ``mii_rx_dv`` high keeps the pins until the next launch edge,
       which no 2.0 state matches, since 2.0's clear acts at once.
     - The proof against 2.0 starts from chip reset held for eight clocks,
       which also settles the gate latches. The proof against 3.0's own RTL
       stays as it is.
     - ``make equiv-release``, undecided and listed in ``signoff/pending``
       (run 045); ``make equiv-release-bad``; ``make equiv``
   * - R31
     - minor
     - The MAC address gate opens on a write to either half, and each half
       keeps its own write condition. The control transmitter's word gate
       is the same. A stuck-open gate there changes nothing, so its faults
       stay redundant.
     - Each MAC half, each of the three message words and each TDM port's
       sink word and read request has a gate of its own. What remains is
       counted on the final netlist and listed.
     - ``make report-gate-faults``
   * - R32
     - minor
     - The multicycle and datapath reset bad cases patch ``u_out_rst_mux``
       and the output-clear blocks that 3.0 deletes. A patch that cannot
       apply makes its check report that it could not run.
     - The bad inputs are cut again on the synchronous clear: the MII
       outputs one clock late, the TDM outputs cleared by the raw datapath
       reset, and both cleared on their reset pins. Mutant 4's patch is
       retired with a note, since its line is gone.
     - ``make check-multicycle-bad``; ``make bench-dpreset-bad``;
       ``make equiv-mutants``
   * - R33
     - minor
     - A power goal at or below 2.0's 62.602 mW has no margin, since two
       2.0 layouts a few microns apart moved the figure by 0.36 mW.
     - The goal stays at 62.7 mW and the measured figure is reported
       against 62.602 mW.
     - sign-off goals
   * - R34
     - major
     - Without their hold paths, registers fed by a shared or streaming
       source see it on their data pins in every clock. The first 3.0 layout
       drew 63.68 mW at the workload, over the goal. The registers' own
       power rose by 1.1 mW, most of it in the write queues' entries, whose
       push fields are shared by all eight, and in the ring packet
       receivers' length, CRC and buffer registers, which see every ring
       byte.
     - Each queue entry takes the push fields only with its own write, and
       the receivers take a ring byte only while a frame is parsed. An entry
       that is not written takes zero into its address, so a gate stuck open
       still shows in capture and no gate's fault becomes redundant. The
       power check gives 61.742 mW on that layout.
     - sign-off goals

Release 3.1
-----------

The plan for release 3.1, which completes the 3.0 hand-off with a proof
chain against 2.0, two bench runs, transition limits and the disposition of
the SRAM markers on 3.0's RTL and outline, was reviewed in one round against
the requirements and the released 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R35
     - serious
     - The host narrows its events from 24 to 20 bits and does not build
       counters 21 to 23. Their 2.0 values are 0 only because 2.0's core
       ties events 20 to 23 low, so a paired or free-input proof of the
       host ends unmatched or different. The MAC address halves and the
       control receivers' queue go from one gate to several and cannot
       pair, and a literal comparison of the wiring fails on the narrowed
       events and the removed ``test_mode`` pins.
     - Every changed unit is listed with the class of its change. The host
       is proved whole with 2.0's events 20 to 23 held low, the split-gate
       units with free registers from reset, and the top with the units as
       compared blocks and a port map. A paired unit and the wiring get a
       bad input each.
     - ``make equiv-chain``; ``doc/proof_chain.rst``
   * - R36
     - serious
     - A unit proof started from the datapath reset alone begins with
       ``out_rst_q`` low and ``mii_rx_dv`` high (R30). With ``scan_en``
       free, 3.0's gates open on registers without hold paths and the
       mapper's bit counter counts every clock, and a free 2.0
       ``test_mode`` routes ``rst_n`` to the output reset pins. Each ends
       different on correct RTL.
     - The chip and datapath resets are asserted together for eight
       clocks, ``scan_en`` and 2.0's ``test_mode`` are held low and only
       the functional inputs are free. Each good case must end equivalent
       before its bad input counts.
     - ``make equiv-chain-outputs``; ``make equiv-chain-outputs-bad``
   * - R37
     - serious
     - A clock-path transition limit near 0.25 ns applies to the forwarded
       ring clock pads (about 2.1 ns at the slow corner into 5 pF) and to
       the ``ring_clk`` pad's core-side pin (0.21 to 0.32 ns), which no
       repair can change, so the clock-slew check fails on every layout.
     - The limit applies to the core tree, pad pins are judged against the
       pads' Liberty limit, and the first trunk buffer stands at the
       ``ring_clk`` pad.
     - ``make check-transitions``; ``make check-transitions-bad`` (``make
       check-clock-slew`` in release 3.1)
   * - R38
     - serious
     - The floorplan sizes the core from the synthesized area on every run.
       About 0.9% more cells from buffering for a new limit add a row, the
       die grows to 2725.60 um square, above the 7,410,591 um2 goal, and
       every pad coordinate moves.
     - The core side is fixed at 3.0's 1962.24 um. Synthesis keeps 3.0's
       constraints unless a limit is missed after placement, and a changed
       layout is recorded again with spares, views and the mask layers it
       changes.
     - sign-off goals; ``make check-pinout``
   * - R39
     - serious
     - With the run file out of the lock, a check that admits added items
       anywhere passes an added process that ends every run after 2,000
       clocks or clears the error count. That weakens all twelve runs,
       including the clock-phase assertions that stand in for the proof.
     - The check admits only new run items (a task and an ``initial``
       block guarded by the new run's name, with the name appended) and
       fails any other added process, macro or declaration. The file
       returns to the lock, with fourteen runs, at the 3.1 release.
     - ``make check-tb-tests``; ``make check-tb-tests-bad``

Release 3.2
-----------

The plan for release 3.2, which holds the core's data pins to 1.0 ns on a new
layout and brings the whole bench into the sign-off's twelve runs on 3.1's
RTL and outline, was reviewed in one round against the requirements and the
released 3.1 implementation, its bench, flow stages and released builds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R40
     - serious
     - ``test_tdmlanes`` and ``test_ctlcount`` begin with ``bring_up``,
       which resets the chip but not the bench's model. Appended after
       ``stream``, the model keeps stream's entries while the chip's reset
       sets relay and bypass. After ``ctrl`` the message tally enters at
       1/1 ("control messages sent 3/3, expected 2/2"). Both folded runs
       fail on correct RTL (2,039 and 366 errors).
     - Each appended body starts from ``restart_run``, which holds the chip
       in reset, starts a fresh model, returns the generators, monitors
       and TDM window to their start and clears the run's tallies, keeping
       the error count. The test-file check admits only that restart, the
       two calls and the three tasks, after ``stream`` and ``ctrl``.
     - ``+test=stream`` and ``+test=ctrl`` in both simulators and on the
       routed netlist; ``make check-tb-tests``; ``make check-tb-tests-bad``
   * - R41
     - serious
     - The bad inputs ran ``+test=tdmlanes`` and ``+test=ctlcount`` with
       an expected failure. Once those names leave the run list, the bench
       fails with "unknown run", and the bad input passes whatever the
       folded bodies check.
     - The bad inputs run ``stream`` with the lane 3 patch and ``ctrl``
       with mutant 28, and each must fail with the body's own message:
       the five lane 3 positions of the partial words, and
       ``COUNT[18] = 1, expected 0 to 0``.
     - ``make bench-tdmlanes-bad``; ``make bench-ctlcount-bad``
   * - R42
     - serious
     - The released builds extract 185ea65 without a repository. Its
       ``make signoff`` runs the proof chain, which reads 2.0's RTL from
       the repository by ``git archive 25d3e41 rtl`` in the chain and in
       every output unit proof, so the chain fails, and that failure is no
       row of the commit's pending list.
     - A commit whose sign-off reads the repository is built in a detached
       worktree, and the judge fails a folder that is no worktree of its
       commit or cannot read 25d3e41's RTL, with a bad input of an
       extracted folder.
     - ``make released-builds`` with 185ea65
   * - R43
     - minor
     - The transition check skipped every pin of a pad cell, and sign-off
       holds the pads' core-side pins only to 2.0 ns and their Liberty
       limits (1.2 ns out of an input pad, 2.5 ns into an output pad), so
       a core-side output pad pin at 1.8 ns passed both.
     - ``make check-transitions`` holds the pads' core-side pins to the
       tighter of their Liberty limit and 1.0 ns, leaves out only the
       board-side pins and the bond pads, and fails on a pin it cannot
       place in a class. Loaded core and pad pins are its bad inputs.
     - ``make check-transitions``; ``make check-transitions-bad``
   * - R44
     - minor
     - The placement repair reads ``constraints/func.sdc``, which synthesis
       and sign-off also read, and only the tree and routing stages read
       the layout's file. A limit put only there leaves placement at the
       kit's 2.5074 ns, and one put in the mode file changes synthesis.
       Nothing showed that a design limit leaves the tree's aim at 84 ps.
     - The limit stands in ``constraints/layout_limits.sdc``, which the
       placement repair reads and the later stages read once the tree is
       built. A trial with 3.0's placement gave 3.0's tree exactly, and
       synthesis gave 3.0's netlist byte for byte.
     - run 055
