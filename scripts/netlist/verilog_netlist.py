# ----------------------------------------------------------------------------
# verilog_netlist.py : flat gate-level netlist with cell pin directions
# ----------------------------------------------------------------------------

import re
from pathlib import Path


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.directions = {}

    def direction(self, pin):
        return self.directions.get(pin.split("[")[0])


# Only the pin directions and the macro class are read.
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                master.block = words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                master.directions[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1].split("[")[0] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise NetlistError("no cell views in " + ", ".join(str(path) for path in paths))
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire")


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.constants = set()

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def sinks(self, net):
        return self.loads.get(net, [])

    def input_net(self, cell):
        inputs = [net for pin, net in cell.pins.items()
                  if net is not None and cell.master.direction(pin) == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def output_nets(self, cell):
        return [net for pin, net in cell.pins.items()
                if net is not None and cell.master.direction(pin) == "OUTPUT"]


def tokens_of(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].split()[0]}'")
    return tokens


def statements_of(tokens):
    statement = []
    for token in tokens:
        if token == ("name", "endmodule") and not statement:
            yield [token]
        elif token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Reader:
    def __init__(self, statement, path):
        self.tokens = statement
        self.index = 0
        self.path = path

    def fail(self, message):
        text = " ".join(value for _, value in self.tokens[:8])
        raise NetlistError(f"{self.path}: {message} in statement '{text} ...'")

    def peek(self, value=None):
        if self.index >= len(self.tokens):
            return None
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            return None
        return token

    def take(self, value=None, kind=None):
        token = self.peek()
        if token is None or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}")
        self.index += 1
        return token[1]

    def done(self):
        return self.index >= len(self.tokens)


# Bits of a net expression, most significant first. A constant stands as
# None, and an empty connection gives no bits.
def expression_bits(reader, vectors):
    if reader.peek("{"):
        reader.take("{")
        bits = []
        while True:
            bits += expression_bits(reader, vectors)
            if reader.peek(","):
                reader.take(",")
                continue
            reader.take("}")
            return bits
    token = reader.peek()
    if token is None or token[1] == ")":
        return []
    if token[0] == "number":
        reader.take()
        return [None]
    name = reader.take(kind="name")
    if reader.peek("["):
        reader.take("[")
        high = int(reader.take(kind="number"))
        low = high
        if reader.peek(":"):
            reader.take(":")
            low = int(reader.take(kind="number"))
        reader.take("]")
        return [f"{name}[{index}]" for index in bit_range(high, low)]
    if name in vectors:
        return [f"{name}[{index}]" for index in bit_range(*vectors[name])]
    return [name]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read_netlist(path, masters):
    path = Path(path)
    netlist = Netlist()
    vectors = {}
    aliases = {}
    ended = False
    instances = []

    for statement in statements_of(tokens_of(path.read_text(), path)):
        reader = Reader(statement, path)
        keyword = reader.take(kind="name")
        if ended:
            reader.fail("a second module")
        if keyword == "endmodule":
            ended = True
            continue
        if keyword == "module":
            if netlist.module is not None:
                reader.fail("a nested module")
            netlist.module = reader.take(kind="name")
            continue
        if netlist.module is None:
            reader.fail("a statement outside a module")

        if keyword in DECLARATIONS:
            width = None
            if reader.peek("["):
                reader.take("[")
                high = int(reader.take(kind="number"))
                reader.take(":")
                low = int(reader.take(kind="number"))
                reader.take("]")
                width = (high, low)
            while True:
                name = reader.take(kind="name")
                if width is not None:
                    vectors[name] = width
                if keyword != "wire":
                    bits = [name] if width is None else [f"{name}[{index}]" for index in bit_range(*width)]
                    for bit in bits:
                        netlist.ports[bit] = keyword
                if reader.done():
                    break
                reader.take(",")
            continue

        if keyword == "assign":
            left = expression_bits(reader, vectors)
            reader.take("=")
            right = expression_bits(reader, vectors)
            if not reader.done() or len(left) != len(right) or None in left:
                reader.fail("an assignment other than nets to nets")
            for target, source in zip(left, right):
                if source is None:
                    netlist.constants.add(target)
                else:
                    aliases[target] = source
            continue

        # Cell instance with named connections
        name = reader.take(kind="name")
        master = masters.get(keyword)
        if master is None:
            reader.fail(f"no cell view of {keyword}")
        if name in netlist.cells:
            reader.fail(f"a second instance named {name}")
        cell = Cell(name, master)
        reader.take("(")
        while not reader.peek(")"):
            reader.take(".")
            pin = reader.take(kind="name")
            reader.take("(")
            bits = expression_bits(reader, vectors)
            reader.take(")")
            if master.direction(pin) is None:
                reader.fail(f"no pin {pin} on {keyword}")
            if len(bits) == 1:
                cell.pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    cell.pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            if reader.peek(","):
                reader.take(",")
        reader.take(")")
        if not reader.done():
            reader.fail("text after the connections")
        netlist.cells[name] = cell
        instances.append(cell)

    if netlist.module is None or not ended:
        raise NetlistError(f"{path}: no complete module")

    def resolve(net):
        seen = 0
        while net in aliases and seen < 64:
            net = aliases[net]
            seen += 1
        return net

    # Connectivity
    for port, direction in netlist.ports.items():
        net = resolve(port)
        if direction == "input":
            netlist.drivers.setdefault(net, []).append((None, port))
        else:
            netlist.loads.setdefault(net, []).append((None, port))
    for cell in instances:
        for pin, net in list(cell.pins.items()):
            if net is None:
                continue
            net = resolve(net)
            cell.pins[pin] = net
            direction = cell.master.direction(pin)
            if direction == "OUTPUT":
                netlist.drivers.setdefault(net, []).append((cell, pin))
            elif direction == "INPUT":
                netlist.loads.setdefault(net, []).append((cell, pin))
    return netlist


# ----------------------------------------------------------------------------
# Cell classes of the ASAP7 library
# ----------------------------------------------------------------------------

def is_flop(master):
    return master.name.startswith(("DFF", "SDF"))


def is_latch(master):
    return master.name.startswith(("DHL", "DLL"))


def is_clock_gate(master):
    return master.name.startswith("ICG")


def is_repeater(master):
    return master.name.startswith(("BUF", "INV", "CKINV", "HB"))


def is_inverter(master):
    return master.name.startswith(("INV", "CKINV"))


def fold_indices(name):
    return re.sub(r"\[[0-9]+\]", "[i]", name)


def register_name(cell_name):
    return fold_indices(cell_name.split("$")[0])
