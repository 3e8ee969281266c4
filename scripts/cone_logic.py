import random

from netlist import TIES

AND, OR, XOR = range(3)
TERMINAL = 1 << 30


class ConeTooBig(Exception):
    pass


class Diagram:
    """Reduced ordered decision diagrams over the leaves of a cone."""

    def __init__(self, limit):
        self.level = [TERMINAL, TERMINAL]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.limit = limit
        self.order = {}

    def variable(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return Bit(self, self._node(self.order[key], 0, 1))

    def constant(self, value):
        return Bit(self, 1 if value else 0)

    def _node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.level)
            if node >= self.limit:
                raise ConeTooBig(f"more than {self.limit} diagram nodes")
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = node
        return node

    def apply(self, operation, first, second):
        if operation == AND:
            if first == 0 or second == 0:
                return 0
            if first == 1 or first == second:
                return second
            if second == 1:
                return first
        elif operation == OR:
            if first == 1 or second == 1:
                return 1
            if first == 0 or first == second:
                return second
            if second == 0:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
            if second == 0:
                return first
        if first > second:
            first, second = second, first
        key = (operation, first, second)
        result = self.cache.get(key)
        if result is None:
            level = min(self.level[first], self.level[second])
            first_low, first_high = (self.low[first], self.high[first]) if self.level[first] == level else (first, first)
            second_low, second_high = (self.low[second], self.high[second]) if self.level[second] == level else (second, second)
            result = self._node(level, self.apply(operation, first_low, second_low),
                                self.apply(operation, first_high, second_high))
            self.cache[key] = result
        return result

    def example(self, node):
        """One assignment of the leaves under which node is 1."""
        names = {level: key for key, level in self.order.items()}
        assignment = {}
        while node > 1:
            if self.high[node] != 0:
                assignment[names[self.level[node]]] = 1
                node = self.high[node]
            else:
                assignment[names[self.level[node]]] = 0
                node = self.low[node]
        return assignment


class Bit:
    __slots__ = ("diagram", "node")

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def __and__(self, other):
        return Bit(self.diagram, self.diagram.apply(AND, self.node, other.node))

    def __or__(self, other):
        return Bit(self.diagram, self.diagram.apply(OR, self.node, other.node))

    def __xor__(self, other):
        return Bit(self.diagram, self.diagram.apply(XOR, self.node, other.node))

    def __invert__(self):
        return Bit(self.diagram, self.diagram.apply(XOR, self.node, 1))


