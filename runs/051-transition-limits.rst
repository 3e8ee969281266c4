051 Transition limits on the core
=================================

Release 3.0's constraints set no transition limit, so repair and sign-off
worked to the kit's 2.5074 ns and ``make check-clock-slew`` skipped. This run
set a clock-path and a data limit, measured release 3.0's layout against them
and made the check measure them. The build started from a copy of the main
3.0 build, and everything ran with ``THREADS=4``.

Limits
------

The derivation is in *Easelo-RNC specification*, section Transition limits.

- Clock pins of the core: 0.22 ns. The sign-off's bar is 150 ps at the
  typical corner. Over the clock cells' table points with an input transition
  up to 0.33 ns and a typical output transition of 50 to 200 ps, the slow
  transition is 1.48 to 1.65 times the typical one, and 1.48 x 150 ps is
  222 ps.
- Every other core pin: 2.0 ns, a fifth of the period, inside the cells'
  characterized range (0.0186 to 2.5074 ns). It must stay above the 1.56 ns
  that the outputs' bond pads see on the board net, since sign-off judges them
  against any design or data-path limit and cannot except them (a bond pad is
  no pad cell, so ``[[timing.macro_pin]]`` cannot name it).
- Pad pins keep the pads' own Liberty limits. The 35 output pad pins that face
  the 5 pF board load (2.08 ns at slow against their own 1.2 ns) stay listed
  under ``[[timing.macro_pin]]``, which leaves their slew unjudged. No new
  exception was needed.

The limits stand in ``constraints/transitions.sdc``, which each sign-off
mode and the check add.

Release 3.0's layout against the limits
---------------------------------------

``make check-clock-slew`` read the final DEF with the sign-off run's
parasitics, in each mode at each corner, in 11 s. Every run passed::

    CHECK clock_slew func slow_1p08V_125C PASS clock 0.201 ns at clkbuf_3_3_0_clock_trunk_net_7/A (limit 0.220, 0 of 10524 pins over), data 1.774 ns at u_core.u_packet.u_ring_rx_r.u_length_high_gate.u_cell/GATE (limit 2.000, 0 of 112966 pins over)

======================  ==================  ==================  =============
mode, corner            worst clock pin     worst data pin      pins over
======================  ==================  ==================  =============
func, slow              0.201 ns            1.774 ns            0 and 0
shift, slow             0.201 ns            1.774 ns            0 and 0
capture, slow           0.201 ns            1.774 ns            0 and 0
each mode, typical      0.148 ns            1.031 ns            0 and 0
each mode, fast         0.113 ns            0.586 ns            0 and 0
======================  ==================  ==================  =============

At the slow corner the register clock pins reach 0.098 ns, the SRAM clock
pins 0.090 ns and the clock gates' clock pins 0.158 ns. The slowest clock
pins are tree buffer inputs. The slowest data pins are the enable of
``u_length_high_gate`` and the other load of ``_19348_`` (a ``sg13g2_nor3_1``),
and 21 data pins lie above 1.5 ns. ``make check-clock-slew-bad`` failed on
both bad inputs, a clock limit of 0.15 ns (57 clock pins over) and a data
limit of 1.5 ns (21 data pins over).

The first trunk buffer stands at the core corner next to the ``ring_clk``
pad, (380.16, 381.78) against the pad's core pin at (320.0, 362.9), with
91 um of wire between them. The pad drives 23.6 fF (7.7 fF of wire and
15.9 fF of the buffer's input) and its core pin switches in 0.204 ns at
slow, close to its tables' 0.208 ns at their smallest load of 24 fF. The
buffer's input sees 0.153 ns. The tree stage was left as it is.

Sign-off with the limits
------------------------

``signoff run signoff/easelo_rnc.toml --only slack,electrical,clocks,sdc
-D build=build/flow --out build/so_timing -j 4`` took 179 s::

    PASS  electrical   28 of 28 items passed, 101 s
            note: 35 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    PASS  slack        57 of 57 items passed, 101 s
    PASS  clocks       18 of 18 items passed, 177 s
    PASS  sdc          30 of 30 items passed, 177 s
    figures: period_ns=10 setup_slack_ns=1.3684 hold_slack_ns=0.074928
    SIGNOFF PARTIAL easelo_rnc (not signed off): 4 passed

The timer's slew report lists only the 35 board pins, at their own 1.2 ns.
The clock slew at typical is 63.652 ps against 150 ps, as in run 044. The
sign-off timer ignores the clock-path limit once the clocks are propagated:
with a trial limit of 0.05 ns it listed no clock pin, so the check is what
holds the tree to 0.22 ns. The early run on the stitched placement passed
(exceptions, constrained and sdc, 38 s), and so did ``make ci-flow``.

The layout keeps 3.0's constraints
-----------------------------------

The first try put the limits into the clock and board constraint files, so
that synthesis and every layout stage read them. Synthesis gave the same
netlist, but the layout changed:

=====================================  ==============  ==============
figure                                 3.0             limits read
=====================================  ==============  ==============
tree aim at the registers              83.6 ps         167.2 ps
tree buffers                           1,438           1,565
largest slew at a register (tree)      100.4 ps        157.5 ps
placement repair: slew violations      15              19
placement repair: buffers              460             491
final DEF (MD5)                        c0b7adf2...     5b7bc572...
=====================================  ==============  ==============

The tree builder takes a clock-path limit as its aim, and 0.22 ns doubles
its aim, while the placement repair acts on its own estimates. Release 3.0's
layout meets both limits, so we keep its constraints in synthesis and the
layout. Sign-off and the check add the limits, and a layout that misses one
takes them into the layout's constraints.

Sums
----

A rebuild of the copied 3.0 build with every stamp removed gave the same
final DEF at four threads in 72 s, so the flow is repeatable here. With this
branch's changes (the set core side and the limits file) ``make`` rebuilt
every stage from synthesis to the final DEF in 72 s:

===============================  ==========================================
file                             sum, this build and 3.0 (run 045's clone)
===============================  ==========================================
synthesized netlist (MD5)        e8db55d61accd5ff6d095710d6d03b5f, 24,213
                                 cells, as 3.0's
floorplan DEF (MD5)              2c54b7baec495f477b50dd21800a86ad, written
                                 from each floorplan database
final DEF (SHA-256)              b0d86cebdb8d7fcc86d18cbe665044e1
                                 8960c8060e9c644a42f3b1c60a4faca1
final netlist (MD5)              77f1d2fdd4b06903ae1bca6ac1385e5a
===============================  ==========================================

The GDS stage's inputs are unchanged, so no mask layer changes. The
floorplan log gives the set side and the one that 53% would give::

    FLOORPLAN core 1962.24, sized for 53% 1958.95, pad floor 1880.00 (25 pads of 80.0 um)

Not checked
-----------

- No whole sign-off or ``make signoff`` ran. Power, IR, DRC, LVS and the
  goals were not measured again, since the layout and GDS inputs are 3.0's.
- The GDS was not streamed again. Only its stamp was compared.
- ``make views`` was not run. The hand-off SDC that it writes from each mode
  does not carry the transition limits.
- The layout's own repair never reads the limits, so a later layout is held
  to them by sign-off and the check alone until a miss brings them in.
