039 Datapath reset under traffic, and the mutant draw
=====================================================

The mutant check's all draw caught 25 of 30 on release 2.0 (runs 033 and
035). Four survivors change no output in functional mode, but the fifth,
mutant 29, inverts the select of the TDM output clear's mux, so that a
datapath reset clears the TDM outputs at the ring clock where it is asserted
rather than at a falling ``tdm_bclk`` edge. The bench's clock-phase
assertions would see that, but no run wrote a datapath reset while the
outputs carried data. The shortfall was therefore a missing test, and the
tool reason given for it in runs 033 and 037 did not hold (*Easelo-RNC
design review*, R29).

The run
-------

``+test=dpreset`` (commit 48093ad) places sixteen sinks on every slot of
the four TDM ports and fills their stream buffer words over SPI. Ports 0
and 1 play complementary words, so some output pin is high in every ring
clock. Eight times, it lets a ring frame of over 256 bytes reach MII and be
checked, waits until a second one is on the MII receive pins, and then
starts the write of the datapath reset 1 to 8 ring clocks after a falling
``tdm_bclk`` edge. The locked clock-phase assertions judge where each clear
lands. While the reset is held, the run asks for every TDM and MII receive
output to be low for 64 ring clocks. After the release it waits for both
directions to lock and leave bypass, and checks the TDM bytes of the next
frames and the next frame on MII. The ring frames alternate between the two
directions, and two more follow the last release.

The run takes 150,050 ring clocks. In sign-off's simulator it runs in
2.0 s and the twelve runs together in 15.4 s, against the bench's 40 s; the
team simulator passes all twelve in 24 s with their builds (``make bench``). ``make
check-dpreset-phases`` binds a monitor into the RTL that reads the TDM
divider at each assertion of the datapath reset::

    div_cnt 0: 1 resets, first at 854566 ns
    ...
    div_cnt 7: 1 resets, first at 746556 ns
    MII phases reached: [0, 1, 2, 3]
    CHECK dp_reset_phases PASS: every ring clock of a TDM bit and of an MII period reached by 8 datapath resets

On the ``resets`` run, with one datapath reset, it fails as it must. With
mutant 29 applied as a patch the run fails seven times on "TDM outputs
changed away from the tdm_bclk falling edge", once for each reset that does
not land on the falling edge. With both output clears taken from the
datapath reset directly, it fails 13 times, seven on TDM and six on MII
(``make bench-dpreset-bad``).

Mutant 98 inverts the load condition of the ring packet receiver's length
high byte inside its always block. The flop then never loads, so a frame
over 255 bytes takes a wrong length. No run had sent one from the ring to
MII, and the check's mutant sits in the return direction's receiver. The
run's first version sent its frames on the forward direction only, and the
sign-off's mutant netlist still let 98 through. The frames now alternate
directions, and a build of the check's mutant netlist with the run fails
with mutant 98 on "1 frames on MII, expected 2" after the first return
frame.

Mutants
-------

Sign-off's lock, design, coverage, bench and mutant checks ran on the RTL
at 25d3e41 with 8 jobs (``--only``, 6 minutes)::

    PASS  bench        16 of 16 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 270 s
    all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

==========  =============  =============
draw        before (035)   after
==========  =============  =============
all         25 of 30       26 of 30
control     15 of 20       16 of 20
==========  =============  =============

Mutants 29 and 98 are caught by ``test=dpreset``. The survivors are 4, 5,
19 and 31 in the all draw (R28, finding M1 and release 1.0's equivalent
mutant) and 91, 92, 99 and 100 in the control draw (run 016). The
``easelo_rnc:mutants:all`` row is gone from ``signoff/pending``.

Not checked here: the gate-level bench, which runs in the full sign-off
(run 040).
