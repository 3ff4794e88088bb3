import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

# Output pins of the kit's cells, pads and macros
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}

FLOP_CELLS = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
LATCH_CELLS = re.compile(r"sg13g2_dl[lh]r?q?_\d+$")
BUFFER_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}

    def net(self, pin):
        """The single net on a scalar pin, or None."""
        nets = self.pins.get(pin)
        if not nets:
            return None
        return nets[0]

    @property
    def path(self):
        return plain_name(self.name)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 10 if base == "d" else 8), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + b for b in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # name -> direction
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> Instance
        self.drivers = {}        # net -> (instance, pin)
        self.loads = {}          # net -> [(instance, pin)]
        self.top = None
        with open(path) as handle:
            text = handle.read()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith("/")]
        self._parse(tokens)
        self._index()

    # READING
    def _parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            end = position
            while tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.top = statement[1]
            elif head in ("input", "output", "inout", "wire"):
                self._declare(head, statement[1:])
            elif head == "assign":
                raise ValueError(f"{self.path}: assign statements are not expected in a layout netlist")
            elif head not in KEYWORDS:
                self._instance(statement)

    def _declare(self, kind, rest):
        bus = None
        if rest and rest[0] == "[":
            bus = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if bus:
                self.ranges[name] = bus
            if kind != "wire":
                self.ports[name] = kind

    def _instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] == "#":
            raise ValueError(f"{self.path}: parameters on {name} are not expected")
        inst = Instance(name, cell)
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise ValueError(f"{self.path}: {name}: unexpected {statement[position]!r}")
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                token = statement[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            inst.pins[pin] = self._expression(statement[start:position])
            position += 1
        self.instances[name] = inst

    def _expression(self, tokens):
        items = [t for t in tokens if t not in ("{", "}")]
        nets = []
        index = 0
        while index < len(items):
            token = items[index]
            if token == ",":
                index += 1
                continue
            if "'" in token:
                nets.extend(constant_bits(token))
                index += 1
                continue
            if index + 1 < len(items) and items[index + 1] == "[":
                if items[index + 3] == ":":
                    msb, lsb = int(items[index + 2]), int(items[index + 4])
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
                    index += 6
                else:
                    nets.append(f"{token}[{items[index + 2]}]")
                    index += 4
                continue
            if token in self.ranges:
                msb, lsb = self.ranges[token]
                step = -1 if msb >= lsb else 1
                nets.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                nets.append(token)
            index += 1
        return nets

    def _index(self):
        for inst in self.instances.values():
            for pin, nets in inst.pins.items():
                table = self.drivers if pin in OUTPUT_PINS else None
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if table is not None:
                        if net in table:
                            raise ValueError(f"{self.path}: net {net} has two drivers")
                        table[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))

    # QUERIES
    def driver(self, net):
        return self.drivers.get(net, (None, None))

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]

    def pad_of_port(self, port_bit):
        """The pad cell whose pad pin is on a chip port."""
        for inst, pin in self.loads.get(port_bit, []):
            if pin == "pad":
                return inst
        return None

    def flops(self):
        return [inst for inst in self.instances.values() if FLOP_CELLS.match(inst.cell)]

    def through_buffers(self, net):
        """Follow a net back through buffers and inverters to its first other driver.

        Returns (instance, pin, inversions); the instance is None for a
        constant, a chip input or an undriven net."""
        inversions = 0
        while True:
            if net.startswith("1'b"):
                return None, net, inversions
            inst, pin = self.driver(net)
            if inst is None:
                return None, net, inversions
            if BUFFER_CELLS.match(inst.cell):
                net = inst.net("A")
            elif INVERTER_CELLS.match(inst.cell):
                net = inst.net("A")
                inversions += 1
            else:
                return inst, pin, inversions

    def tied_value(self, net):
        """1 or 0 when a net is held by a tie cell or a constant, else None."""
        inst, pin, inversions = self.through_buffers(net)
        if inst is None:
            if pin.startswith("1'b") and pin[3] in "01":
                return int(pin[3]) ^ (inversions & 1)
            return None
        if inst.cell == "sg13g2_tiehi":
            return 1 ^ (inversions & 1)
        if inst.cell == "sg13g2_tielo":
            return inversions & 1
        return None


def load(path):
    try:
        return Netlist(path)
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read netlist: {error}")
        sys.exit(1)
