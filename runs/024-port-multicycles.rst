024 Port multicycles
====================

The MII and TDM ports run on clocks that the divider makes from ``ring_clk``
and that leave the chip on their own pads: ``mii_tx_clk`` and ``mii_rx_clk``
(one flop, ``ring_clk`` / 4) and ``tdm_bclk`` (``ring_clk`` / 8). The port
constraints give every path between ``ring_clk`` and these clocks four ring
clocks for setup and keep hold at the launching edge, and the crossing
constraints drop hold into the synchronizers' first stages. Nine exceptions
rested on their written reasons. Each now has a check in
``tests/multicycle.mk``. All ran on the release 1.0 layout as run 019 built it
(commit fb7fb31), with the parasitics of that run's sign-off.

Claims
------

==========================  =========================================================================
Exception                   Claim of the written reason
==========================  =========================================================================
``mii_ports.sdc:9``         The host launches after a rising ``mii_tx_clk`` edge, and the registers
                            that take ``mii_txd``, ``mii_tx_en`` and ``mii_tx_er`` load only at the
                            ring clock edge of the next rising edge, four ring clocks later.
``mii_ports.sdc:11``        Hold is checked at the ring clock edge of the launching MII edge.
``mii_ports.sdc:21``        ``mii_rxd``, ``mii_rx_dv`` and ``mii_rx_er`` change only at the ring clock
                            edge where ``mii_rx_clk`` rises, and hold for the four ring clocks until
                            the host samples them at the next rising edge.
``mii_ports.sdc:23``        Hold is checked at the MII edge that launches the outputs.
``tdm_ports.sdc:9``         The codec launches at a falling ``tdm_bclk`` edge, and the registers that
                            take ``tdm_din`` load only at the ring clock edge of the next rising
                            edge, four ring clocks later.
``tdm_ports.sdc:11``        Hold is checked against the ring clock edge of the launching falling edge.
``tdm_ports.sdc:21``        ``tdm_dout`` and ``tdm_fsync`` change only at the ring clock edge of a
                            falling ``tdm_bclk`` edge, and the codec samples them four ring clocks
                            later.
``tdm_ports.sdc:23``        Hold is checked at the falling edge that launches the outputs.
``crossings.sdc:38``        Every pin that the line names belongs to a synchronizer's first stage,
                            which samples a value from another clock, so its hold check has no
                            meaning.
==========================  =========================================================================

In the RTL the divider counts ``div_cnt`` at every edge, and both MII clocks
are one flop that follows ``div_cnt[1]``. The MII samplers and output
registers load on ``mii_rise`` (``div_cnt[1:0] == 1``), which is the edge where
that flop rises. The TDM input shift registers load on ``bclk_rise``
(``div_cnt == 3``) and the TDM output registers on ``bclk_fall``
(``div_cnt == 7``), the edges where the bit clock flop rises and falls.

Checks
------

``check-multicycle-rtl`` and ``check-multicycle-routed`` run the chip
testbench with a monitor bound into ``easelo_rnc``
(``tests/multicycle/port_monitor.sv``, ``scripts/check_multicycle_ports.py``).
The RTL runs all ten runs of the bench in the chip bench's simulator setting,
and the routed netlist runs ``packet`` and ``stream`` from an unknown state
with the kit's cell models. The monitor watches the pins and the sampler
registers (``txd_q``, ``tx_en_q``, ``tx_er_q`` and bit 0 of each
``input_shift``), by their RTL names or by the nets of their Q pins in the
netlist. At every ring clock edge it asserts:

- both MII clocks are equal, rise every fourth edge and stay high for two,
  and ``tdm_bclk`` rises every eighth edge and falls four edges later;
- a sampler takes its pin at the edge where its clock rises and keeps its
  value at every other edge, counted while the datapath is out of reset;
- the MII outputs change only in the time step of an edge where
  ``mii_rx_clk`` rises, and the TDM outputs only in that of an edge where
  ``tdm_bclk`` falls, counted through datapath resets as well.

The bench's host drives the MII pins 5 ns after the rising edge and its codec
drives ``tdm_din`` 1 ns after the falling edge, so a sampler faces a changed
pin at three edges before it loads. The monitor counts those holds; a check
whose claim was not exercised fails.

``check-multicycle-ports`` times the port paths on the routed DEF at the slow
and fast corners (``scripts/check_port_timing.tcl``). The input paths must end
at exactly the six MII and four TDM samplers that the monitor watches, the
output paths must start at rising ``ring_clk`` edges, setup must span 40 ns
from the launching edge and hold must sit at it. The same paths are then timed
against a clock that starts at the driver of each clock's own pad, with the
port delays of *Easelo-RNC interface*, section Port timing, and every slack
must be positive there.

