022 Record items
================

Two items of the release 1.0 record rested on reasoning alone: the output
multicycle paths of the capture constraints, and the unit bench behind
findings M2 and M3 of *Easelo-RNC design review*, section After the freeze.
Each now has a check in the repository, outside CI. The capture checks ran
on the release 1.0 layout as run 019 built it (commit fb7fb31), with the
parasitics of that run's sign-off, and the unit bench on the frozen RTL.

Capture multicycle paths
------------------------

``constraints/capture.sdc`` gives every path to the test outputs five ring
clock periods for setup (``-setup 5``) and keeps hold at the capture edge
(``-hold 4``). The written reason is that the tester strobes the outputs
before the capture pulse and next in the first shift cycle. The test
outputs of the test constraints are ``us_txd``, ``ds_txd``, ``spi_miso``,
``irq_n``, ``wake_out``, ``tdm_fsync``, ``tdm_dout``, ``mii_rxd``,
``mii_rx_dv`` and ``mii_rx_er``. In test mode ``ds_txd[i]`` is the end of
scan chain i through ``rnc_test_mux`` in ``u_tx_fwd``, ``us_txd`` is the same
mux in ``u_tx_ret`` with its test input tied low, ``mii_rx_er`` is tied low,
and the rest come from their functional registers. The claim therefore holds
if every output is launched only by a rising ``ring_clk`` edge and the first
strobe after the capture edge comes later than the slowest output.

Two checks in ``tests/capture.mk`` test this:

- ``check-capture`` simulates the routed netlist from an unknown start with
  the kit's cell models and no cell delays (``scripts/check_capture.py``,
  bench ``tests/capture/capture_tb.sv``). It runs 64 capture cycles at the
  tester's timing, each after a full chain load of 890 shift clocks at
  50 ns. ``scan_en`` falls 10 ns after the last shift edge, the capture
  pulse comes 50 ns after that edge, every input takes random values 2 ns
  and again 20 ns after the capture edge, and the first shift edge follows
  50 ns after it. The bench asserts that every change of a test output
  falls in the time step of a rising ``ring_clk`` edge, and that each output
  still holds the capture edge's value at the first shift cycle's strobe
  (40 ns) and at 48 ns.
- ``check-capture-timing`` times the same paths in the capture constraints
  on the routed DEF at the slow and fast corners
  (``scripts/check_capture_timing.tcl``). No path may start at an input pin
  or away from a rising ``ring_clk`` edge, and the latest arrival must come
  before the strobe at 40 ns.

::

  CAPTURE_OUTPUTS routed PASS: 64 captures, 171 output changes on 15 outputs, all at the capture edge and held to the first shift strobe
  CAPTURE_PATHS slow_1p08V_125C: 21 outputs timed, no path to 9 (us_txd[7] ... us_txd[0] mii_rx_er); 66 paths, 66 from a rising ring_clk edge, 0 from an input pin
  CHECK capture_timing slow_1p08V_125C PASS: latest 10.734 ns at ds_txd[6], 29.266 ns ahead of the strobe at 40.0 ns; earliest 5.837 ns at mii_rx_dv
  CHECK capture_timing fast_1p32V_m40C PASS: latest 4.403 ns at ds_txd[6], 35.597 ns ahead of the strobe at 40.0 ns; earliest 2.283 ns at mii_rx_dv

What is exactly true:

- Every test output changes only at a rising ``ring_clk`` edge. The bench saw
  no change away from one, and the timer finds 66 paths to the outputs, all
  from registers on the rising edge, none from an input pin. The eight
  ``us_txd`` and ``mii_rx_er`` have no path and are constant in test mode.
- The strobe before the capture pulse sees the value of the last shift edge.
  The earliest change after the capture edge is 2.283 ns (fast corner), so
  keeping hold at the capture edge with a 0 ns minimum output delay is right.
- The first strobe after the capture edge comes 40 ns after it, not 50 ns.
  The output delay of the test constraints, a fifth of the period, puts the
  tester's strobe in the first shift cycle 10 ns ahead of the first shift
  edge. The constraints' five periods less the 2 ns capture output delay and
  0.3 ns of uncertainty require arrival by 47.7 ns, 7.7 ns after the strobe.
  The slowest output arrives at 10.734 ns, so the outputs are safe by
  29.3 ns. A multicycle of four periods (37.7 ns) would match the tester.
  The constraints were not changed.

