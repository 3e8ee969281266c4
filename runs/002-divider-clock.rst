002 Divided clocks and the early sign-off run
=============================================

The first ``signoff run --early`` on the stitched placement did not finish:
after 15 minutes the timing sessions of every mode had printed nothing, and
the run was stopped. A session of our own that read the same database and
the func constraints piece by piece stopped at the first timing update as
soon as ``mii.sdc`` was read, and ran in 6 s without it.

The cause was the source of ``mii_clk_div`` (and ``tdm_clk_div``): the clock
pin of the divider flop. With the source moved to the ``ring_clk`` port, and
the generated clock still on the flop's output, the update took 6 s again.

================================  ==================  ==================
Check                             Before              After
================================  ==================  ==================
early run, func timing            no end in 15 min    75 s
constrained                       not reached         26 of 26 passed
exceptions                        not reached         3 of 3 passed
================================  ==================  ==================

The same run showed three false paths to the forwarded and divided clock pins
that matched no path; they were removed, and the clock pins keep output
delays only so that every output is constrained. Its ``sdc`` check still fails
where the limits give no port budget: ``rst_n``, ``irq_n`` and ``wake_out`` in
func, every port in shift and capture, and the input driver. Those entries
belong in the sign-off configuration.
