009 First route to the final DEF
================================

Global route on Metal2 to Metal5, with adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, ended with 144 tracks over the adjusted capacity on
100 gcell edges, all with free tracks left. Detailed route then closed every
signal net in 13 s. Fourteen markers stayed, all on ``TopVia1`` of VSS at the
west and east edges of ``u_strm_ret``:

::

  [WARNING DRT-9910] 14 violations are left after 4 rounds; this layout does not close.
  violation type: Minimum Cut   srcs: net:VSS   bbox = (872.6700, 2195.9700) - (873.0900, 2196.3900) on Layer TopVia1

They are vias of the power grid stage between the SRAM grid's Metal5 straps
and a TopMetal1 strap that overlaps the macro's edge; routing did not make
them. They are listed as open.

On the routed design with extracted parasitics, the ECO stage found the TDM
inputs short of setup:

::

  ECO before: setup -2.057 hold 0.015 antennas 0
  ECO after: setup -1.663 hold 0.068 antennas 0
  u_core.u_stream.input_shift[16]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)   83.69   85.36   -1.66 (VIOLATED)

The input pad alone takes 1.8 ns from the board driver into its 1.8 pF and
2.5 ns through the pad at a 2.3 ns slew, and ``tdm_bclk`` leaves through an
output pad 3.4 ns after its divider. With 40% of the bit period for the
codec and four ring clocks to the sampling edge, less than 2 ns is left for
the two pads. The first run had also asked hold at 0 ns against ``ring_clk``
on every test input, and the hold repair on ``tdm_din`` took that setup
(-3.27 ns). The tester inputs now change 2 ns after the edge, as the test
constraints state, and the miss is down to the pads.

==================================  ===========  ===========
Figure                              First route  Tester at 2 ns
==================================  ===========  ===========
global route overflow (adjusted)    150 tracks   144 tracks
router markers left                 14           14
worst setup, extracted, slow        -3.27 ns     -1.66 ns
worst hold, extracted               -0.43 ns     +0.07 ns
antenna violations                  0            0
==================================  ===========  ===========
