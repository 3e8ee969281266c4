# CLOCK GATE ENABLES AT THE WORKLOAD
# Each gate's enable is counted over the workload window of the chip
# testbench, and the saving is estimated from the flops behind it. The
# per-flop figures come from the sign-off power report of the folded RTL
# before any gate was added (runs/031-fold-layout.rst): 3.2 uW is the mean of
# the flops whose output toggles less than once in a hundred clocks, and the
# leaf buffers' 6.63 mW shared over 7,235 flops gives 0.9 uW.
GATE_DUTY_OUT ?= build/checks/gate_duty
GATE_FLOP_UW ?= 3.2
GATE_STOPPED_UW ?= 0.006
GATE_LEAF_UW ?= 0.9
GATE_OPEN_UW ?= 3.0
# The connection table's entries and the forwarded ring clocks had gates in 1.2.
GATE_EXISTING := u_core.u_stream.u_table.* u_core.u_clkrst.*

.PHONY: gate-duty
gate-duty: $(NETLIST)
	@PYTHONDONTWRITEBYTECODE=1 python3 scripts/gate_duty.py --bench "$(BENCH) --source ." --netlist $(NETLIST) \
	  --flop-uw $(GATE_FLOP_UW) --stopped-uw $(GATE_STOPPED_UW) --leaf-uw $(GATE_LEAF_UW) --gate-uw $(GATE_OPEN_UW) \
	  --existing $(GATE_EXISTING) \
	  --out $(GATE_DUTY_OUT)
