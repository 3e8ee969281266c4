055 Core data limit at placement and tree
=========================================

Release 3.2 holds every core data pin to 1.0 ns. The limit stands in
``constraints/layout_limits.sdc``, which only the layout's repairs read: the
repair after placement in the spares stage, the repair after the tree once
the tree is built, and the repairs at global route and in the ECO stage.
This trial checked, before the full run, that synthesis and the tree builder
do not see it. The build started from a copy of the 3.0 build, with
``THREADS=4``.

Synthesis
---------

The file is left out of the synthesis inputs, and synthesis reran only
because the comments of ``constraints/transitions.sdc`` changed. The netlist
is byte-equal to 3.0's::

    e8db55d61accd5ff6d095710d6d03b5f  build/flow/synth/easelo_rnc.v   (3.2 trial)
    e8db55d61accd5ff6d095710d6d03b5f  synth/easelo_rnc.v               (3.0 build, clean 3.1 checkout of run 054)
    [FLOW-040] 24213 cells, 7051 of them registers

Tree
----

Two trials built the tree. In the first, the placement repair did not read
the limit, so placement was 3.0's and the limit came in only after the tree.
In the second, the placement repair worked to it as the flow now does.

==============================  ==========  ==========  ==============
tree                            3.0         trial 1     trial 2 (flow)
==============================  ==========  ==========  ==============
aim at the registers            83.6 ps     83.6 ps     83.6 ps
clock buffers                   1438        1438        1507
latency (layout estimate)       2336-2587   2336-2587   2412-2698 ps
largest slew at a register      100.4 ps    100.4 ps    102.8 ps
==============================  ==========  ==========  ==============

Trial 1 gives 3.0's tree to the picosecond, so the limit read after the
tree changes nothing in it. In trial 2 the aim is the same, and the count
moves with the placement. The placement repair found 281 slew violations
against 15 without the limit, and inserted 947 buffers against 460, so the
registers stand elsewhere.

After the tree the layout's estimate has no core pin over 1.0 ns. It lists
only the board nets: the output pads' pins and bond pads at 2.08 ns and the
ports at 1.56 ns, which the repairs leave alone. Setup is +1.36 ns and hold
+0.04 ns after the tree, against +1.32 and +0.04 ns on 3.0.

Supply nets
-----------

The first full run marked every net of a port as one that the repairs must
leave alone, the supply nets included. The ECO stage's ``global_connect``
then could not tie the fill cells it placed, and sign-off's grid check
failed on 286,162 supply pins. The flow now marks only signal nets, and the
run was stopped and repeated.
