030 Power breakdown of release 1.2
==================================

Release 1.2 signed off at 79.175 mW (run 028), at the slow corner
(slow_1p08V_125C) over the workload window of the locked run
``test=workload`` (2,764,328 ns to 2,977,248 ns, 21,292 ring clocks). We
split that figure so that the 2.0 power plan can start from it. The inputs
were run 028's build, read in place: the final DEF from
``/var/cache/easelo/clean12/eco2/flow/final``, and the slow SPEF and the
activity file (``activity/activity.tcl``, every pin annotated) of the
sign-off folder ``signoff/easelo_rnc_eco2``. Loads and drivers come from
``constraints/board.sdc``, as in the sign-off's own power run, and no clock
is defined, so every slew comes from the extracted tree.

The run was made with 4 threads::

  make -f Makefile -f scripts/power.mk power-breakdown THREADS=4 \
    POWER_LAYOUT=/var/cache/easelo/clean12/eco2/flow/final \
    POWER_SIGNOFF=/var/cache/easelo/clean12/signoff/easelo_rnc_eco2 \
    POWER_OUT=/var/cache/easelo/power/run030 POWER_REFERENCE_MW=79.175

It took 40 s. ``flow/power_breakdown.tcl`` writes each instance's power,
each pin's net and activity and the registers' clock-pin power, and
``scripts/power_groups.py`` groups them into ``breakdown.csv`` and
``breakdown.txt``.

Reproduction
------------

The layout tool's own power report gave 70.156 mW, 9.0 mW short, all of it
internal power of the scan flops. Against the sign-off's per-instance table
the flops' input-pin internal power came out at exactly half, so the script
runs in the open timer, which gives::

  Group                  Internal  Switching    Leakage      Total
  Sequential           1.9907e-02 3.9268e-04 2.1970e-05 2.0322e-02  25.7%
  Combinational        4.3283e-03 6.1597e-03 1.8235e-05 1.0506e-02  13.3%
  Macro                9.2630e-03 0.0000e+00 1.7864e-05 9.2809e-03  11.7%
  Pad                  8.8940e-03 3.0148e-02 2.7577e-07 3.9042e-02  49.3%
  Total                4.2392e-02 3.6700e-02 5.9333e-05 7.9151e-02 100.0%

  POWER total 79.1514 mW internal 42.3921 switching 36.6999 leakage 0.0593
  POWER reference 79.1750 mW difference -0.030% tolerance 0.1% PASS

The post-processor fails when the total leaves the tolerance. It was seen
to fail on the layout tool's figures (``difference -11.392% ... FAIL``,
exit 1). The remaining 0.024 mW is 7.7 uW of SRAM switching and small
differences in a few combinational cells between reading the DEF and the
sign-off's own database.

Groups
------

Register clock-pin power is the internal power of each flop's ``CLK`` pin.
The timer gives a flop's internal power as one figure, so a second pass
holds every other pin of the 7,231 flops at its duty with no toggles and
takes what is left. The register group is the rest of the flops' power
(data, output nets, leakage). The clock tree is every buffer and inverter
traced back from a register, clock gate or SRAM clock pin to the pad. Its
switching power includes the clock pins' capacitance.

Run 030, workload window, mW:

=====================  ======  ========  =========  =======  ======  =====
group                  cells   internal  switching  leakage  total   share
=====================  ======  ========  =========  =======  ======  =====
pads                   184     8.894     30.148     0.000    39.042  49.3%
register clock pins    7,231   18.748    0          0        18.748  23.7%
SRAMs                  10      9.263     0.000      0.018    9.281   11.7%
clock tree             1,301   3.782     4.885      0.003    8.671   11.0%
clock gates            62      0.072     0.002      0.000    0.074   0.1%
registers (data)       7,231   1.158     0.393      0.022    1.573   2.0%
other logic            35,740  0.475     1.272      0.016    1.763   2.2%
total                          42.392    36.700     0.059    79.151
=====================  ======  ========  =========  =======  ======  =====

The clock network (tree, gates, clock pins) is 27.49 mW, 34.7% of the chip
and 89% of what is not pads or SRAMs.

SRAMs, run 030, mW:

=====================  ======  ==========================================
instance               total   enables (duty)
=====================  ======  ==========================================
u_rmem_fwd.u_macro     3.662   A read every clock (MEN 1.000), B 0.000
u_rmem_ret.u_macro     3.662   A read every clock (MEN 1.000), B 0.000
u_strm_ret.u_macro     0.549   MEN 0.238, REN 0.992
u_strm_fwd.u_macro     0.549   MEN 0.238, REN 0.992
u_pkt_tx_fwd.u_macro   0.304   A write MEN 0.046, B read MEN 0.011
u_pkt_tx_ret.u_macro   0.293   A write MEN 0.042, B read MEN 0.012
u_pkt_rx_fwd.u_macro   0.096   MEN 0.000 on both ports
u_pkt_rx_ret.u_macro   0.096   MEN 0.000 on both ports
u_ctl_ret.u_macro      0.035   MEN 0.001
u_ctl_fwd.u_macro      0.035   MEN 0.001
=====================  ======  ==========================================

The wrappers tie ``REN`` to the inverse of the write enable, so ``MEN`` is
the access strobe on every port.

By top unit under ``u_core`` (run 030, mW). The SRAM wrapper units include
their macro. The pads (39.042 mW) and the 0.093 mW of logic between them and
the core are left out:

==============  ======  ===========  ==========  =========  ======  =====  ======
unit            clock   clock pins   registers   logic      SRAM    other  total
                tree                 (data)
