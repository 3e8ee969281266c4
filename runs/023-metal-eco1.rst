023 Metal-only ECO 1
====================

Release 1.1 fixes the stale lock of the return receiver after a change of
the loopback select (run 021) without touching a base layer. The RTL change
is ``eco/eco1_rtl.patch``. ``flow/metal_eco.tcl`` applies the connections
of ``eco/eco1.tcl`` to the released routed database, routes the touched nets
and writes the final DEF, netlist and database into ``build/eco1/flow``.
From there the GDS, views and sign-off follow as for the base layout.

The patch
---------

In the RTL the return receiver's signal detect becomes
``(loopback | ds_sd_s) & !(loopback ^ loopback_q)``, with ``loopback_q`` the
select one clock earlier, cleared by the datapath reset. In the released
netlist, synthesis folded ``!(loopback | ds_sd_s)`` into one NOR
(``_34843_``) whose output net ``_12761_`` feeds the receiver's state logic
at three gates. The patch drives ``_12761_`` from a spare mux instead:

    signal low = loopback_q ? !loopback : (loopback | old signal low)

The first tries tapped the loopback select and its inverse directly. The
router rebuilds every net whose pins change from new global guides, so
these nets, which run about 600 um on Metal4 and Metal5, lost and regained
their upper-metal wiring in every try:

=====================================  ===================================
try                                    masks changed beyond Metal3
=====================================  ===================================
taps on the select, routing Metal2-3   Metal4, Metal5 (the select)
as above, all touched nets rebuilt     Metal4, Metal5 (select and inverse)
select wires held aside while routing  Metal4, Metal5 (rebuilt anyway)
taps on the select, routing Metal2-5   Metal4, Metal5 (five nets)
=====================================  ===================================

The patch as built taps no net that runs above Metal3. A spare flop clones
the loopback register from its own D net (``_22630_``) and its tie-high
reset net (``net2052``), a second spare flop delays the clone by one clock
with the return receiver's datapath reset (``net5085``), and the old NOR
output moves to a new net that joins the spare gates. Every touched net ran
on Metal1 to Metal3 before. equiv proves the layout against the patched
RTL's netlist, with the clone matched to the loopback register.

Spare groups
------------

``make eco1-spares`` queries the released spare map for free groups with a
flop and an inverter, by Manhattan distance from the group's centre:

::

  loopback register: ... u_core.u_bypass.loopback$_DFF_P_ _44712_
    group  54 at  1167.0  1749.5: farthest  156.5,  149.7  156.5
    group  46 at  1289.1  1537.2: farthest  184.7,  184.7  177.9
  return receiver: ... _34843_ _34857_ _43110_ _44767_ u_core.u_rx_ret.state[1]$_DFFE_PN0P_
    group  37 at  1167.1  1322.4: farthest  187.1,  171.7  187.1  180.8  170.0  160.0
    group  28 at  1046.4  1116.4: farthest  231.3,  231.3  139.6  145.9  156.7  166.8

Group 54 gives the clone flop and the inverter of the clone. Group 37 gives
the delay flop, the NOR, the inverter and the mux. The two groups are
428 um apart, which the clone and its inverse cross on Metal2 and Metal3.

=====================  =====================  ===========================
cell                   function               pins joined
=====================  =====================  ===========================
spare_54_sdfrbpq_1     clone of the select    D, RESET_B, Q
spare_54_inv_2         inverse of the clone   A, Y
spare_37_sdfrbpq_1     select one clock late  D, RESET_B, Q
spare_37_nor2_2        clone NOR old term     A, B, Y
spare_37_inv_2         clone OR old term      A, Y
spare_37_mux2_1        new signal-low term    S, A0, A1, X
=====================  =====================  ===========================

Both flops keep ``SCE`` and ``SCD`` on their tie, so they stay outside the
scan chains. Their state after a scan load is the D value one shift clock
before the end of the load, which an ATPG run must model as two non-scan
flops of sequential depth one. A combinational run leaves the stuck-at
faults of the six cells' pins (about 40 of the chip's faults) untested.

Routing and masks
-----------------

The stage routes the touched nets on Metal2 and Metal3 by incremental global
route and a detailed route that took a few seconds. 13 nets changed: the
twelve touched (the six new nets, ``_12761_``, ``_22630_``, ``net2052``,
``net5085`` and the two groups' tie nets) and one neighbour, ``net5147``, on
Metal2 and Metal3. No cell was added, removed, moved or resized, and no
antenna rule is broken.

``make eco1-masks`` compares the merged GDS with the released one: every
cell and placement is the same, and the top cell differs only on these
masks (run of this record):

::

  changed mask Metal1: 0.00 um2 of shapes, 16 vias
  changed mask Metal2: 621.57 um2 of shapes, 302 vias
  changed mask Metal3: 219.65 um2 of shapes, 204 vias
  changed mask Via1: 0.00 um2 of shapes, 16 vias
  changed mask Via2: 0.00 um2 of shapes, 103 vias
  MASKS PASS: changed masks Metal1 Metal2 Metal3 Via1 Via2

Metal1 changes only by the landing pads of the 16 new Via1 cuts on the
spare pins. The fill was made again by the same script, and differs only on
Metal2 and Metal3, around the new wires. With Metal3 taken off the allowed
list the comparison fails, as it must.
