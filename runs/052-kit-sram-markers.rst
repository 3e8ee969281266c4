052 Kit SRAM markers
====================

The kit's full DRC deck, run outside sign-off on a trial of the fill in run
018, reported 512 ``metal1_pin_Offgrid`` markers, all in
``RM_IHPSG13_1P_256x32_c2_bm_bist``. The chip holds four instances of that
macro (``u_strm_fwd``, ``u_strm_ret``, ``u_ctl_fwd`` and ``u_ctl_ret``). This
run decides whether the markers come with the macro or from its placement.

What ran
--------

``make report-sram-drc`` on the final GDS of
release 3.0 (the main build, whose final DEF has the same sum as run 045's
clean build of b7e61d6):

- the kit's ``run_drc.py`` with every table, without the extra rules as in
  sign-off, on the kit's GDS of the macro alone (``--topcell`` set to the
  macro, three parts, 41 s)
- the deck's offgrid table on the chip's merged and filled GDS (three parts,
  about 11 min)
- ``scripts/drc_markers.py``, which reads both marker databases and
  compares the markers of that rule by cell and place

::

  SRAM_DRC macro: M5.j 1 in RM_IHPSG13_1P_256x32_c2_bm_bist
  SRAM_DRC macro: TM1.c 1 in RM_IHPSG13_1P_256x32_c2_bm_bist
  SRAM_DRC macro: TM2.c 1 in RM_IHPSG13_1P_256x32_c2_bm_bist
  SRAM_DRC macro: metal1_pin_Offgrid 512 in RM_IHPSG13_1P_256x32_c2_bm_bist
  SRAM_DRC chip: metal1_pin_Offgrid 512 in RM_IHPSG13_1P_256x32_c2_bm_bist
  SRAM_DRC PASS: the chip's 512 metal1_pin_Offgrid markers are those of
    RM_IHPSG13_1P_256x32_c2_bm_bist alone, at the same places in the macro

The whole target took 13 min on a loaded machine.

Disposition
-----------

=====================================  ===============  ===============
figure                                 macro alone      chip (3.0)
=====================================  ===============  ===============
``metal1_pin_Offgrid`` markers         512              512, all in the macro
markers at the same place in the cell  512              512
``metal1_drw_Offgrid`` markers         0                0
other offgrid rules                    0                0
=====================================  ===============  ===============

The markers come with the macro as delivered. The deck runs hierarchically
and reports each marker once, in the macro's own coordinates, so four
instances give the count of one. The markers are points such as
(314.009, 34.2) on the macro's Metal1 pin shapes, which lie on a 1 nm grid.
The drawn Metal1 of the macro has no offgrid marker, so the mask shapes are
on the 5 nm grid. The instances stand on the grid (for example
``u_ctl_fwd`` at (1333.44, 2184.82) um, orientation N), and an off-grid
placement would have shown as markers on every layer of the macro.

Alone, the macro also misses the minimum global density of Metal5 (M5.j),
TopMetal1 (TM1.c) and TopMetal2 (TM2.c), which is expected for a macro
without fill and which the chip's fill meets in sign-off.

Bad input
---------

``make report-sram-drc-bad`` moves the first chip marker by 1 nm and
reports the last one in the top cell. The comparison fails on it::

  SRAM_DRC FAIL: 1 metal1_pin_Offgrid markers lie outside
    RM_IHPSG13_1P_256x32_c2_bm_bist; 1 markers only in the chip and 2 only
    in the macro alone

Not checked
-----------

The other tables of the deck were not run on the chip again here; sign-off's
DRC check covers the chip. The extra rules were left out in both runs, as in
sign-off. The markers' effect on the macro's pin access was not looked at
beyond the router's clean result.