==============  ======  ===========  ==========  =========  ======  =====  ======
u_packet        1.799   3.482        0.153       0.218                     5.652
u_stream        1.431   2.778        0.094       0.179              0.067  4.549
u_route_fwd     1.182   2.745        0.275       0.299                     4.500
u_route_ret     0.994   2.744        0.274       0.264                     4.276
u_rmem_ret      0.179   0.153        0.016       0.011      3.662          4.020
u_rmem_fwd      0.095   0.152        0.018       0.014      3.662          3.941
u_ctrl          1.062   2.663        0.009       0.115                     3.850
u_host          0.825   2.146        0.020       0.012                     3.003
u_strm_*        0.122   0.170        0.049       0.058      1.099          1.498
u_rx_*          0.208   0.428        0.360       0.205                     1.200
u_tx_*          0.120   0.318        0.280       0.221                     0.938
u_pkt_*         0.181   0.400        0.005       0.040      0.788          1.415
u_ctl_*         0.163   0.201        0.000       0.001      0.071          0.436
spares          0.119   0.308        0.003       0.002                     0.432
u_clkrst        0.190   0.023        0.016       0.024              0.007  0.259
u_bypass                0.038        0.001       0.006                     0.045
==============  ======  ===========  ==========  =========  ======  =====  ======

"Other" is clock gates. Gate-level cells have no hierarchy in their names
(``_31243_``, ``rebuffer123``), so each takes the most common unit among the
cells it drives, and cells that drive nothing named take their drivers'
unit. Decap, tap and antenna cells (5,273, 1 uW of leakage) are left out of
the unit table.

Highest instances (run 030, mW): ``u_pad_ds_tx_clk`` 5.827,
``u_pad_us_tx_clk`` 5.827, ``u_rmem_fwd.u_macro`` 3.662,
``u_rmem_ret.u_macro`` 3.662, ``g_ds_txd[0].u_pad`` 1.577,
``g_us_txd[0].u_pad`` 1.577, ``g_ds_txd[5].u_pad`` 1.492,
``g_us_txd[5].u_pad`` 1.491, ``g_ds_txd[3].u_pad`` 1.458,
``u_pad_mii_rx_clk`` 1.456.

Observations for the power plan
-------------------------------

- Pads take 39.04 mW, set by the 5 pF board load and the data. The two
  ring transmit clock pads alone are 11.65 mW.
- Only the 1,140 flops of ``u_stream.u_table`` are behind clock gates (60
  gates). Of the other 6,091 flops, 5,396 change their output in fewer than
  1% of their clocks, with 17.02 mW of clock-pin power (3.2 uW each, before
  their share of the clock tree). The main groups are below.
- The ten SRAMs' ``MEN`` duty shows the routing memories' port A enabled in
  every clock (``a_next_en = s2_locked && init_done`` in
  ``rnc_route_prefetch``), 7.32 mW together. The other eight macros are
  enabled only when they are accessed and take 1.96 mW in all. The saving
  depends on which prefetched entries are used, which the activity cannot
  tell.
- Data logic is small. Other logic is 1.76 mW and register data 1.57 mW,
  so holding pipeline inputs on invalid data can save at most about 3 mW.
  The largest are the route engines (0.30 and 0.26 mW of logic), the packet
  engine (0.22 mW), the ring transmitters (0.15 and 0.07 mW, scramblers
  included) and the ring receivers (0.10 mW each).
- Repair cells: 1,250 ``hold*`` cells take 0.178 mW, 5,613 ``rebuffer*``
  0.658 mW, 674 ``fanout*`` 0.084 mW, 218 ``load*`` 0.020 mW and 166
  ``remap*`` 0.009 mW. Removing all hold buffers would recover under 0.2 mW.
- The clock tree is 15 levels deep from the pad. Levels 1 to 8 are single
  cells (0.14 mW together), levels 9 to 11 take 0.91 mW, level 12 148 cells
  and 1.49 mW, and level 13, the leaf level, 832 cells and 5.92 mW. Levels 14
  and 15 (332 cells) lie behind the table's clock gates and take 0.27 mW.

Flops that rarely change, by block (run 030, clock-pin power in mW):

=========================  =====  ============  ===============
block                      flops  rarely change  clock-pin power
=========================  =====  ============  ===============
u_host.u_counters          408    408           1.381
u_ctrl.u_ret               409    409           1.329
u_ctrl.u_fwd               409    409           1.314
u_stream (own flops)       455    420           1.292
u_route_fwd.u_queue        360    360           1.229
u_route_ret.u_queue        360    360           1.228
u_stream.u_lookup          226    203           0.618
u_packet.u_mii_tx          179    179           0.613
u_packet.u_ring_tx_f/_r    462    425           1.165
u_packet.u_ring_rx_f/_r    326    310           1.062
u_route_*.u_sb_port        326    266           0.875
u_route_*.u_rm_port        252    252           0.862
u_host.u_regs              116    116           0.396
u_stream.u_request_f/_r    214    214           0.712
u_host.u_bridge            99     99            0.324
=========================  =====  ============  ===============

What was not done
-----------------

- Idle power was not measured. It needs an activity of its own from a
  gate-level run without traffic over 21,292 ring clocks, which did not fit
  in this run.
- The split of clock-pin power is the timer's own tables with the other
  pins held at their duty. The clock tree's share for each gated group is
  not estimated beyond the per-level figures above.
- The unit of an unnamed cell follows its fan-out and was not checked
  against a hierarchical netlist.