``check-multicycle-sync`` reads the functional constraints with line 38 of
``crossings.sdc`` left out and evaluates the line's own pin list
(``scripts/check_sync_hold.tcl``). Each pin must be the data input of a first
stage that feeds one second stage in its own clock, fed only from another
clock, a pin that *Easelo-RNC interface*, section Ports, calls asynchronous
(``us_sd``, ``ds_sd``, ``rst_n``) or a constant. Any other pin passes only where no hold or removal
check in its own clock ends.

Results
-------

::

  CHECK multicycle_ports rtl PASS: 10 runs; bench relay PASS, lastnode PASS, master PASS, lock PASS, stream PASS, packet PASS, ctrl PASS, spi PASS, resets PASS, workload PASS
  CHECK multicycle_ports routed PASS: 2 runs; bench packet PASS, stream PASS
  CHECK port_timing slow_1p08V_125C mii_outputs FAIL: hold slack -1.296 ns against mii_rx_clk at its pin, 5.787 ns as constrained
  CHECK port_timing fast_1p32V_m40C mii_outputs FAIL: hold slack -0.707 ns against mii_rx_clk at its pin, 2.233 ns as constrained
  SYNC_HOLD fast_1p32V_m40C constraints/crossings.sdc:38: 9 first stages, 36 pins: 9 data inputs from another clock, an asynchronous pin or a constant; 20 other pins with no check in their own clock; 7 pins with a check in their own clock (slack without the exception 0.156 to 1.276 ns)

The RTL runs covered 818,747 ring clock edges and the routed runs 159,838.
The monitor counted:

=======  =======  =========  ==========  ======================================  =======
Design   Group    Bit loads  New values  Holds against a changed pin             Changes
=======  =======  =========  ==========  ======================================  =======
RTL      MII in   1,224,552  25,804      25,804 at each of edges 1 to 3
RTL      MII out                                                                 887
RTL      TDM in   408,156    203,952     203,794 to 203,846 at edges 5 to 7,
                                         8 at edges 2 to 4
RTL      TDM out                                                                 23,855
routed   MII in   239,766    16,772      16,772 at each of edges 1 to 3
routed   MII out                                                                 641
routed   TDM in   79,924     39,940      39,936 at each of edges 5 to 7
routed   TDM out                                                                 3,152
=======  =======  =========  ==========  ======================================  =======

Every group had no miss. Timing in the port constraints and against each
clock at its pin (setup / hold slack in ns):

===========  ==================  ===================  ===================  ===================
Interface    Slow, constrained   Slow, at the pin     Fast, constrained    Fast, at the pin
===========  ==================  ===================  ===================  ===================
MII in       14.103 / 5.734      14.103 / 5.734       18.578 / 2.321       18.578 / 2.321
MII out      16.425 / 5.787      23.518 / **-1.296**  20.663 / 2.233       23.813 / **-0.707**
TDM in       1.484 / 4.529       1.484 / 4.529        5.338 / 1.638        5.338 / 1.638
TDM out      3.979 / 2.187       4.279 / 2.237        6.111 / 0.660        6.411 / 0.710
===========  ==================  ===================  ===================  ===================

Every interface is timed with setup over 40.0 ns and hold at 0.0 ns from the
launching edge. ``mii_rx_er`` is tied low and has no path.

Per exception:

- ``mii_ports.sdc:9`` holds. The six samplers load only at the rising
  ``mii_tx_clk`` edge, and no other register takes an MII input.
- ``mii_ports.sdc:11`` holds and is exact: the samplers load at the
  launching edge itself, taking the value of the edge before.
- ``mii_ports.sdc:21`` holds for every bench run, with the limit below on
  the datapath reset.
- ``mii_ports.sdc:23`` is checked where the comment says, but not against
  the real clock. ``mii_clock.sdc`` takes the driver of the ``mii_tx_clk``
  pad as the source of ``mii_rx_clk``. The layout gives each clock pad its
  own buffer, so that driver no longer reaches the ``mii_rx_clk`` pin, the
  timer warns that ``mii_rx_clk`` has no path from its master (STA-1062), and
  the clock arrives at 0 ns. Through its own buffer and pad the rising edge
  reaches the pin 3.07 ns after the ``ring_clk`` edge at the fast corner,
  where a falling ``mii_rx_dv`` is there at 2.28 ns. The outputs can
  therefore change up to 0.7 ns (fast) and 1.3 ns (slow) before the edge
  that the host samples with, which *Easelo-RNC interface*, section Port
  timing, rules out. The constraints were not changed.
