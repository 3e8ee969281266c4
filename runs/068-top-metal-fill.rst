068 Top-metal fill and the kit's extra rules
=============================================

The kit's extra rules hold the filler rules of every layer. The sign-off
configuration had left them out (``[decks] extra_rules = false``), as a
release of over 10,000 cells does, so no run on this die had judged them on
the whole GDS. Among them TM1Fil.a and TM2Fil.a ask for TopMetal1 and
TopMetal2 filler at least 5 um wide, and the fill drew 4.8 um squares. This
run measured release 3.3's merged GDS with those rules, mended the fill
(commit 0dee725) and ran the sign-off's DRC with the extra rules on both
GDS files. The configuration now keeps them in every run but a release
(commit 660921e).

Release 3.3's GDS came from ``make gds THREADS=8`` at 4cf0d5b, whose flow
inputs equal a8d5675's. Its final DEF has run 065's MD5 sum
(``53742086...``). The mended GDS streams the same DEF.

What ran
--------

==============================================================  ==========  ===================================
command                                                         time        result
==============================================================  ==========  ===================================
``signoff run ... --only drc -j 6`` on the 3.3 GDS,             52.8 min    SIGNOFF FAIL: TM1Fil.a, TM2Fil.a
with the extra rules
``signoff run ... --only drc -j 8`` on the mended GDS,          52.5 min    SIGNOFF PARTIAL, drc passed,
with the extra rules                                                        3 of 3 items, 863 KLayout rules
``make report-masks`` against the 3.3 GDS                       12.8 min    TopMetal1 and TopMetal2 changed,
                                                                            5.0 GiB
``scripts/gds_layer_digest.py`` on both GDS files               1 min       55 of 57 layers equal
the kit's ``run_drc.py`` on four cut windows of each GDS        3 to 12     markers below
                                                                min each
==============================================================  ==========  ===================================

The two DRC runs went side by side with each other, the window runs and,
for the last 25 minutes, a ``make signoff`` of run 069, so their times are
not those of a quiet machine. Each ran the six parts of the extra deck beside
the main deck's tiles; the part with the well rules took the longest.

Sign-off's DRC
--------------

On release 3.3's GDS::

    FAIL  drc          3 of 5 items passed, 3169 s
          fail rule/TM1Fil.a: 25129 of 'Min. TopMetal1:filler width = 5.00' at (1370.40, 2018.40) in easelo_rnc, ...
          fail rule/TM2Fil.a: 27269 of 'Min. TopMetal2:filler width = 5.00' at (2018.40, 1554.40) in easelo_rnc, ...
          note: not counted: 1075 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The counts are the tiles that the fill placed, 25,129 on TopMetal1 and
27,269 on TopMetal2: every tile broke the rule. On the mended GDS::

    PASS  drc          3 of 3 items passed, 3148 s
          note: not counted: 1075 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The extra deck's filler rules on Metal1 to Metal5 (MnFil.a1, MnFil.b,
MnFil.d), Activ and GatPoly gave no marker on either GDS.

The mended fill
---------------

The top-metal tiles are 5.4 um squares 3.4 um apart, between the 5 um
minimum of TMnFil.a and the 10 um maximum of TMnFil.a1, and over the 3 um
space of TMnFil.b. The keep-out of 3.5 um from drawn top metal is the same.
The old comment's reason for staying under 5 um, the wide-line spacing of
TM2.bR, holds for drawn TopMetal2 only and not for its filler.

=============  ===================  ===================
layer          3.3 (4.8 um, 3.2)    mended (5.4 um, 3.4)
=============  ===================  ===================
TopMetal1      25,129 tiles         19,837 tiles
TopMetal2      27,269 tiles         20,614 tiles
=============  ===================  ===================

The filler area is 578,400 um2 against 579,000 on TopMetal1 and 601,100
against 628,300 on TopMetal2, where fewer of the larger tiles fit between
the straps. ``make report-masks`` gives::

    MASKS changed: TopMetal1 TopMetal2
    MASKS unchanged: Activ Cont DigiBnd EXTBlock EdgeSeal GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 NWell Passiv Recog SRAM SalBlock Substrate TEXT ThickGateOx TopVia1 TopVia2 Via1 Via2 Via3 Via4 dfpad pSD prBoundary

and the per-layer digests differ on 126/22 and 134/22 alone, the two
top-metal filler layers, besides the placement list of the fill cells.
``make fill-report`` gives the global density of TopMetal1 as 43.98%
(43.99% before) and of TopMetal2 as 37.42% (37.79%), against the kit's 25%
to 70%; the top metals have no window rule. Every other layer's figures
are unchanged.

