import re
from pathlib import Path

# KIT CELLS
# Logic cells by name without the drive strength, each with its output pin
# and function.
LOGIC = {
    "a21o": ("X", "(A1 & A2) | B1"),
    "a21oi": ("Y", "~((A1 & A2) | B1)"),
    "a221oi": ("Y", "~((A1 & A2) | (B1 & B2) | C1)"),
    "a22oi": ("Y", "~((A1 & A2) | (B1 & B2))"),
    "and2": ("X", "A & B"),
    "and3": ("X", "A & B & C"),
    "and4": ("X", "A & B & C & D"),
    "buf": ("X", "A"),
    "dlygate4sd1": ("X", "A"),
    "dlygate4sd2": ("X", "A"),
    "dlygate4sd3": ("X", "A"),
    "inv": ("Y", "~A"),
    "mux2": ("X", "(A0 & ~S) | (A1 & S)"),
    "mux4": ("X", "(A0 & ~S0 & ~S1) | (A1 & S0 & ~S1) | (A2 & ~S0 & S1) | (A3 & S0 & S1)"),
    "nand2": ("Y", "~(A & B)"),
    "nand2b": ("Y", "~(~A_N & B)"),
    "nand3": ("Y", "~(A & B & C)"),
    "nand3b": ("Y", "~(~A_N & B & C)"),
    "nand4": ("Y", "~(A & B & C & D)"),
    "nor2": ("Y", "~(A | B)"),
    "nor2b": ("Y", "~(A | ~B_N)"),
    "nor3": ("Y", "~(A | B | C)"),
    "nor4": ("Y", "~(A | B | C | D)"),
    "o21ai": ("Y", "~((A1 | A2) & B1)"),
    "or2": ("X", "A | B"),
    "or3": ("X", "A | B | C"),
    "or4": ("X", "A | B | C | D"),
    "xnor2": ("Y", "~(A ^ B)"),
    "xor2": ("X", "A ^ B"),
}
BUFFERS = ("buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3")

# Flops and latches with their clock pin, and clock gates.
STATE = {
    "dfrbp": "CLK", "dfrbpq": "CLK", "sdfrbp": "CLK", "sdfrbpq": "CLK", "sdfbbp": "CLK",
    "dlhq": "GATE", "dlhr": "GATE", "dlhrq": "GATE", "dllr": "GATE_N", "dllrq": "GATE_N",
}
STATE_INPUTS = {"CLK", "GATE", "GATE_N", "D", "RESET_B", "SET_B", "SCD", "SCE"}
CLOCK_GATES = {"slgcp": {"CLK", "GATE", "SCE"}, "lgcp": {"CLK", "GATE"}}
TIES = {"tiehi": ("L_HI", 1), "tielo": ("L_LO", 0)}
PHYSICAL = {"decap": set(), "fill": set(), "antennanp": {"A"}}

# Pads by full name: the pin that the pad drives, the pin it copies, and
# its other pins.
PADS = {
    "sg13g2_IOPadIn": ("p2c", "pad", set()),
    "sg13g2_IOPadOut4mA": ("pad", "c2p", set()),
    "sg13g2_IOPadOut16mA": ("pad", "c2p", set()),
    "sg13g2_IOPadOut30mA": ("pad", "c2p", set()),
    "sg13g2_IOPadVdd": (None, None, {"vdd", "vss", "iovdd", "iovss"}),
    "sg13g2_IOPadVss": (None, None, {"vdd", "vss", "iovdd", "iovss"}),
    "sg13g2_IOPadIOVdd": (None, None, {"vdd", "vss", "iovdd", "iovss"}),
    "sg13g2_IOPadIOVss": (None, None, {"vdd", "vss", "iovdd", "iovss"}),
}
FUNCTIONS = {name: compile(expression, name, "eval") for name, (_, expression) in LOGIC.items()}
FUNCTIONS.update({name: compile(source, name, "eval") for name, (_, source, _) in PADS.items() if source})

