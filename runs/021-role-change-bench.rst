021 Role-change bench
=====================

On a relay whose downstream neighbour is present, a write of ``CTRL.role``
to or from last node moves the loopback select, and with it the input of
the return receiver, while ``ret_sd`` stays high. In release 1.0 the
receiver keeps its old lock until the third bad header, so for up to three
frames the return routing engine replaces and drops bytes of the new stream
at the old stream's positions, and they leave on ``us_txd``. Release 1.1
counts a change of the select as a loss of signal for the return receiver
in the clock after it (``eco/eco1_rtl.patch``).

The testbench run ``+test=rolechange`` and the model's knowledge of the 1.1
behaviour are ``eco/eco1_tb.patch``. The run was written against the 1.0
RTL first and fails there, and it passes on the 1.1 RTL.

The run
-------

The run starts both ring generators with the return frames 800 positions
ahead of the forward ones, so the looped stream and the ``ds_rxd`` stream
are far apart. The return routing memory replaces positions 8 to 11 and 16
to 19 from a stream word of known contents and drops positions 12 to 15 and
20 to 23 into another word. Each change is timed so that the first byte of
the new stream meets position 13 of the old one. The run makes four
changes:

#. relay to last node, from a locked return receiver,
#. last node to relay, after the return direction is served again,
#. relay to last node, from a locked return receiver,
#. last node to relay about 1,500 clocks later, while the receiver holds a
   candidate header but no lock.

The model switches its return input at the clock in which the select
changes, and from that byte on its return receiver hunts and the direction
is in bypass, with no tolerance window. Every ``us_txd`` and ``ds_txd`` byte
is compared with the model. Beside that comparison the run carries the old
stream's position past the change, and any byte of the new stream that
leaves as its old position's routing would send it (replaced, dropped, or
taken as a hop count) is listed as served at the old position.

The bench sees only the pins, so the internal times were read once with a
probe on ``u_core.role``, ``u_core.loopback``, the return receiver's state,
``r_s2_locked`` and ``bypass_r`` in a scratch copy of the bench. Counted from
the clock of the 56th SPI edge of the CTRL write, the role register changes
4 clocks later and the loopback select 5. The bench uses the 4 clocks to
schedule the model's switch, and the byte comparison confirms the schedule.
With the delay set to 3 or 5 instead, the run fails on the 1.1 RTL with 13
and 4 errors.

Bounds
------

The checks and their bounds are:

- No byte of the new stream is replaced, dropped or taken as a hop count
  at an old position, and every ``us_txd`` byte equals the model's.
- For bypass, the return receiver hunts one clock after the select changes,
  its stage 2 lock falls one clock later and the bypass select is set one
  clock after that. The bypass select is therefore set 8 clocks after the
  CTRL write, or 4 after the role register. At the pins this means that the
  first byte of the new stream leaves raw. The run asserts that the first new
  byte whose old position would change it goes out raw, and that the bypass
  select this implies was set at most 8 clocks after the write.
- For the relock, the next header can start up to 1,023 clocks after the
  first byte of the new stream, the header 1,024 clocks after it confirms
  the lock at its position 7, and bypass is left at the next position 0. The
  direction is served again exactly 2,048 clocks after the first header of
  the new stream, and at most 1,023 + 1,031 + 1,017 = 3,071 clocks after the
  change. The run measures this at the first byte after the bypass that
  differs from the raw byte, which must be position 3 of a frame.
- The host reads ``COUNT[5]`` about 270 clocks after each change, and it
  must have grown by exactly one when the receiver was locked and by none
  when it was not. ``IRQ_STATUS`` bit 7 and ``irq_n`` (mask ``80``) must
  follow it. After the changes that wait for the relock, STATUS must show
  the return direction unlocked and in bypass, and once the direction is
  served again ``COUNT[3]`` must show no header error.

Commands
--------

The Makefile does not include ``eco/eco1_bench.mk`` yet, so the targets were
run with both files, and with ``ECO1_SRC`` and ``ECO1_OUT`` set to a build
folder outside the checkout::

  make -f Makefile -f eco/eco1_bench.mk eco1-bench ECO1_SRC=... ECO1_OUT=...
  make -f Makefile -f eco/eco1_bench.mk eco1-bench-base ECO1_SRC=... ECO1_OUT=...

``eco1-bench`` took 35.5 to 37.7 s in three runs for the role-change run
and the ten released runs on the 1.1 sources, and all eleven passed each
time. ``eco1-bench-base`` took 2.0 to 2.3 s and passed because the run
failed on the 1.0 RTL with 313 errors.