The kit's decks on cut windows
------------------------------

``scripts/cut_window.py`` cut four windows of 400 um out of each GDS:
the southwest corner (0, 0 to 400, 400), and windows around three places
of the old fill's markers, (690, 2178 to 1090, 2578) on the north pad row
and a 256x32 SRAM, (1518, 1402 to 1918, 1802) and (674, 810 to 1074,
1210) in the core. The kit's ``run_drc.py`` ran on each with
``--topcell=easelo_rnc --mp=2 --no_density``, which runs its main deck and
its extra deck, 863 rules. ``scripts/window_markers.py`` counted the
markers whose centre lies over 15 um inside the cut, since the cut leaves
shapes at its edge narrow or open. A marker inside a cell is reported once
for that cell, at one of its places.

===========  =====================================  ==================================
window       3.3 GDS                                mended GDS
===========  =====================================  ==================================
southwest    TM1Fil.a, TM2Fil.a; Pad.fR, Pad.kR,    Pad.fR, Pad.kR, Pad.d1R, Seal.n
corner       Pad.d1R, Seal.n
north pads   TM1Fil.a, TM2Fil.a;                    metal1_pin_Offgrid 444
             metal1_pin_Offgrid 444
core east    TM1Fil.a, TM2Fil.a                     none
core west    TM1Fil.a, TM2Fil.a                     none
===========  =====================================  ==================================

Six further windows ran on the mended GDS alone, with the same command:
two on the west pad row, over input, output and supply pads (0, 1350 to
400, 1750 and 0, 1950 to 400, 2350), the northeast corner (2322, 2322 to
2722, 2722), a 1024x32 SRAM's edge (600, 1700 to 1000, 2100), and a
512x32 SRAM, once cut through (1600, 1000 to 2000, 1400) and once whole
with 20 um round it (1596, 1001 to 2322, 1261):

=====================  ==========================================================
window                 mended GDS
=====================  ==========================================================
west pads, lower       Pad.fR, Pad.kR, Pad.d1R; Seal.n 1
west pads, upper       Pad.fR, Pad.kR, Pad.d1R; Seal.n 1
northeast corner       Pad.fR, Pad.kR, Pad.d1R; Seal.n 7
1024x32 edge           none
512x32, cut            M2.c1 1, in the SRAM's row decoder, 30 um from the cut
512x32, whole          none
=====================  ==========================================================

The M2.c1 marker comes from the cut through the macro: with the whole
macro inside the window the same rules find nothing, and the maximal deck
on the kit's layout of the 512x32 macro alone gives no marker either.
Each of these windows took 230 to 860 s, and the whole macro's 668 s at
four threads.

On the 3.3 GDS the filler markers stand once in each window, in the fill
cell that every tile instance shares; the sign-off's run above counts them
on every tile. Each window took 200 to 700 s and at most 1.3 GB.

The markers of the mended GDS, rule by rule:

- Pad.fR_M2 to Pad.fR_TM2: the kit's bond pad against its I/O cell, which
  the sign-off notes and leaves out.
- metal1_pin_Offgrid: Metal1 pin shapes of the kit's 256x32 SRAM, the
  macro's own markers (``make report-sram-drc``).
- Seal.n, seven markers at the seal ring's corner: the rule wants the
  Passiv ring around the seal ring unbroken, and the cut breaks it. The
  main deck's seal ring rules pass on the whole GDS in sign-off.
- Pad.kR, 240 markers in the kit's bond pad cell that every pad uses: the
  bond pad layout holds TopVia2 cuts under its opening, which the
  recommended rule advises against.
- Pad.d1R, six markers in the bond pad cell: the pad opening stands
  8.14 um from the Activ of the I/O cell beside it, where the recommended
  rule asks 11.2 um.

Sign-off takes the bond pad and the I/O cells as the kit's black boxes,
so it reads neither Pad.kR nor Pad.d1R. Both are recommended rules of the
kit's own cells as the pad ring joins them, and are listed as open in the
README. Moving the bond pads 3.1 um outward would meet Pad.d1R and keep
the 25 um that Pad.dR recommends to the seal ring (35.7 um now), but it
moves every pad coordinate of the pinout; it was not done here.

Not run
-------

- The ten windows cover about 1.6 mm2 of the 7.41 mm2 die (1.5 mm2 without
  their overlap); the rest is judged only by the sign-off's run of both
  decks on the whole GDS, which does not look inside the kit's cells.
- Timing, power and LVS are unchanged by fill and were not run here; run
  069 signs the mended GDS off whole.
