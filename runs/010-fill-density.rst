010 Fill for the density rules
==============================

The merged GDS gets our own fill in tiles, in the design's top cell, inside
the seal ring. Metal2 to Metal5 and the top metals are filled wherever they
are free, also over the cells; Metal1 only outside the logic cells, in runs
of fill cells between the rails and all round the core; Activ and GatPoly
only outside every cell, pad and SRAM. The kit's density rules are global
(Metal1 to Metal5 at least 35%, Activ 35%, GatPoly 15%, top metals 25%) and
count the whole die, of which the pad ring and the margin outside it are
almost half.

We measured the global density of each layer on the merged GDS with a
KLayout session of our own after each change; the deck itself runs only in
the sign-off.

================  =======  =========  =========  ============
Layer             First    Second     Third      Final
================  =======  =========  =========  ============
Activ             35.0%    n/a        35.6%      35.9%
GatPoly           15.6%    n/a        15.6%      15.8%
Metal1            30.9%    33.5%      33.7%      35.4%
Metal2            27.1%    34.3%      35.2%      37.1%
Metal3            43.4%    n/a        n/a        44.7%
Metal4            43.2%    n/a        n/a        44.8%
Metal5            39.9%    n/a        n/a        41.5%
TopMetal1         42.5%    n/a        n/a        44.0%
TopMetal2         35.4%    n/a        n/a        37.9%
================  =======  =========  =========  ============

The changes between the columns:

- Second: Metal1 also between the rails of fill cells, and Metal2 in 2.4 um
  tiles 0.5 um from drawn metal.
- Third: a tile needs only its own shapes inside the free region, not its
  whole pitch, and Metal2 tiles of 2.6 um.
- Final: Metal1 tiles of 2.6 um outside the rows and 1.2 by 2.2 um on the row
  pitch inside them, Metal2 tiles of 2.8 um, and fill up to 3 um from the
  seal ring instead of 10 um.

The first whole sign-off ran on the third column, so its Metal1 density is
expected to fail there. Activ and Metal1 pass by under one point: there is
little free area for front-end fill, because the rows are full of cells and
the pad ring is the kit's.