- ``tdm_ports.sdc:9`` and ``:21`` hold.
- ``tdm_ports.sdc:11`` and ``:23`` are safe and 40 ns stricter than needed.
  The timer puts the hold check at 0 ns from the launching edge, and the
  simulation shows that no TDM sampler loads at a falling edge and no TDM
  output changes at a rising one.
- ``crossings.sdc:38`` holds for its 9 data pins (``us_sd`` and ``ds_sd``,
  the tied input of the reset synchronizer, two toggles from ``spi_sck`` and
  four status and acknowledge bits from ``ring_clk``), but the line also
  names the scan and reset pins of the same flops. Five scan data pins
  have a hold check in ``ring_clk`` from their chain neighbour (0.156 to
  0.272 ns fast, 0.458 to 0.851 ns slow), and the reset pins of the request
  and refuse synchronizers have a removal check from the reset
  synchronizer (1.027 and 1.276 ns fast, 2.755 and 3.479 ns slow). All pass
  today but are removed from sign-off. A copy of the file with the line
  limited to the data pins (``name == D``,
  ``tests/multicycle/cases/first_stage_data_pins.sdc``) passes at both
  corners. The constraints were not changed.

Bad inputs
----------

``make check-multicycle-bad`` runs each case, and each failed:

===================  ==================================================  ============================================
Check                Bad input                                           Result
===================  ==================================================  ============================================
RTL monitor          MII samplers load at ``sample``, one edge late      16,772 misses in mii_inputs; bench PASS
RTL monitor          MII output registers one edge late                  641 misses in mii_outputs; bench FAIL
RTL monitor          ``bclk_rise`` at ``div_cnt == 4``                   35,124 misses in tdm_inputs; bench FAIL
RTL monitor          ``bclk_fall`` at ``div_cnt == 0``                   138 misses in tdm_outputs; bench FAIL
routed monitor       ``txd_q[0]``'s D pin tied to its pad                4,216 misses in mii_inputs; bench PASS
port timing          MII input setup at five ring clocks                 setup over 50.0 ns, hold at 10.0 ns
                                                                         (-4.266 ns), FAIL
synchronizer timing  the data-pin copy widened to both stages            nine second stages fed in their own clock,
                                                                         FAIL
===================  ==================================================  ============================================

The late MII sampler and the tied netlist pass the chip bench, whose host
cannot tell at which of the four edges its nibble was taken.

Commands and times
------------------

On the release build, with this run's own output folder::

  make -f Makefile -f tests/multicycle.mk BUILD=<release build>/flow \
    CLOCK_SPEF_DIR=<release build>/signoff/easelo_rnc/parasitics CHECKS_OUT=<out>/checks TARGET

==============================================  ========  ====
Target                                          Time (s)  Exit
==============================================  ========  ====
check-multicycle-rtl                            27        0
check-multicycle-routed                         49        0
check-multicycle-ports                          60        2
check-multicycle-sync                           50        2
check-multicycle-sync, with the data-pin copy   35        0
check-multicycle                                168       2
check-multicycle-bad                            105       0
probe-multicycle-dp-reset                       3         2
==============================================  ========  ====

The data-pin copy is given as
``SYNC_SDC=tests/multicycle/cases/first_stage_data_pins.sdc``.

What stays open
---------------

- The hold of the MII outputs fails against ``mii_rx_clk`` at its pin, and
  the constraints hide it through the source of ``mii_rx_clk``. Neither
  the constraints nor the layout were changed.
- ``crossings.sdc:38`` removes seven same-clock checks besides its data pins.
- A datapath reset clears the MII and TDM output registers through their
  reset pins at the next ring clock edge, whatever the divider's phase.
  ``probe-multicycle-dp-reset`` sets the reset bit one clock after a rising
  MII clock edge inside a frame, and ``mii_rx_dv`` falls two edges after that
  rise. The timer leaves paths through reset pins untimed (its preset and
  clear arcs are off), so no multicycle covers this, and no run of the bench resets the datapath while an output
  is high. ``mii_ports.sdc:21`` and ``tdm_ports.sdc:21`` hold only outside
  that case.
- The simulation sees the states of twelve bench runs without cell delays;
  the statement for every path rests on the timing checks.
