#!/usr/bin/env python3
import argparse
import fnmatch
import sys

from cone_logic import Cones, ConeTooBig, Diagram, Sampler, implied
from netlist import BUFFERS, Netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--free", nargs="*", default=[], help="patterns of gates whose flops load on the gated clock alone")
parser.add_argument("--capture", nargs="*", default=["test_mode=1", "scan_en=0"], help="port values held in capture")
parser.add_argument("--patterns", type=int, default=2048, help="random patterns tried before a proof")
parser.add_argument("--node-limit", type=int, default=2000000, help="decision diagram nodes allowed for one gate")
parser.add_argument("--list", action="store_true", help="list each gate's flops")
args = parser.parse_args()
sys.setrecursionlimit(20000)


def fail(text):
    print(f"GATE_FAULTS FAIL: {text}")
    sys.exit(1)


try:
    netlist = Netlist(args.netlist)
except (OSError, ValueError) as error:
    fail(f"cannot run: {error}")

ties = {}
for setting in args.capture:
    port, _, value = setting.partition("=")
    if netlist.ports.get(port) != "input" or value not in ("0", "1"):
        fail(f"cannot run: no input port {port} to hold at {value!r} in {args.netlist}")
    ties[port] = int(value)

gates = sorted(name for name, cell in netlist.cells.items() if cell.kind == "clock_gate")
if not gates:
    fail(f"no clock gate in {args.netlist}")
unused = [pattern for pattern in args.free if not any(fnmatch.fnmatchcase(gate, pattern) for gate in gates)]
if unused:
    fail(f"no gate matches {' '.join(unused)}")
counted = [gate for gate in gates if not any(fnmatch.fnmatchcase(gate, pattern) for pattern in args.free)]


# GATED FLOPS
# The layout puts buffers and inverter pairs on the gated clock; any other
# cell there is a structure this count does not model.
def clocked_flops(gate):
    if "GCLK" not in gate.pins:
        raise ValueError(f"{gate.name} has no GCLK connection")
    flops = []
    for net in netlist.fanout(gate.pins["GCLK"]):
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells.get(name) if name is not None else None
            if cell is None:
                raise ValueError(f"the gated clock of {gate.name} reaches port {pin}")
            if cell.kind == "physical" or (cell.kind == "logic" and (cell.base in BUFFERS or cell.base == "inv")):
                continue
            if cell.kind == "state" and pin == cell.clock_pin:
                if "D" not in cell.pins:
                    raise ValueError(f"{name} has no D connection")
                flops.append(cell)
                continue
            raise ValueError(f"the gated clock of {gate.name} reaches {name}/{pin}")
    if not flops:
        raise ValueError(f"{gate.name} clocks no flop")
    return sorted(flops, key=lambda cell: cell.name)


# HOLD PATH
# A flop holds when its D equals its Q in every state with GATE low. The
# values that GATE low implies are set first and the D cone is cut to what
# still matters; a decision diagram of D against Q, conjoined with GATE low
# where the cut alone does not settle it, then decides exactly. The flops
# of one gate share the diagram.
cones = Cones(netlist, ties)


class Proof:
    def __init__(self, gate_net):
        self.gate_net = gate_net
        self.forced = implied(cones, gate_net, 0)
        self.start()

    def start(self):
        self.diagram = Diagram(args.node_limit)
        self.restricted = {}
        self.enable = cones.evaluate(cones.order([self.gate_net]), {}, self.diagram.variable,
                                     self.diagram.constant)[self.gate_net]
        self.fresh = True

    # A diagram keeps every node it made, so a full one is started again
    # from the enable alone; a flop that fills a fresh one is too big.
    def holds(self, flop):
        try:
            return self.compare(flop)
        except ConeTooBig:
            if self.fresh:
                raise
            self.start()
            return self.compare(flop)

    def compare(self, flop):
        self.fresh = False
        diagram = self.diagram
        data = flop.pins["D"]
        kept, known, skip = cones.restrict(data, self.forced)
        for net, bit in known.items():
            if bit is not None and net not in self.restricted:
                self.restricted[net] = diagram.constant(bit)
        cones.evaluate(kept, self.restricted, diagram.variable, diagram.constant, skip)
        difference = self.restricted[data] ^ diagram.variable(("state", flop.name))
        return difference.node == 0 or (~self.enable & difference).node == 0


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# GATES
# A random pattern with GATE low and D unlike Q shows a load at once; the
# gates without one go to the decision diagrams.
sampler = Sampler(cones, args.patterns)
total = 0
redundant_gates = 0
print(f"GATE_FAULTS {len(counted)} of {len(gates)} clock gates counted in {args.netlist}, "
      f"with {' '.join(args.capture)} in capture")
for gate_name in counted:
    gate = netlist.cells[gate_name]
    verdicts = {}
    loading = None
    try:
        if "GATE" not in gate.pins:
            raise ValueError(f"{gate_name} has no GATE connection")
        gate_net = gate.pins["GATE"]
        flops = clocked_flops(gate)
        low = ~sampler.value(gate_net)
        for flop in flops:
            if low & (sampler.value(flop.pins["D"]) ^ sampler.variable(("state", flop.name))) & sampler.mask:
                verdicts[flop.name] = False
                loading = (flop, "random pattern")
                break
        if loading is None:
            proof = Proof(gate_net)
            for flop in flops:
                verdicts[flop.name] = proof.holds(flop)
                if not verdicts[flop.name]:
                    loading = (flop, "decision diagram")
                    break
    except ConeTooBig as error:
        fail(f"cannot run: a cone behind {gate_name} is too big to decide ({error})")
    except ValueError as error:
        fail(f"cannot run: {error}")

    if loading is None:
        faults = [f"{gate_name}/{pin} stuck-at-1" for pin in ("GATE", "SCE") if pin in gate.pins]
        total += len(faults)
        redundant_gates += 1
        print(f"  {', '.join(faults)}: {plural(len(flops), 'flop')}, all hold with GATE low")
    else:
        flop, method = loading
        print(f"  {gate_name}: 0, {plural(len(flops), 'flop')}, {flop.name} loads with GATE low ({method})")
    if args.list:
        for flop in flops:
            verdict = {True: " holds", False: " loads"}.get(verdicts.get(flop.name), "")
            print(f"      {flop.name}{verdict}")
print(f"GATE_FAULTS {total} redundant faults at {redundant_gates} of {len(gates)} clock gates")
