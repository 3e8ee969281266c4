018 Fill with margin in every density window
============================================

Runs 013 and 015 left one Metal2 window of the kit's 800 um rule
(M2Fil.h) at 24.08% against 25%, and two global densities within one
point of their minimum: Activ at 35.96% and GatPoly at 15.76%, as the
kit's deck printed them. This run finds what held that window down,
changes the fill, and measures every layer again on the merged GDS with
pads and seal ring. The layout is that of run 015 (``build/pnr2``): its
sealed GDS was filled by ``flow/fill.py`` into ``build/fill16``.

Cause
-----

We split the Metal2 of the window (800,1200)-(1600,2000) by where it
lies, with a KLayout session of our own on the filled GDS of run 013:

===================================================  ==================
Part of the window                                   Share of window
===================================================  ==================
SRAM outline (one 1024x32 memory)                    11.3%
Metal2 inside it (41.8% of its own area)             4.73%
drawn Metal2 in the logic, supply via stacks too     9.36%
fill, 2.8 um squares                                 4.08%
fill, 1 um squares                                   5.91%
**total**                                            **24.08%**
free, 0.5 um from drawn Metal2, outside the SRAM     39.5%
of that, in gaps at least 2.8 um wide across         20.0%
of that, in gaps 1 to 2.8 um wide across             13.8%
===================================================  ==================

The memory is denser than the window, and the supply via stacks hold
only 0.64% of it, so neither macros nor straps are the cause. The
logic has room: 39.5% of the window lies free of drawn metal, but the
fill covered only a quarter of it. The router's vertical Metal2 wires
leave channels 1 to 2.8 um wide, too narrow for the 2.8 um squares, and
the 1 um squares on their fixed 1.5 um raster land in such a channel only
where the raster happens to line up with it.

Fill design
-----------

Metal2, Metal3 and Metal4 get a third pass in the core, after the
2.8 um and 1 um squares. What is still free (0.5 um from drawn metal,
the macros and the fill already placed) is taken with its own outline
and cut by 0.5 um lanes on a 5 um grid into pieces of at most 4.5 um,
under the 5 um of MFil.a2. An opening of 1 um then drops every part
narrower than 1 um. Where the opening leaves two parts corner to corner,
they merge with a neck under 1 um or end a few nm apart; every piece
with such a width or space flaw is dropped. The pieces also keep 0.5 um
inside the core's edge, clear of the ring's tiles that come later. Each
piece is drawn in the top cell on the layer's filler datatype. The pass
follows whatever gaps the router leaves, so it depends on no coordinate
of this layout:

======  ==========
Layer   Pieces
======  ==========
Metal2  23,007
Metal3  18,170
Metal4  18,051
======  ==========

The front-end tile grows to a 4.6 um Activ square and a 2.6 by 4.4 um
GatPoly bar, 1.1 um apart, on a 9.4 by 5.2 um pitch (17,224 tiles, were
25,098 of 3.4 by 4.1 um and 1.8 by 3.6 um). Where the tile does not fit,
2 um Activ squares on a 2.6 um pitch follow, 1.1 um from the tiles (9,791
squares). Metal1, Metal5 and the top metals are unchanged.

The fill step took 9 min 22 s on one thread, against 9 min 1 s before.

Density before and after
------------------------

``make fill-report`` (``scripts/fill_report.py``) prints each layer's
global density and its lowest and highest window, on the windows of the
kit's deck: 800 um on a 400 um step from the corner of EdgeSeal's
boundary, with a last row and column on the die's edges (36 windows).
It counts drawn and filler shapes less slits, as the deck does. Its
Metal2 window at (800,1200) reads 24.08%, as the deck's marker did, and
its Activ reads 0.02 points under the deck's global figure.

========== =========================  =========================  ==================
Layer      Before: global, windows    After: global, windows     Global, window
========== =========================  =========================  ==================
Activ      35.94%, 31.43 to 38.28%    36.67%, 31.43 to 39.44%    35 to 55, 25 to 65
GatPoly    15.76%, 10.17 to 31.24%    16.22%, 10.91 to 31.24%    15 min, global
Metal1     39.01%, 30.24 to 44.51%    39.01%, 30.24 to 44.51%    35 to 60, 25 to 75
Metal2     38.85%, 24.08 to 52.93%    40.01%, 28.06 to 54.62%    35 to 60, 25 to 75
Metal3     50.80%, 26.76 to 62.45%    51.87%, 30.43 to 63.17%    35 to 60, 25 to 75
Metal4     51.16%, 28.48 to 59.74%    52.30%, 31.93 to 60.92%    35 to 60, 25 to 75
Metal5     52.10%, 29.95 to 59.51%    52.10%, 29.95 to 59.51%    35 to 60, 25 to 75
TopMetal1  43.99%, 24.85 to 51.86%    43.99%, 24.85 to 51.86%    25 to 70, global
TopMetal2  37.85%, 21.08 to 44.44%    37.85%, 21.08 to 44.44%    25 to 70, global
========== =========================  =========================  ==================