SRAM = re.compile(r"RM_IHPSG13_[12]P_\d+x\d+_c\d_bm_bist$")
SRAM_OUTPUTS = ("A_DOUT", "B_DOUT")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01])|(\d+)|(.)", re.S)


class Cell:
    def __init__(self, name, type_name, pins):
        self.name = name
        self.type = type_name
        self.pins = pins
        base = re.sub(r"_\d+$", "", type_name[len("sg13g2_"):]) if type_name.startswith("sg13g2_") else None
        self.base = base
        self.function = None
        self.outputs = set()
        if type_name in PADS:
            output, source, other = PADS[type_name]
            self.kind = "pad"
            known = {pin for pin in (output, source) if pin} | other
            if output:
                self.outputs = {output}
                self.function = FUNCTIONS[type_name]
        elif SRAM.match(type_name):
            self.kind = "sram"
            known = None
            self.outputs = {pin for pin in pins if pin.split("[")[0] in SRAM_OUTPUTS}
        elif base in LOGIC:
            self.kind = "logic"
            output, expression = LOGIC[base]
            known = {output} | set(re.findall(r"\w+", expression))
            self.outputs = {output}
            self.function = FUNCTIONS[base]
        elif base in STATE:
            self.kind = "state"
            known = STATE_INPUTS | {"Q", "Q_N"}
            self.outputs = {"Q", "Q_N"} & set(pins)
        elif base in CLOCK_GATES:
            self.kind = "clock_gate"
            known = CLOCK_GATES[base] | {"GCLK"}
            self.outputs = {"GCLK"} & set(pins)
        elif base in TIES:
            self.kind = "tie"
            known = {TIES[base][0]}
            self.outputs = known & set(pins)
        elif base in PHYSICAL:
            self.kind = "physical"
            known = PHYSICAL[base]
        else:
            raise ValueError(f"{name}: cell {type_name} is not in the kit table")
        if known is not None and set(pins) - known:
            raise ValueError(f"{name}: {type_name} has no pin {' '.join(sorted(set(pins) - known))}")
        if self.kind == "logic" and known - self.outputs - set(pins):
            raise ValueError(f"{name}: {type_name} leaves {' '.join(sorted(known - self.outputs - set(pins)))} open")
        self.outputs &= set(pins)

    @property
    def clock_pin(self):
        return STATE.get(self.base) if self.kind == "state" else None


