061 Hand-off targets timed
==========================

The README gives each target's time and memory. This run measured those
that no earlier run had, on release 3.2. ``make ci`` ran in a fresh clone
of commit 2d95149 with an empty ``HOME`` and ``THREADS=4``. Beside it, the
reports ran one after the other at ``THREADS=4`` in a copy of run 060's
build folder, whose layout is release 3.2's. Each ran under ``time -v``,
which gives the largest single process, and a sampler took the whole
process tree every 10 s. Figures at 4 threads move with other work on the
machine, and ``make ci`` shared it with ``make report-masks``.

===========================  =============  =================  ============  ===============================
target                       time           largest process    process tree  result
===========================  =============  =================  ============  ===============================
``make ci``                  12 min 8 s     1.0 GiB            2.6 GiB       passed, exit 0
``make views``               18 s           0.7 GiB            0.3 GiB       views written
``make report-masks``        9 min 29 s     5.2 GiB            4.9 GiB       as run 056
``make report-sram-drc``     10 min 42 s    2.3 GiB            2.5 GiB       SRAM_DRC PASS
``make power-breakdown``     32 s           0.7 GiB            0.7 GiB       61.897 mW
``make gate-duty``           9 s            0.3 GiB            too short     150 gates, 16.262 mW
``make check-unit-changes``  0.2 s          14 MB              too short     PASS
``make equiv-mutants``       18 s           0.6 GiB            0.5 GiB       no patch, bad input fails
``make gate-trial``          7 s, then 9 s  0.3, then 0.5 GiB  too short     failed, then passed after a fix
===========================  =============  =================  ============  ===============================

The sampler misses peaks shorter than its period, so a tree figure can be
below the largest process, and a run of a few seconds gives none. ``make ci`` printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 406 s
    SIGNOFF PARTIAL easelo_rnc (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The reports gave the figures of the layout again::

    MASKS changed: Activ Cont GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 NWell Recog Via1 Via2 Via3 Via4 pSD
    SRAM_DRC PASS: the chip's 512 metal1_pin_Offgrid markers are those of RM_IHPSG13_1P_256x32_c2_bm_bist alone, at the same places in the macro
    POWER total 61.8973 mW internal 27.8576 switching 33.9806 leakage 0.0591
    GATE_DUTY new gates 150, estimated saving 16.262 mW over 4158 flops
    CHECK unit_changes PASS: 43 modules, 22 changed and listed with a step, 21 unchanged
    equiv-mutants: tests/multicycle/cases/tdm_clear_raw_reset.patch fails, as it must

The power split is within 0.06% of the sign-off's 61.931 mW. By group it
gives pads 39.023 mW, SRAMs 9.281 mW, register clock pins 5.530 mW, clock
tree 4.770 mW, registers 1.686 mW, other logic 1.349 mW and clock gates
0.259 mW.

``make gate-trial`` failed at its equivalence step, because the job
template had taken a budget and a thread count that its own substitution
did not fill. After the fix in the tool layer (commit 01456cd) the trial
proof ended equivalent in 3 s. Its counts (6 gates inferred for 24 bits,
23,477 cells) differ from run 042's and were not looked into here. Run 062
gives the cause: run 042 ran on release 2.0's RTL.

Not measured: ``make bench`` (32 s in run 057), ``make equiv-release``
(up to 90 min, run 045) and ``make released-builds`` (runs 047 and 058).
The memory of the first two is not recorded anywhere; run 062 measured it,
and run 063 the released builds.
