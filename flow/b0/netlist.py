import gzip
import re

# LIBERTY
# Only what the cone comparison needs: pin directions, output functions and which cells hold state.


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin or bus name -> direction
        self.functions = {}     # output pin -> Liberty function
        self.sequential = False
        self.symmetric = False  # every order of the inputs gives the same function
        self.inputs = []        # input pins in name order, the variables of the truth tables
        self.tables = {}        # output pin -> truth table over the inputs
        self.evaluate = {}      # output pin -> function of one bit vector per input
        self.source = {}        # output pin -> the same function as an expression over v[0], v[1] ...


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                cell.pins.setdefault(pin, match.group(1))
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                cell.functions[pin] = match.group(1)
                continue
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                cell.sequential = True
    for cell in cells.values():
        if cell.sequential or not cell.functions:
            continue
        cell.inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
        for output, function in cell.functions.items():
            if cell.pins.get(output) == "output":
                cell.evaluate[output], cell.source[output] = compile_function(function, cell.inputs)
                cell.tables[output] = truth_table(cell.evaluate[output], len(cell.inputs))
        cell.symmetric = all(swap_inputs(table, len(cell.inputs), first) == table
                             for table in cell.tables.values() for first in range(len(cell.inputs) - 1))
    return cells


def compile_function(function, inputs):
    """A Liberty function as a Python function of one bit vector per input, in the order of inputs."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function: {function}")
        elif token == "1":
            value = "(-1)"
        elif token == "0":
            value = "0"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown term {token} in function: {function}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    value = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function: {function}")
    return eval(f"lambda v: {value}"), value


def truth_table(evaluate, count):
    rows = 1 << count
    masks = []
    for index in range(count):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        masks.append(mask)
    return evaluate(masks) & ((1 << rows) - 1)


def swap_inputs(table, count, first):
    """The truth table with inputs first and first + 1 exchanged."""
    result = 0
    for row in range(1 << count):
        if table >> row & 1:
            low = row >> first & 1
            high = row >> (first + 1) & 1
            swapped = row & ~(3 << first) | (low << (first + 1)) | (high << first)
            result |= 1 << swapped
    return result


# VERILOG
# Flat structural netlists as Yosys and OpenROAD write them: ports, wires, assigns and cell instances.

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}         # port bit -> direction
        self.port_order = []
        self.instances = {}     # name -> [cell, {pin bit: net}]
        self.assigns = []       # (target net, source net or constant)


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        width, rest = text.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        width = int(width) if width else 32
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xXzZ":
                bits += "x" * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return [("const", bit) for bit in bits]


def read_verilog(path, cells):
    with open(path) as handle:
        stream = list(tokens_of(handle.read()))
    netlist = Netlist()
    ranges = {}
    position = 0

    def peek(offset=0):
        return stream[position + offset] if position + offset < len(stream) else ("end", None)

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected}, read {token[1]} at token {position}")
        return token

    def bits_of(name):
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits += expression()
                if take()[1] == "}":
                    return bits
        if kind == "number":
            take()
            return constant_bits(value)
        take()
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            if peek()[1] == ":":
                take()
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return bits_of(value)

    def declaration(direction):
        span = None
        if peek()[1] == "[":
            take()
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
            span = (msb, lsb)
        while True:
            name = take()[1]
            if span is not None:
                ranges[name] = span
            if direction in ("input", "output", "inout"):
                for bit in bits_of(name):
                    netlist.ports[bit] = direction
                    netlist.port_order.append(bit)
            if take()[1] == ";":
                return

    take("module")
    take()
    if peek()[1] == "(":
        while take()[1] != ";":
            pass
    while True:
        kind, value = peek()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            declaration(value)
        elif value == "assign":
            take()
            target = expression()
            take("=")
            source = expression()
            take(";")
            for bit, driver in zip(target, source):
                netlist.assigns.append((bit, driver))
        else:
            cell = take()[1]
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take()
                if len(bits) == 1 and cell in cells and pin in cells[cell].pins:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            take(")")
            take(";")
            netlist.instances[name] = [cell, pins]
    return netlist