class Netlist:
    """One flat module of kit cells, with the driver and loads of every net."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.buses = {}
        self._parse(Path(path).read_text())
        for name, direction in self.ports.items():
            if direction == "input":
                self._drive(name, (None, name))
            else:
                self.loads.setdefault(name, []).append((None, name))
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if pin in cell.outputs:
                    self._drive(net, (cell.name, pin))
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))

    def _drive(self, net, driver):
        if net in ("1'b0", "1'b1"):
            raise ValueError(f"{driver[0]}/{driver[1]} drives a constant")
        if net in self.drivers:
            raise ValueError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    # PARSER
    def _parse(self, text):
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped:
                tokens.append(("name", escaped[1:]))
            elif word:
                tokens.append(("keyword" if word in KEYWORDS else "name", word))
            elif constant:
                tokens.append(("constant", f"1'b{constant[-1]}"))
            elif number:
                tokens.append(("number", int(number)))
            elif symbol:
                tokens.append(("symbol", symbol))
        self.tokens = tokens
        self.position = 0
        self._expect("keyword", "module")
        self.module = self._take("name")
        if self._peek() == ("symbol", "("):
            self._take()
            while self._peek() != ("symbol", ")"):
                self._take("name")
                if self._peek() == ("symbol", ","):
                    self._take()
            self._take()
        self._expect("symbol", ";")
        while True:
            kind, value = self._peek()
            if (kind, value) == ("keyword", "endmodule"):
                self._take()
                break
            if kind == "keyword" and value in ("input", "output", "inout", "wire"):
                self._declaration()
            elif kind == "name":
                self._instance()
            else:
                raise ValueError(f"{self.path}: cannot parse '{value}' in module {self.module}")
        if self.position != len(tokens):
            raise ValueError(f"{self.path}: text after endmodule; a flat netlist of one module is expected")

    def _peek(self):
        if self.position >= len(self.tokens):
            raise ValueError(f"{self.path}: the netlist ends early")
        return self.tokens[self.position]

    def _take(self, kind=None):
        token = self._peek()
        if kind and token[0] != kind:
            raise ValueError(f"{self.path}: expected a {kind}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def _expect(self, kind, value):
        if self._peek() != (kind, value):
            raise ValueError(f"{self.path}: expected '{value}', found '{self._peek()[1]}'")
        self._take()

    def _range(self):
        if self._peek() != ("symbol", "["):
            return None
        self._take()
        high = self._take("number")
        self._expect("symbol", ":")
        low = self._take("number")
        self._expect("symbol", "]")
        return range(low, high + 1) if low <= high else range(low, high - 1, -1)

    def _declaration(self):
        direction = self._take()
        bits = self._range()
        while True:
            name = self._take("name")
            if bits is not None:
                self.buses[name] = bits
            if direction != "wire":
                for bit in [f"{name}[{index}]" for index in bits] if bits is not None else [name]:
                    self.ports[bit] = direction
            if self._peek() == ("symbol", ","):
                self._take()
                continue
            self._expect("symbol", ";")
            return

    def _instance(self):
        type_name = self._take("name")
        name = self._take("name")
        if name in self.cells:
            raise ValueError(f"{self.path}: two instances named {name}")
        self._expect("symbol", "(")
        pins = {}
        while self._peek() != ("symbol", ")"):
            self._expect("symbol", ".")
            pin = self._take("name")
            self._expect("symbol", "(")
            nets = self._expression() if self._peek() != ("symbol", ")") else []
            self._expect("symbol", ")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            if self._peek() == ("symbol", ","):
                self._take()
        self._take()
        self._expect("symbol", ";")
        self.cells[name] = Cell(name, type_name, pins)

    def _expression(self):
        """The nets of a connection, most significant first."""
        kind, value = self._peek()
        if (kind, value) == ("symbol", "{"):
            self._take()
            nets = self._expression()
            while self._peek() == ("symbol", ","):
                self._take()
                nets += self._expression()
            self._expect("symbol", "}")
            return nets
        if kind == "constant":
            self._take()
            return [value]
        name = self._take("name")
        if self._peek() == ("symbol", "["):
            self._take()
            index = self._take("number")
            self._expect("symbol", "]")
            if name not in self.buses or index not in self.buses[name]:
                raise ValueError(f"{self.path}: {name}[{index}] selects no declared bus bit")
            return [f"{name}[{index}]"]
        if name in self.buses:
            return [f"{name}[{index}]" for index in reversed(self.buses[name])]
        return [name]

    # TRACING
    def source(self, net, through=BUFFERS, invert=False):
        """Follow a net back through buffers (and inverters if asked) to the
        net that feeds them; returns that net and whether it was inverted."""
        inverted = False
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, pin = self.drivers[net]
            if name is None:
                break
            cell = self.cells[name]
            if cell.type == "sg13g2_IOPadIn":
                net = cell.pins["pad"]
            elif cell.kind == "logic" and cell.base in through:
                net = cell.pins["A"]
            elif cell.kind == "logic" and invert and cell.base == "inv":
                net = cell.pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    def fanout(self, net):
        """Every net that carries net or its inverse through buffers,
        inverters and input pads, with its polarity."""
        found = {net: False}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.loads.get(current, []):
                if name is None:
                    continue
                cell = self.cells[name]
                inverter = cell.kind == "logic" and cell.base == "inv"
                if not (inverter or cell.type == "sg13g2_IOPadIn" or (cell.kind == "logic" and cell.base in BUFFERS)):
                    continue
                for output in cell.outputs:
                    if cell.pins[output] not in found:
                        found[cell.pins[output]] = found[current] ^ inverter
                        stack.append(cell.pins[output])
        return found
