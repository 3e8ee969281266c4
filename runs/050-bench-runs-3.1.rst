050 Bench runs of release 3.1
=============================

The mutant check on the 3.0 RTL caught 26 of 30 and 18 of 20 (run 044).
Two of the survivors pointed at gaps in the testbench: no run checks port
3's lane 3 against a partly assembled TDM word, and none reads
``COUNT[18]`` after two control messages. We added one run for each to
``tb/rnc_tb_tests.svh``, written from the interface, and reworked the
test-file check so that it holds the file's first twelve runs to release
3.0's. The RTL is 3.0's throughout. Every figure below comes from commit
5ef1e3a.

The mutants
-----------

The sign-off's report names the two survivors::

    survivor 15 (all): rtl/rnc_stream_mapper.sv:193: u_core.u_stream.assembly_data[127] inverted in 'assembly_data[p][8*lane +: 8] <= input_shift[p];', in the logic of u_core.u_stream.assembly_data (Yosys's $mux, pin A, bit 7 of 8)
    survivor 28 (all): rtl/rnc_host_counters.sv:43: u_core.u_host.u_counters.clear[18] inverted as the condition of 'value <= {15'd0, event_q[i]};', in the logic of u_core.u_host.u_counters.g_counter[18].value

In the check's mutated netlist, mutant 15 inverts bit 31 of port 3's
assembly word on the hold input of the lane 3 multiplexer, so the bit
flips at every capture into lane 1 or 2 of an open word. Mutant 28 swaps
the two branches of counter 18, which then takes ``value + 1`` on a clear
and 1 on an event. We wrote each as a patch to a copy of the RTL in the
build folder, and ``ctlcount_mutant_28.patch`` is kept in
``tests/cases/bench/``.

The runs
--------

===========  ===========================================  ==============================================
run          drives                                       checks
===========  ===========================================  ==============================================
tdmlanes     distinct bytes on all 16 slots of port 3;    every lane at the replace positions 200 to 227
             sources 0 to 6 into the forward buffer and   (``ds_txd``) and every sink slot at
             sinks 7 to 13 from the return one, with      ``tdm_dout[3]``; lanes that no slot writes keep
             widths 4, 3, 2 and 1, and two words (slots   the host's value; no TDM miss and no lost
             9 to 12 and 13 to 15) that lower entries     byte (``COUNT[6]`` to ``COUNT[8]`` at 0)
             cut to lanes 1 to 3 and lanes 0 and 2; the
             host fills the source words first
ctlcount     two control messages in each direction,      ``COUNT[18]`` and ``COUNT[19]`` at 0 after a
             one after the other, each waited for on      clear, at 1 and 2 after each message, and
             ``STATUS.tx_busy``                           after a clear of 18 alone at 0 and 2
===========  ===========================================  ==============================================

The expected bytes come from the reference model, as in every other run.
The first version of ``tdmlanes`` filled each of the four frame words of a
channel with its own value and failed on the lanes that no slot writes, by
the difference between two neighbouring frames' values (``expected 7f, seen
77``). The interface does not say which frame index a TDM frame takes, and
the model counts its frames from its own start, so the host now writes the
same value into all four frame words, as the other runs do.

Results on 3.0
--------------