In the 64 captures, 15 of the 30 outputs changed at a capture edge. The six
``ds_txd`` bits that did not change end their chains at registers with a
load enable (MII counter bits, a stream table entry, a host counter bit and
the control receiver's payload count), which held their value at every
capture of the run.
They were still watched through every shift and capture. The bench puts the
capture pulse one shift period after the last shift edge, as the shift
constraints time the strobe before the pulse.

Unit bench of run 016
---------------------

The bench of run 016 was kept in a build folder outside the repository.
It is now ``tests/units/ctrl_direction_tb.sv``, with the same stimulus and
counters, names written out and its debug trace dropped. Three checks were
added: the longest host request stays within the arbiter's six clocks, a
host held off never meets a second queue entry, and every receive write
takes the oldest entry pushed into the write queue. Mutants 92 and 99 are
patches in ``tests/units/``, each applied to a copy of the RTL.
``make unit-ctrl-direction`` (``tests/units.mk``) builds the original and
both mutants in the simulator in two states, since the control buffer
starts unwritten, and runs each with the host free and held off 50 clocks
after a send, at seeds 3 and 7, for 4,000,000 clocks a run.

Built with Verilator 5.046, the simulator of run 016, outside the target,
the committed bench gives run 016's figures exactly: second entries in 18, 27,
0 and 0 clocks for the original and 24, 34, 0 and 0 for mutant 92, 239 and
212 forced grants with the host held off, a longest host request of 6
clocks, and 90,963 reads past the last word in 34,860 messages. Our
simulator draws other random sequences, so the target's counts differ a
little:

==========  ========  ====  ============  ============  ==========  ============  ======
Design      Host      Seed  Second entry  Longest host  Reads past  Order errors  Bench
                            (clocks)      request       last word
==========  ========  ====  ============  ============  ==========  ============  ======
original    free      3     23            6             0           0             PASS
original    free      7     27            6             0           0             PASS
original    held off  3     0             6             0           0             PASS
original    held off  7     0             6             0           0             PASS
mutant 92   free      3     35            6             91,188      0             PASS
mutant 92   free      7     23            6             92,955      0             PASS
mutant 92   held off  3     0             6             112,184     0             PASS
mutant 92   held off  7     0             6             112,923     0             PASS
mutant 99   free      3     23            6             0           23            FAIL
mutant 99   free      7     27            6             0           27            FAIL
mutant 99   held off  3     0             6             0           0             PASS
mutant 99   held off  7     0             6             0           0             PASS
==========  ========  ====  ============  ============  ==========  ============  ======

::

  UNIT_CTRL_DIRECTION PASS: 12 runs of 2 seeds as expected: the original passes, mutant 92 passes with reads past the last word, mutant 99 fails only with the host free

The table agrees with run 016 and with M2 and M3. Mutant 92 reads 2.6 words
a message past the last word and changes no bound. Mutant 99 puts one
receive write out of order for each clock with a second entry, and there
are none while the host is held off. Every second entry of the original
came with a host request two to four clocks after the send pulse.

Bad inputs
----------

Each check was seen to fail on its bad inputs, run by the ``-bad`` targets:

===========================  ================================================  ===================================
Target                       Bad input                                         Result
===========================  ================================================  ===================================
check-capture-bad            ``ds_txd[3]``'s scan mux fed from ``us_rxd[1]``   28,594 changes away from an edge,
                             (``tests/cases/capture/``)                        65 in a capture window, FAIL
check-capture-bad            a second ``ring_clk`` pulse 10 ns after the       1,330 outputs differ at the
                             capture edge                                      strobe, FAIL
check-capture-timing-bad     strobe at 5 ns                                    ``ds_txd[6]`` at 10.734 ns, FAIL
check-capture-timing-bad     ``test_mode`` left free                           96 paths from an input pin, FAIL
unit-ctrl-direction          mutant 99, host free                              23 and 27 writes out of order, FAIL
===========================  ================================================  ===================================

Commands and times
------------------

On the release build, with this run's own output folder::

  make -f Makefile -f tests/capture.mk -f tests/units.mk BUILD=<release build>/flow \
    CLOCK_SPEF_DIR=<release build>/signoff/easelo_rnc/parasitics CHECKS_OUT=<out>/checks UNITS_OUT=<out>/units TARGET

=========================  ========  ====
Target                     Time (s)  Exit
=========================  ========  ====
check-capture              44        0
check-capture-bad          88        0
check-capture-timing       43        0
check-capture-timing-bad   47        0
unit-ctrl-direction        43        0
=========================  ========  ====

What stays open
---------------

- The capture multicycle of five periods is 7.7 ns looser than the
  tester's strobe in the first shift cycle. Four periods would match it.
- The hold false path at ``constraints/crossings.sdc`` line 38 still rests
  on its written reason.
- The simulation sees only the states of its 64 random captures and no
  cell delays. The statement for every path rests on the timing check.
- The arguments for mutants 6, 29, 91 and 100 are still not simulated.
