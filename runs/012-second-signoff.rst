012 Second whole sign-off
=========================

After the fixes of run 011, ``make signoff`` ran the whole sign-off on the
rebuilt layout and then our own checks. The verdict was SIGNOFF FAIL with
27 checks passed:

::

  SIGNOFF FAIL easelo_rnc (not signed off): 27 passed; failed: drc, constrained, record

Timing now passes in every mode at every corner (TNS 0 everywhere):

=====================  =========  =========
Mode, corner           Setup WNS  Hold WNS
=====================  =========  =========
func, slow             +1.247     +0.345
func, typ              +3.018     +0.200
func, fast             +3.828     +0.098
shift, slow            +26.897    +0.345
shift, typ             +31.906    +0.200
shift, fast            +34.531    +0.098
capture, slow          +1.247     +0.185
capture, typ           +4.602     +0.200
capture, fast          +6.328     +0.098
=====================  =========  =========

Routing passed with no marker and every port on Metal5, and the grid passed
after the single TopVia1 cuts beside the SRAM straps were removed (a first
try that also removed a cut with no strap under it cut off 60 fill cells
from VSS, and was taken back). LVS, antenna, IR, clocks, electrical,
crossings and the bench with its mutants passed.

What still fails:

- drc: ten windows of 800 um in the core below the 25% of MnFil.h, in the
  logic west and north of the centre, where the wires leave no room for
  2.6 to 2.8 um tiles:

  ::

    M1Fil.h (400,400)-(1200,1200) 18.3%    M2Fil.h (800,1200)-(1600,2000) 18.2%
    M1Fil.h (400,800)-(1200,1600) 20.0%    M2Fil.h (1200,1200)-(2000,2000) 21.1%
    M1Fil.h (800,800)-(1600,1600) 24.7%    M3Fil.h (800,1200)-(1600,2000) 21.1%
    M2Fil.h (800,800)-(1600,1600) 22.4%    M4Fil.h (800,1200)-(1600,2000) 23.8%

  Smaller tiles in the core (the kit's own fill uses 1 um squares) are the
  next step; Metal1 in the logic also needs fill within the cells' free
  Metal1, not only in runs of fill cells. Every global density passes.
- constrained: ``us_sd`` and ``ds_sd`` had only their hold cut in capture.
  The capture constraints now bound them with ``set_max_delay``, as the
  functional ones do; this was checked with ``--only constrained`` after
  the run.
- record: ``runs/signoff.csv`` has no row; it is written by a whole run with
  ``--record``.

Our own checks on the same layout:

==========================  ======================================================
Check                       Result
==========================  ======================================================
clock tree, 9 mode/corners  insertion at most 2.53 ns from the pad, skew 0.33 ns
                            (slow); 1.13 ns and 0.17 ns (fast); pass
clock tree, tight limits    fails, as it must
reset from unknown state    pass, RTL and netlist
scan shift                  8 chains of 887 to 888 flops, pass
utilization (placed)        52.74%, pass
decap                       8.50%, pass
spares                      fail: 18,800 um2 of the 512x32 interiors beyond 150 um
                            (worst 168.6 um); rows worst 142.8 um
pinout, TopMetal2 spacing   pass
current density             cannot run: the check does not read the columns of
                            the sign-off run's ``ir/VDD.current.csv``
==========================  ======================================================

Design review items on this layout:

- R6: global route ended 144 tracks over the adjusted capacity on 100 gcell
  edges, all with free tracks; 109 of the 121 tracks listed lie at the west
  mouth of the return pair's channel in the packet column (x 1400 to
  1620 um, y 600 to 800 um). Detailed routing closed them with no marker.
- R10: the spare map reaches every row point within 142.8 um; 125,900 um2
  inside the two 1024x32 memories (worst 225.5 um) and 18,800 um2 inside the
  512x32 memories (worst 168.6 um) lie beyond 150 um.
- R11: port skew 0.14 ns, against the 0.3 ns target and the 0.5 ns bar.
- R12: utilization 52.7% at placement and 54.1% after the tree and repair
  (cells, taps and macros over the core, as sign-off counts it).
