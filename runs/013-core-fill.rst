013 Small fill tiles in the core
================================

The second whole sign-off (run 012) failed drc only on MnFil.h, the 25%
minimum of Metal and Metal:filler in every 800 um window. The windows lie in
the logic west and north of the centre. There the router's wires leave
channels too narrow for the 2.6 to 2.8 um tiles of run 010, and Metal1 was
filled only in runs of fill cells, never inside a logic cell.

The fill now makes a second pass in the core on Metal1 to Metal4 with 1 um
squares, the size of the kit's own fill. The squares keep 0.5 um to drawn
metal (MFil.c asks for 0.42 um) and 0.5 um to the tiles placed before them.
On Metal1 this pass also goes inside the cells, clear of their drawn Metal1
and pins, of Metal1:nofill and by 1 um of TRANS. Metal5 and the top metals
are unchanged. The pass added these tiles:

==========  ============
Layer       1 um squares
==========  ============
Metal1      267,827
Metal2      143,885
Metal3      131,661
Metal4      145,850
==========  ============

We measured the windows with a KLayout session of our own on the new GDS
(800 um windows on a 400 um step from the die origin, drawn metal and fill
merged):

=======  ===========================  ===========================  =========
Layer    Worst window, run 012        Worst window, now            Highest
=======  ===========================  ===========================  =========
Metal1   (400,400) 18.3%              (400,400) 30.2%              45.2%
Metal2   (800,1200) 18.2%             (800,1200) 24.1%             52.9%
Metal3   (800,1200) 21.1%             (800,1200) 26.8%             62.5%
Metal4   (800,1200) 23.8%             (800,1200) 28.5%             59.7%
Metal5   passed                       (800,1200) 29.9%             59.5%
=======  ===========================  ===========================  =========

Every window stays under the 75% of MnFil.k.

The drc check of the sign-off command then ran alone on this GDS, with the
routed DEF and the netlists of the present layout beside it. It failed on a
single window, the one our own measure also found:

::

  FAIL  drc          3 of 4 items passed, 2025 s
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...' at (1200.00, 1600.00)
  window_bbox_um    : (800.000,1200.000) - (1600.000,2000.000)
  ratio_percent     : 24.083
  area_gap_um2      : 5869.989

M1Fil.h, M3Fil.h and M4Fil.h now pass, as do every MnFil.k maximum and the
global densities. The front-end, well and back-end decks have no marker that
counts. The back end reported only the 1,075 Pad.fR markers of the kit's
bond pad against its I/O cell, which the check notes and leaves out, so
MFil.c, MFil.a2 and the Metal1 rules pass with fill inside the cells. The
kit's extra rules were not run, as in every run on this die.

The Metal2 window at (800,1200)-(1600,2000) is still short. Trials on that
window alone, added to the present fill, gave one to two points more:
three more passes of the same squares on a raster shifted by half a pitch
(+1.1 points at 0.5 um, +2.0 points at 0.42 um), or 0.6 by 1.4 um tiles
that fit the channels between vertical wires (+2.1 points). Either would
bring the window to about 26% (5,870 um2, 0.9 points, are missing). Neither
has been through the deck yet.