Lines from the 1.0 run::

  role change 1: byte of the new stream dropped at old position 13 (input cycle 11840, 0 after the change): seen 28, raw 8b
  role change 1: 0 lock-lost events on the return direction (COUNT[5]) 269 clocks after the change, expected 1
  role change 1: IRQ_STATUS 00 and irq_n 1, expected the error bit 1
  read of 0002: expected 000001b3 (mask 001ff7ff), seen 000001a7
  role change 1: 46 bytes of the new stream replaced or dropped at the old stream's positions, the last at input cycle 14902 (3062 after the change)
  role change 1: return bypass not set within 8 clocks of the CTRL write: first raw byte at input cycle 14907, 3075 clocks after the write
  role change 1: return direction served again from input cycle 17752 (first changed byte at new position 3), expected 14680, two frames after the first header of the new stream, and within 3071 clocks of the change
  role change 1: 3 header errors on the return direction (COUNT[3]) after the change, expected none

Lines from the 1.1 run::

  role change 1 to last node: CTRL write at cycle 11835, new stream at the return receiver from input cycle 11840 (5 clocks later), old position 13
  role change 1: first new byte that service would change went out raw at input cycle 11840, so the bypass select was set 8 clocks after the CTRL write at the latest
  role change 1: first header of the new stream at input cycle 12632, return direction served again from input cycle 14680, 2840 clocks after the change
  run rolechange: 29143 ring clocks, 291428 ns simulated, 0 errors

Results
-------

Clocks are ring clocks. The probe read the bypass select at the same clock
as the bench's bound in both releases.

=========================================  ===============  ===============  ============
Measure (changes 1 and 2)                  1.0              1.1              Bound
=========================================  ===============  ===============  ============
new-stream bytes served at old positions   46 and 45        0 and 0          0
bypass select set after the CTRL write     3,075 and 3,075  8 and 8          8
return served again after the change       5,912 and 5,326  2,840 and 2,254  3,071
served again, after the first new header   5,120 and 5,120  2,048 and 2,048  2,048
``COUNT[5]`` growth 269 clocks after       0 and 0          1 and 1          1
``IRQ_STATUS`` bit 7, ``irq_n``            0, high          1, low           1, low
``COUNT[3]`` growth after the change       3 and 3          0 and 0          0
=========================================  ===============  ===============  ============

In the quick pair, 1.1 counted one lock-lost event at change 3 and none at
change 4, and served the return direction again 2,559 clocks after change 4.
The 1.0 RTL counted none for either change, served 28 bytes of the new
stream at old positions between them, and its old lock on the ``ds_rxd``
stream simply went on after change 4, with one header error.

The released last-node run
--------------------------

On the 1.1 RTL with the released bench, ``+test=lastnode`` fails with 25
errors. That run sets the last node role while both directions are forced
into bypass, and its model keeps the return receiver's old lock until three
bad headers, as 1.0 does. The 1.1 receiver relocks on the looped stream
two to three frames earlier, so after the forced bypass is cleared the two
disagree on when the return direction is served. The bench patch lets that
run schedule the model's switch from the CTRL write in the same way as the
role-change run. It then passes on 1.1 and fails on 1.0 with 24 errors.

Other checks
------------

A variant of the RTL patch that drops signal detect one clock late failed
the run with 12 errors. At each of changes 1 to 3 the first byte of the
new stream was dropped at old position 13, and the bypass select came 9
clocks after the write.

The patched bench was also built with the simulator that the sign-off
bench check uses. There all eleven runs passed on the 1.1 sources in
10.5 s of run time together, after a build of about 1.5 minutes (the
role-change run took 0.40 s), and on the 1.0 RTL the
role-change run failed with the same clock counts and 314 errors, the
lastnode run with 24.

Not checked
-----------

- The new run is not in the released ``design.json``. The ECO's own design
  description adds it for the ECO's sign-off, which was not run here, so the
  run has not been through sign-off's bench, gate-level and mutant checks.
- The run has not been simulated on a netlist.
- The role register delay of 4 clocks is a constant of the bench. A change
  of the host crossing would move the switch away from old position 13,
  which the run reports as a failure.
- Changes of the loopback select caused by ``ds_sd`` are not exercised.
- The quick pair relies on change 4 landing about 300 clocks before the
  return receiver would confirm its lock. The run fails if it finds the
  receiver locked there.