GatPoly and the top metals have global rules only; their windows are
shown for comparison. The margins after the change, in points, to the
lower and upper limit:

==========  ==============  ==============
Layer       Global          Window
==========  ==============  ==============
Activ       1.67, 18.33     6.43, 25.56
GatPoly     1.22            n/a
Metal1      4.01, 20.99     5.24, 30.49
Metal2      5.01, 19.99     3.06, 20.38
Metal3      16.87, 8.13     5.43, 11.83
Metal4      17.30, 7.70     6.93, 14.08
Metal5      17.10, 7.90     4.95, 15.49
TopMetal1   18.99, 26.01    n/a
TopMetal2   12.85, 32.15    n/a
==========  ==============  ==============

The die will grow by about 14 um, which moves the deck's windows against
the layout. The same report on a 100 um step (441 windows) gives the
lowest and highest window anywhere on that grid: Metal2 27.61 to 55.05%,
Metal3 29.99 to 67.44%, Metal4 31.41 to 65.07%, Metal5 29.09 to 64.44%,
Metal1 29.91 to 46.81% and Activ 30.58 to 44.43%. Every layer with a
window rule keeps more than two points to each limit there.

Kit deck on the filled GDS
--------------------------

The kit's ``run_drc.py`` ran in two parts, without the extra rules as in
sign-off, on at most four threads. The whole deck (``--disable_extra_rules
--mp 3``, 38 tables, 101 min) ran on the first version of this fill. It
gave two kinds of marker, neither on fill:

::

  Pad.fR_M2 595, Pad.fR_M3 90, Pad.fR_M4 90, Pad.fR_M5 90, Pad.fR_TM1 90, Pad.fR_TM2 120
  metal1_pin_Offgrid 512, all in RM_IHPSG13_1P_256x32_c2_bm_bist

The 1,075 Pad.fR markers are the kit's bond pad against its I/O cell, as in
run 013, which the sign-off notes and leaves out. The 512 offgrid markers
are Metal1 pin shapes of the kit's 256x32 SRAM layout, off the 5 nm grid
inside that cell; the sign-off's drc of run 013 did not report them, and
they remain to be looked at there. MFil.c and MFil.a2 on every metal, the
Activ, GatPoly and top metal filler rules and every other table passed.

That version still had strip pieces with flaws that only the extra rules
would see. A KLayout session of our own found filler under 1 um wide in
236 places on Metal2, 134 on Metal3 and 46 on Metal4, and filler under
0.42 um apart in 109, 40 and 30 places (the values of MnFil.a1 and
MnFil.b). A first repair left 8 Metal3 pieces 0.4 um from the ring's tiles
at the core's edge. The final fill drops the flawed pieces and keeps the
strips 0.5 um inside the core, and the same session finds no such place
on Metal2 to Metal4.

Only the strips changed, so the deck's density run (``--density_only``,
17 min) and the three tables that read the metal filler or every layer's
grid and angles ran again on the final GDS:

::

  density       no marker
  metalnfiller  no marker
  offgrid       metal1_pin_Offgrid 512, all in RM_IHPSG13_1P_256x32_c2_bm_bist
  angle         no marker

The density run's global figures are Activ 36.69%, GatPoly 16.22%,
Metal1 39.02%, Metal2 40.01%, Metal3 51.87%, Metal4 52.30%, Metal5 52.10%,
TopMetal1 43.99% and TopMetal2 37.85%.

Not run
-------

- The sign-off command's drc and lvs checks on this GDS. The kit's deck ran
  directly, as above, and LVS was not run on the new fill.
- The kit's extra rules, as in every run on this die (``[decks]
  extra_rules = false``). Only their filler width and space on Metal2 to
  Metal4 were measured, by our own session as above.
- Timing with the fill: the extraction reads the DEF, which holds no fill,
  and the strips sit 0.5 um beside wires where the squares did not.
- The grown die: the fill was tried on the present layout only.
