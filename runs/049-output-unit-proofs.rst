049 Output unit proofs against release 2.0
==========================================

Release 3.0 moved the clears of the MII receive outputs and the TDM outputs
from the output flops' reset pins into their data. The whole-chip proof of
the 3.0 netlist against 2.0's RTL stayed undecided on those flops in three
runs (run 045). The chain that replaces it proves the two units
concerned, ``rnc_packet_mii_tx`` and ``rnc_stream_mapper``, alone, 3.0's RTL
(the committed ``rtl/``, equal to b7e61d6's) against 2.0's (25d3e41).

We ran ``make equiv-chain-outputs-bad THREADS=4`` at commit 8c271f1 in the
branch's own build. The target runs ``equiv-chain-outputs`` first, so each
bad input counted only after its unit had been proved. The whole target
took 75 s of wall time and exited 0. Every step had 4 threads named and its
own budget (600 s for the gate step, 1,800 s for the release step, each with
a time-out 300 s beyond it).

Set-up
------

Each unit sits in a wrapper of ``tests/equiv/`` that gives 2.0 and 3.0 the
same port list. 2.0's ``test_mode`` is an unread input in the 3.0 wrapper,
and the mapper gets the 60 channels that ``rnc_core`` sets. The reset and
test pins of the units are these:

=====================  ==============  =============================  ==========================
unit                   chip reset      datapath reset                 held low
=====================  ==============  =============================  ==========================
``rnc_packet_mii_tx``  ``rst_chip_n``  ``rst_n`` (``rst_dp_n`` in     ``scan_en``, ``test_mode``
                                       ``rnc_packet_engine``)         (2.0 only)
``rnc_stream_mapper``  ``rst_chip_n``  ``rst_dp_n``                   ``scan_en``, ``test_mode``
                                                                      (2.0 only)
=====================  ==============  =============================  ==========================

The checker reads word-level cells only in the golden design, so 3.0's RTL
enters as generic gates, written by synthesis before its first optimisation.
Each unit then has two proofs:

- 3.0's RTL against its gates, with both resets low for eight clocks and
  every other input free, scan and test pins included.
- 2.0's RTL against the same gates, with both resets low together for eight
  clocks, ``scan_en`` and ``test_mode`` held low, and every functional input
  free (``mii_rise`` and ``div_cnt`` too, so any divider phase is covered).
  2.0's output flops leave their clear at the edge where ``out_rst_q`` rises,
  and that edge can also load them. The proof takes the clear as holding
  through that edge, as the sign-off's recovery check times it.

Results
-------

=====================================  ======================  ======================
step                                   ``rnc_packet_mii_tx``   ``rnc_stream_mapper``
=====================================  ======================  ======================
references and gates written           0.1 s                   0.5 s
3.0 RTL against its gates              equivalent, 0.2 s       equivalent, 1.1 s
2.0 RTL against 3.0 from reset         equivalent, 11.0 s      equivalent, 53.2 s
bad input against 3.0                  not equivalent, 0.5 s   not equivalent, 8.1 s
=====================================  ======================  ======================

Every equivalent verdict came with a certificate that the checker's proof
replay accepted. Over the runs of the target on this branch, the release
step took 9.0 to 15.0 s for the MII transmitter (four runs) and 53.2 to
77.7 s for the mapper (three runs). One of them ran as ``make -j 4`` and still ran the units one after
the other. The checker's processor time was 7.5 times the wall time for the
MII transmitter and 5.8 times for the mapper, although each job names 4
threads.

The checker left no point open in either unit: its list of open points was
empty for both release steps (13 s and 58 s). It found the relation
between the output flops of the two releases without a hint, so none was
given, and no induction proof with the open formal tools had to stand in
for it.

Bad inputs
----------

``tests/cases/equiv/mii_clear_late.patch`` and ``tdm_clear_late.patch`` add a
flop behind ``out_rst_q`` in a copy of 2.0's RTL and drive the output reset
pins from it, so the clear of the MII or TDM outputs starts and ends one
ring clock later. Both ended not equivalent with exit 1, as they must:

- MII transmitter, at ``mii_rx_dv`` in frame 36. In the witness
  ``mii_rise`` comes again two clocks after the edge at which ``out_rst_q``
  rose, and 3.0 loads the first preamble nibble while the late clear still
  holds 2.0's flops. The divider never spaces ``mii_rise`` that closely,
  but the unit proof leaves it free.
- Stream mapper, at ``tdm_fsync`` in frame 22.

Attempts that failed
--------------------

- 3.0's word-level reference as the second design was refused as
  unreadable, which led to the generic gates.
- The gates written under a plain ``.v`` name carry attributes that the
  checker refuses. The ``.gates.v`` name gives the plain gate form.
- 3.0's RTL against its gates with registers paired one to one passed for
  the MII transmitter but stayed undecided for the mapper, because 61
  register bits are merged and 4 are constant in the gates. The proof from
  reset decides both.

We also ran the release step by hand with one setting changed at a time,
to see what each one carries (review findings R30 and R36):

=========================================  =========================  ===============================
change to the release step                 ``rnc_packet_mii_tx``      ``rnc_stream_mapper``
=========================================  =========================  ===============================
clear not held through its ending edge     not equivalent, 0.4 s      not equivalent, 6.8 s
                                           (``mii_rx_dv``)            (``tdm_fsync``)
``scan_en`` free                           not equivalent, 0.6 s      not equivalent, 3.9 s
                                           (``buf_addr[0]``)          (``tdm_fidx[0]``)
2.0's ``test_mode`` free                   not equivalent, 0.3 s      not equivalent, 5.6 s
                                           (``mii_rx_dv``)            (``tdm_fsync``)
datapath reset alone                       undecided after 92 s       not equivalent, 71 s
                                                                      (``tdm_fsync``)
chip reset alone                           equivalent, 12.5 s         undecided after 1,114 s
=========================================  =========================  ===============================

The witness without the held clear rests on the race between 2.0's clear
and the loading edge. The other rows agree with R36, except that the MII
transmitter with the datapath reset alone stayed undecided instead of
showing a difference. The gate enables as enables of their registers and
the control rule turned off, both used by the whole-chip proof, were not
needed: the jobs ran without them.

What this does not cover
------------------------

- The chain's other steps (the paired units, the split-gate units, the host
  and the top) are not part of this run.
- Both proofs hold from reset only. The gate step checks the synthesis
  reading of 3.0's RTL, but the reference that it is held against comes
  from the same reader, so a fault that both share would not show.
- The checker's guard against pulses on clocks and clears is only a
  best-effort one here, so glitches are left to the timing sign-off.
