015 Recorded whole sign-off
===========================

The third whole run, ``signoff run signoff/easelo_rnc.toml -D
build=build/pnr2 -j 8 --record``, ran on the layout of run 012 with the
core fill of run 013, and wrote its figures to ``runs/signoff.csv``. Every
check passed but DRC, where one window is left:

::

  FAIL  drc          3 of 4 items passed, 2420 s
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
          coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at
          (1200.00, 1600.00) in easelo_rnc
  SIGNOFF FAIL easelo_rnc (not signed off): 28 passed; failed: drc

The run started before ``signoff/pending`` listed that window; with the
list the same result reads as open.

==========================  =========  =========
Figure                      Run 012    Run 015
==========================  =========  =========
checks passed               27         28
setup slack, worst (ns)     +1.247     +1.247
hold slack, worst (ns)      +0.098     +0.098
DRC rules failing           4          1
LVS                         clean      clean
IR drop, VDD                0.27%      0.27%
power at the workload (mW)  79.5       79.5
==========================  =========  =========

The mutant check caught 28 of 30 and 16 of 20 in control logic. Six
survivors were looked at and judged not observable at the pins. These are
a write's result bit 23, which no read shifts out, and port A's read
register of the forward routing memory loading every clock, which holds
the same value. The other four are the routing memory's host write data
taken every clock while the bridge holds it, extra control-transmit reads
that are never sent, the control receive queue's second entry that is
never used, and stream-buffer reads in clocks whose data nothing takes.
They stay survivors: no test can catch them without reaching inside the
chip.

Our own current-density check on this run's current files matched every
segment and via. The worst is 16.5% of the DC limit, on a 0.26 um Metal1
cell finger, against 70%. It reads the via limits of the technology LEF as
mA per cut. Read as mA per um2 of cut area, the worst via would be 33%,
which still passes.