=======================================================  ==========  ============  =====================
where                                                    tdmlanes    ctlcount      whole set
=======================================================  ==========  ============  =====================
RTL, team simulator (``make bench``)                     PASS 1.1 s  PASS 0.7 s    14 runs, 26 s
RTL, Verilator (the sign-off's build of the bench)       PASS 0.3 s  PASS 0.2 s    12 runs in 65 s
                                                                                   (sign-off bench)
routed netlist, team simulator (``make bench-netlist``)  PASS 7.7 s  PASS 6.8 s    14 runs, 3 min 14 s,
                                                                                   0 port misses
=======================================================  ==========  ============  =====================

``tdmlanes`` takes 27,400 ring clocks and checks 54,632 transmit bytes and
364 TDM bytes, ``ctlcount`` 17,692 ring clocks with 2 of 2 messages seen in
each direction. The routed netlist was the final netlist of the 3.0 layout
(run 044), copied into this build folder. The Verilator runs used the binary that ``signoff run
signoff/easelo_rnc.toml --only design,bench`` built, with ``+test=NAME
+period_ns=10``. The mutant check also runs both on its unmutated build
first, and both passed there.

The sign-off's design check takes at most twelve runs from
``design.json``. With the two runs added there it gave::

    fail bench/runs: 14 runs (at most 12)

So ``design.json`` keeps the twelve runs of 3.0, and the two new runs stand
in ``signoff/easelo_rnc.toml`` as an extra bench of the same top and files.
The mutant check counts the extra bench, the bench check runs only the
twelve, and a release counts only the design's own bench.
``make bench`` and ``make bench-netlist`` read both lists.

With mutant 28, ``ctlcount`` fails in both simulators::

    BENCH FAIL ctlcount: t=103118 ns cycle 10312: COUNT[18] = 1, expected 0 to 0
    BENCH FAIL ctlcount: t=165638 ns cycle 16564: COUNT[18] = 1, expected 2 to 2
    BENCH FAIL ctlcount: t=173258 ns cycle 17326: COUNT[18] = 2, expected 0 to 0

With mutant 15, ``tdmlanes`` passes in both simulators, and so does every
other run. A source word's lanes come from one table entry in slot order,
so lane 3 is always the last lane captured into a word that holds it and
overwrites the flipped bit. A word without lane 3 is written with a mask
that leaves lane 3 alone. Only a table write in the TDM frame that uses the
entry can move a first slot back in the middle of a word, and the interface
leaves that frame's outcome free, so no run can fail on the mutant without
relying on undefined behaviour. ``tests/mutants/README.rst`` gives the
argument in full.

To show that ``tdmlanes`` does check lane 3 of partial words, its bad input
``tests/cases/bench/tdmlanes_lane3_mask.patch`` makes port 3 write lane 3
with every word. The run fails with 40 errors, the first being::

    BENCH FAIL tdmlanes: t=200070 ns cycle 20007: ds_txd pad, direction forward, position 207 (input cycle 20002): expected 5f, seen ae

The twelve runs of 3.0 all pass with that patch in the team simulator. ``make
bench-tdmlanes-bad`` and ``make bench-ctlcount-bad`` run the two bad
inputs in the team simulator, and each fails as it must.

Mutant draws
------------

``signoff run signoff/easelo_rnc.toml --only mutants -j 4 --out
build/so_mutants`` took 379 s::

    PASS  mutants      2 of 2 items passed, 379 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release

=========================  =============  =============  ========
draw                       run 044        run 050        bar
=========================  =============  =============  ========
all (30)                   26 caught      27 caught      26
control (20)               18 caught      18 caught      14
survivors, all             4, 6, 15, 28   4, 6, 15       
survivors, control         91, 96         91, 96         
=========================  =============  =============  ========

Mutant 28 is caught by ``easelo_rnc_tb.test=ctlcount``. Counting the
design's own bench alone, as a release does, the all draw stays at 26 of 30.

The test-file check
-------------------

``make check-tb-tests`` now reads ``tb/rnc_tb_tests.svh`` of b7e61d6 from
the history. Every item and every line of it must stand unchanged and in
order, and the run name list may only gain new names at its end. An added
item passes only as a comment, as an automatic task (no static variable)
that a new run's block calls, or as an initial block that waits a fixed
delay and then only calls routines under ``if (test_name == "NAME")``, with
no else, for a name appended to the list. On the file with the two runs::

    CHECK tb_tests PASS: 106 items and 1675 lines of tb/rnc_tb_tests.svh of b7e61d6 unchanged and in order, 12 run names kept and 2 appended, runs added: tdmlanes (line 1734), ctlcount (line 1742), with 2 run tasks and 2 comment blocks

``make check-tb-tests-bad`` patches 3.0's file with each case of
``tests/cases/tb_tests/``, and each fails with its own message:

==================  ============================================================================
case                message
==================  ============================================================================
changed_line        ``task test_workload (line 1314 of the release file) changed: its line 68
                    ... is now ...``
deleted_line        ``task test_rolechange (line 585 of the release file) changed: its line 31
                    ... is deleted``
removed_name        ``initial block 'string names [12]' (...): run name master removed``
ends_early          ``added process at line 1663 ('clocks(2000);') is not an initial block
                    guarded by a new run's name``
clears_errors       ``added process at line 1663 ('always @(posedge ring_clk) log.errors = 0;'),
                    which only an initial block guarded by a new run's name may be``
added_macro         ``added macro at line 1539: `define BENCH_FRAMES 2``
added_declaration   ``added declaration quiet_clocks at line 1539 outside a run task``
==================  ============================================================================

We also tried, outside the target, a line added inside a 3.0 task, a block
comment around two 3.0 items, an ``ifdef`` around them, a guard with an
else branch, a declaration inside a guarded block, a guard on a 3.0 run's
name, a task that is not automatic, a fork and a final block. The check
failed on each.

Not run
-------

- The lock check compared nothing, since no lock lies beside this build.
  The other testbench files were compared by hand and equal the lock.
- Coverage and the gate-level runs of the sign-off were not run with the
  extra bench, and ``make ci`` was not run whole. ``make ci`` does not run
  the two new bad-input targets.
- Mutant 15 stays a survivor, and so do 4, 6, 91 and 96, as in run 044.