class Cones:
    """Values of nets over the leaves of their cones: flop and latch states,
    ports, SRAM outputs and gated clocks. Ports named in ties are constants."""

    def __init__(self, netlist, ties):
        self.netlist = netlist
        self.ties = ties
        self._shapes = {}

    def inputs(self, net):
        """The cell that computes net from its input pins, or None at a leaf."""
        if net in ("1'b0", "1'b1"):
            return None
        if net not in self.netlist.drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = self.netlist.drivers[net]
        if name is None:
            return None
        cell = self.netlist.cells[name]
        if cell.kind in ("logic", "pad") and cell.function is not None:
            return cell
        return None

    def order(self, roots, stop=()):
        """Nets of the cones of roots, every net after the nets it depends on."""
        done = set(stop)
        active = set()
        order = []
        for root in roots:
            if root in done:
                continue
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    active.discard(net)
                    done.add(net)
                    order.append(net)
                    continue
                if net in done:
                    continue
                if net in active:
                    raise ValueError(f"combinational loop through net {net}")
                active.add(net)
                stack.append((net, True))
                cell = self.inputs(net)
                if cell is not None:
                    for pin, source in cell.pins.items():
                        if pin not in cell.outputs and source not in done:
                            stack.append((source, False))
        return order

    def leaf(self, net, variable, constant):
        if net in ("1'b0", "1'b1"):
            return constant(net == "1'b1")
        name, pin = self.netlist.drivers[net]
        if name is None:
            if net in self.ties:
                return constant(self.ties[net])
            return variable(("port", net))
        cell = self.netlist.cells[name]
        if cell.kind == "tie":
            return constant(TIES[cell.base][1])
        if cell.kind == "state":
            state = variable(("state", name))
            return ~state if pin == "Q_N" else state
        return variable(("net", net))

    def evaluate(self, order, values, variable, constant, skip=None):
        """Fill values for every net of order; skip gives, per net, inputs
        that may take any value."""
        for net in order:
            if net in values:
                continue
            cell = self.inputs(net)
            if cell is None:
                values[net] = self.leaf(net, variable, constant)
                continue
            loose = skip.get(net, ()) if skip else ()
            pins = {pin: constant(0) if pin in loose else values[source]
                    for pin, source in cell.pins.items() if pin not in cell.outputs}
            values[net] = eval(cell.function, {}, pins)
        return values

    # CONSTANTS AND DON'T-CARES
    def shape(self, cell, known):
        """The output of cell as 0, 1 or None (unknown) for inputs known to
        be 0 or 1 or unknown, and the unknown inputs that the output
        depends on."""
        key = (cell.function, tuple(sorted(known.items())))
        if key in self._shapes:
            return self._shapes[key]
        unknown = [pin for pin, value in known.items() if value is None]
        outputs = {}
        for bits in range(1 << len(unknown)):
            pins = dict(known)
            for index, pin in enumerate(unknown):
                pins[pin] = bits >> index & 1
            outputs[bits] = eval(cell.function, {}, pins) & 1
        relevant = {pin for index, pin in enumerate(unknown)
                    if any(outputs[bits] != outputs[bits | 1 << index] for bits in outputs if not bits >> index & 1)}
        values = set(outputs.values())
        result = (values.pop() if len(values) == 1 else None, relevant)
        self._shapes[key] = result
        return result

    def restrict(self, root, forced):
        """Nets of the cone of root that matter once the forced nets hold
        their values, in order, with each net's inputs that do not matter."""
        order = self.order([root], stop=forced)
        known = dict(forced)
        skip = {}
        for net in order:
            cell = self.inputs(net)
            if cell is None:
                if net in ("1'b0", "1'b1"):
                    known[net] = int(net == "1'b1")
                elif self.netlist.drivers[net][0] is None:
                    known[net] = self.ties.get(net)
                else:
                    name = self.netlist.drivers[net][0]
                    cell = self.netlist.cells[name]
                    known[net] = TIES[cell.base][1] if cell.kind == "tie" else None
                continue
            inputs = {pin: known[source] for pin, source in cell.pins.items() if pin not in cell.outputs}
            value, relevant = self.shape(cell, inputs)
            known[net] = value
            skip[net] = {pin for pin, bit in inputs.items() if bit is None and pin not in relevant}
        needed = {root}
        for net in reversed(order):
            if net not in needed or known.get(net) is not None:
                continue
            cell = self.inputs(net)
            if cell is not None:
                for pin, source in cell.pins.items():
                    if pin not in cell.outputs and pin not in skip[net]:
                        needed.add(source)
        kept = [net for net in order if net in needed and (known[net] is None or net == root)]
        return kept, known, skip


class Sampler:
    """Bit-parallel simulation of every cone with random leaves, the same
    pattern set for the whole netlist."""

    def __init__(self, cones, width, seed=1):
        self.cones = cones
        self.width = width
        self.mask = (1 << width) - 1
        self.generator = random.Random(seed)
        self.leaves = {}
        self.values = {}

    def variable(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.generator.getrandbits(self.width)
        return self.leaves[key]

    def constant(self, value):
        return -1 if value else 0

    def value(self, net):
        self.cones.evaluate(self.cones.order([net], stop=self.values), self.values, self.variable, self.constant)
        return self.values[net]


def same_nets(netlist, net):
    """Every net equal to net or to its inverse through buffers and
    inverters, with its polarity against net."""
    root, inverted = netlist.source(net, invert=True)
    found = netlist.fanout(root)
    return {other: polarity ^ inverted for other, polarity in found.items()}


def implied(cones, net, value):
    """Nets whose values follow from net holding value: its copies, and
    backwards through each driver whose inputs must then all take fixed
    values (an OR gate that is low, an AND gate that is high)."""
    found = {}
    work = [(net, value)]
    while work:
        net, value = work.pop()
        for other, polarity in same_nets(cones.netlist, net).items():
            if other in found:
                continue
            found[other] = value ^ polarity
            cell = cones.inputs(other)
            if cell is None or cell.kind != "logic":
                continue
            pins = [pin for pin in cell.pins if pin not in cell.outputs]
            fixed = None
            for bits in range(1 << len(pins)):
                assignment = {pin: bits >> index & 1 for index, pin in enumerate(pins)}
                if eval(cell.function, {}, assignment) & 1 == found[other]:
                    fixed = dict(assignment) if fixed is None else \
                        {pin: bit for pin, bit in fixed.items() if assignment[pin] == bit}
            for pin, bit in (fixed or {}).items():
                if cell.pins[pin] not in found:
                    work.append((cell.pins[pin], bit))
    return found
