import argparse
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys

from netlist import read_liberty, read_verilog

SKIPPED_INPUTS = {"CLK", "SI", "SE", "clk_core", "scan_en", "test_mode"}
TIE_MASTERS = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}
INVERTER_MASTER = "INVx1_ASAP7_75t_R"
BLOCK = 2560            # vectors a seed gives
WIDTH = BLOCK           # vectors of the current round
FULL = (1 << WIDTH) - 1
WEAK = 0.01             # share of alike bits below which a signature is weak
ROUNDS = 2
MATCH_BLOCKS = 4
CHECK_BLOCKS = 2
TRIALS = 6              # database nets tried as the place of each B0 net
PAIR_ATTEMPTS = 12


def register_name(name):
    """A register's name without the cell kind that Yosys appends, which an enable or reset can change."""
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name.replace("\\", ""))


# GRAPH
# A flat netlist as drivers and loads. Names lose the database's escapes, so that they compare with the
# synthesized netlists.

class Graph:
    def __init__(self, cells):
        self.cells = cells
        self.masters = {}       # instance -> cell name
        self.pins = {}          # instance -> {pin: net}
        self.outputs = {}       # instance -> [output pins]
        self.driver = {}        # net -> (instance, pin), ("port", bit) or ("const", bit)
        self.loads = {}         # net -> set of (instance, pin), with ("port", bit) for an output port
        self.ports = {}         # port bit -> (direction, net)

    def add_instance(self, name, master, pins, direction):
        self.masters[name] = master
        self.pins[name] = dict(pins)
        self.outputs[name] = []
        for pin, net in pins.items():
            if direction(pin) == "output":
                self.outputs[name].append(pin)
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, set()).add((name, pin))

    def add_port(self, bit, direction, net):
        self.ports[bit] = (direction, net)
        if direction == "input":
            self.driver[net] = ("port", bit)
        else:
            self.loads.setdefault(net, set()).add(("port", bit))

    def combinational(self, instance):
        cell = self.cells.get(self.masters[instance])
        return cell is not None and not cell.sequential and bool(cell.tables) \
            and all(pin in cell.tables for pin in self.outputs[instance])

    def buffer(self, instance):
        if not self.combinational(instance):
            return False
        cell = self.cells[self.masters[instance]]
        return len(cell.inputs) == 1 and list(cell.tables.values()) == [0b10]

    def logic_driver(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] in ("port", "const") or not self.combinational(driver[0]):
            return None
        return driver[0]


def liberty_direction(cells, master):
    cell = cells.get(master)
    if cell is None:
        raise SystemExit(f"no Liberty for cell {master}")

    def direction(pin):
        value = cell.pins.get(pin, cell.pins.get(pin.split("[")[0]))
        if value is None:
            raise SystemExit(f"cell {master} has no pin {pin}")
        return value
    return direction


def graph_of_verilog(path, cells):
    netlist = read_verilog(path, cells)
    graph = Graph(cells)
    alias = dict(netlist.assigns)

    def resolve(net):
        while not isinstance(net, tuple) and net in alias:
            net = alias[net]
        return "const:" + net[1] if isinstance(net, tuple) else net

    for bit in netlist.port_order:
        graph.add_port(bit, netlist.ports[bit], resolve(bit))
    for name, (master, pins) in netlist.instances.items():
        graph.add_instance(name, master, {pin: resolve(net) for pin, net in pins.items()},
                           liberty_direction(cells, master))
    for net in graph.loads:
        if net.startswith("const:"):
            graph.driver[net] = ("const", net[6:])
    return graph


class Layout:
    def __init__(self):
        self.location = {}      # instance -> (x, y) in database units
        self.group = {}
        self.dont_touch = set()
        self.raw = {}           # instance -> its name in the database
        self.raw_net = {}       # net -> its name in the database


def graph_of_dump(path, cells):
    graph = Graph(cells)
    layout = Layout()
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                if current is not None:
                    graph.add_instance(*current)
                name = fields[1].replace("\\", "")
                directions = {}
                current = (name, fields[2], {}, directions.get)
                layout.raw[name] = fields[1]
                layout.location[name] = (int(fields[3]), int(fields[4]))
                layout.group[name] = fields[6]
                if fields[7] == "1":
                    layout.dont_touch.add(name)
            elif fields[0] == "P":
                net = fields[2].replace("\\", "")
                layout.raw_net[net] = fields[2]
                current[2][fields[1]] = net
                directions[fields[1]] = fields[3].lower()
            elif fields[0] == "B":
                net = fields[3].replace("\\", "")
                layout.raw_net[net] = fields[3]
                graph.add_port(fields[1], fields[2].lower(), net)
            else:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    if current is not None:
        graph.add_instance(*current)
    return graph, layout


# SIGNATURES
# Every net gets its value under the same input vectors in each netlist. The leaves (register outputs,
# ports, bank outputs) are named alike in all three, so equal signatures mark nets of one function. Some
# vectors are biased towards 0 or 1, and in some every leaf takes one shared bit, with or without a little
# noise, so that wide compares between registers are exercised too. A differing bit proves a difference;
# equal signatures are only evidence, and the sign-off equivalence check is the judge. A signature with
# almost every bit alike is weak evidence, so such a net is never matched by signature alone.

class Vectors:
    def __init__(self, seeds):
        self.seeds = seeds
        self.cache = {}
        self.shared = []
        for seed in seeds:
            source = random.Random(hashlib.sha256(f"{seed}:shared".encode()).digest())
            self.shared.append((source.getrandbits(256), source.getrandbits(256)))

    def block(self, seed, shared, name):
        source = random.Random(hashlib.sha256(f"{seed}:{name!r}".encode()).digest())

        def many(count, combine):
            result = source.getrandbits(256)
            for _ in range(count - 1):
                result = combine(result, source.getrandbits(256))
            return result
        value = source.getrandbits(1024)
        value |= many(3, lambda a, b: a & b) << 1024
        value |= many(3, lambda a, b: a | b) << 1280
        value |= many(5, lambda a, b: a & b) << 1536
        value |= many(5, lambda a, b: a | b) << 1792
        value |= shared[0] << 2048
        value |= (shared[1] ^ many(5, lambda a, b: a & b)) << 2304
        return value

    def of(self, name):
        value = self.cache.get(name)
        if value is None:
            value = 0
            for index, (seed, shared) in enumerate(zip(self.seeds, self.shared)):
                value |= self.block(seed, shared, name) << (index * BLOCK)
            self.cache[name] = value
        return value


def weak(value):
    ones = value.bit_count()
    return ones < WEAK * WIDTH or ones > (1 - WEAK) * WIDTH


class Simulation:
    def __init__(self, graph, tag, vectors):
        self.graph = graph
        self.tag = tag
        self.vectors = vectors
        self.value = {}

    def leaf(self, net):
        driver = self.graph.driver.get(net)
        if driver is None:
            return self.vectors.of(("undriven", self.tag, net))
        if driver[0] == "port":
            return self.vectors.of(("port", driver[1]))
        if driver[0] == "const":
            return FULL if driver[1] == "1" else 0
        return self.vectors.of(("state", register_name(driver[0]), driver[1]))

    def gate(self, instance, pin, values):
        return self.graph.cells[self.graph.masters[instance]].evaluate[pin](values) & FULL

    def of(self, net, memo=None, override=None, region=None, fallback=None):
        """The value of a net. With a memo, nets of override are forced, only nets of region are recomputed
        and every other net is taken from fallback."""
        if memo is None:
            memo = self.value
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if override is not None:
                if current in override:
                    memo[current] = override[current]
                    stack.pop()
                    continue
                if current not in region:
                    memo[current] = fallback[current] if current in fallback else self.of(current)
                    stack.pop()
                    continue
            instance = self.graph.logic_driver(current)
            if instance is None:
                memo[current] = self.leaf(current)
                stack.pop()
                continue
            pin = self.graph.driver[current][1]
            inputs = [self.graph.pins[instance].get(name) for name in self.graph.cells[self.graph.masters[instance]].inputs]
            missing = [n for n in inputs if n is not None and n not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            memo[current] = self.gate(instance, pin, [memo[n] if n is not None else 0 for n in inputs])
        return memo[net]


def endpoints(graph):
    """Every input of a register, clock gate or bank but clock and scan, and every output port bit."""
    result = {}
    for instance, master in graph.masters.items():
        if graph.combinational(instance) or not graph.cells.get(master) or not graph.outputs[instance]:
            continue
        for pin, net in graph.pins[instance].items():
            if pin in graph.outputs[instance] or pin in SKIPPED_INPUTS or pin.startswith("scan_in"):
                continue
            result[(register_name(instance), pin)] = net
    for bit, (direction, net) in graph.ports.items():
        if direction == "output" and not bit.startswith("scan_out"):
            result[("port", bit)] = net
    return result


def label(endpoint):
    name, pin = endpoint
    return f"port {pin}" if name == "port" else f"{name}/{pin}"


def fanin(graph, nets):
    seen = set()
    stack = list(nets)
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        instance = graph.logic_driver(current)
        if instance is not None:
            stack.extend(net for pin, net in graph.pins[instance].items() if pin not in graph.outputs[instance])
    return seen


def clock_cells(graph, roots):
    reached = set()
    stack = [graph.ports[root][1] for root in roots if root in graph.ports]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for instance, pin in graph.loads.get(net, ()):
            if instance == "port":
                continue
            gate = graph.masters[instance].startswith("ICG")
            if (gate and pin == "CLK") or (not gate and graph.combinational(instance)):
                reached.add(instance)
                for output in graph.outputs[instance]:
                    out_net = graph.pins[instance][output]
                    if out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
    return reached


# CHANGED ENDPOINTS
# An endpoint whose cone has the same structure in A0 and B0 is unchanged, and one whose signatures
# differ is changed. The rest go to Yosys, which proves them equal or not.

def structures(graph, table, tag):
    """A structural key for every net: its gates over the leaves, with buffers and inverter pairs removed
    and the inputs of fully symmetric gates sorted."""
    keys = {}
    for start in list(graph.driver) + [net for net in graph.loads if net not in graph.driver]:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in keys:
                stack.pop()
                continue
            driver = graph.driver.get(net)
            instance = graph.logic_driver(net)
            if instance is None:
                if driver is None:
                    leaf = ("undriven", tag, net)
                elif driver[0] in ("port", "const"):
                    leaf = driver
                else:
                    leaf = ("state", register_name(driver[0]), driver[1])
                keys[net] = table.setdefault(leaf, len(table))
                stack.pop()
                continue
            cell = graph.cells[graph.masters[instance]]
            inputs = [graph.pins[instance].get(pin) for pin in cell.inputs]
            waiting = [n for n in inputs if n is not None and n not in keys]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            values = [keys[n] if n is not None else -1 for n in inputs]
            pin = graph.driver[net][1]
            if graph.buffer(instance):
                keys[net] = values[0]
                continue
            if cell.symmetric:
                values.sort()
            shape = (cell.tables[pin], len(values), tuple(values))
            if len(values) == 1 and cell.tables[pin] == 0b01:
                inverted = table.get(("inverse", values[0]))
                if inverted is not None:
                    keys[net] = inverted
                    continue
            key = table.setdefault(shape, len(table))
            if len(values) == 1 and cell.tables[pin] == 0b01:
                table.setdefault(("inverse", key), values[0])
            keys[net] = key
    return keys


def proven_changes(a0, b0, a0_ends, b0_ends, stem):
    """Endpoints whose logic differs between A0 and B0, by Yosys: each netlist is written as plain logic
    between its leaves and endpoints, and every endpoint that equiv_simple does not prove equal counts as
    changed, so an undecided one is patched too."""
    leaves = {}
    ends = {end: f"e_{index}" for index, end in enumerate(sorted(b0_ends))}
    bodies = []
    for graph, tag, graph_ends in ((a0, "a0", a0_ends), (b0, "b0", b0_ends)):
        names = {}

        def name_of(net):
            if net in names:
                return names[net]
            driver = graph.driver.get(net)
            if driver is None:
                result = "1'b0"
            elif driver[0] == "const":
                result = "1'b1" if driver[1] == "1" else "1'b0"
            elif driver[0] == "port":
                result = leaves.setdefault(("port", driver[1]), f"l_{len(leaves)}")
            elif not graph.combinational(driver[0]):
                result = leaves.setdefault(("state", register_name(driver[0]), driver[1]), f"l_{len(leaves)}")
            else:
                result = f"{tag}_{len(names)}"
            names[net] = result
            return result

        lines = []
        for instance in graph.masters:
            if not graph.combinational(instance):
                continue
            cell = graph.cells[graph.masters[instance]]
            inputs = [graph.pins[instance].get(pin) for pin in cell.inputs]
            for pin in graph.outputs[instance]:
                expression = re.sub(r"v\[(\d+)\]", lambda match: name_of(inputs[int(match.group(1))])
                                    if inputs[int(match.group(1))] is not None else "1'b0", cell.source[pin])
                expression = expression.replace("(-1)", "1'b1")
                expression = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression)
                lines.append(f"  assign {name_of(graph.pins[instance][pin])} = {expression};")
        for end, net in graph_ends.items():
            lines.append(f"  assign {ends[end]} = {name_of(net)};")
        wires = [name for name in names.values() if name.startswith(tag + "_")]
        bodies.append((tag, wires, lines))
    text = ""
    for tag, wires, lines in bodies:
        ports = [f"input {name}" for name in leaves.values()] + [f"output {name}" for name in ends.values()]
        text += f"module {tag}(\n  " + ",\n  ".join(ports) + ");\n"
        text += "".join(f"  wire {wire};\n" for wire in wires)
        text += "\n".join(lines) + "\nendmodule\n"

    # The same two netlists give the same answer, so a proof already on disk for exactly this text is
    # read again rather than run.
    done = False
    if os.path.exists(f"{stem}.v") and os.path.exists(f"{stem}.txt"):
        with open(f"{stem}.v") as handle:
            done = handle.read() == text
    if not done:
        if os.path.exists(f"{stem}.txt"):
            os.remove(f"{stem}.txt")
        with open(f"{stem}.v", "w") as handle:
            handle.write(text)
        subprocess.run(["yosys", "-q", "-l", f"{stem}.log", "-p",
                        f"read_verilog {stem}.v; equiv_make a0 b0 equiv; hierarchy -top equiv; "
                        f"equiv_simple; tee -o {stem}.txt equiv_status"], check=True)
    by_name = {name: end for end, name in ends.items()}
    changed = set()
    proven = None
    with open(f"{stem}.txt") as handle:
        for line in handle:
            match = re.search(r"Unproven \$equiv \S+: \\(e_\d+)_gold", line)
            if match:
                changed.add(by_name[match.group(1)])
            match = re.search(r"Found (\d+) \$equiv cells", line)
            if match:
                proven = int(match.group(1))
    if proven != len(ends):
        raise SystemExit(f"Yosys compared {proven} endpoints of {len(ends)} ({stem}.txt)")
    return changed


def changed_endpoints(a0, b0, directory):
    a0_ends = endpoints(a0)
    b0_ends = endpoints(b0)
    if set(a0_ends) != set(b0_ends):
        extra = sorted(set(a0_ends) ^ set(b0_ends))
        raise SystemExit(f"A0 and B0 differ in their endpoints, and new flops are not handled: "
                         f"{[label(end) for end in extra[:20]]}")
    table = {}
    a0_keys = structures(a0, table, "a0")
    b0_keys = structures(b0, table, "b0")
    alike = {end for end in b0_ends if a0_keys[a0_ends[end]] == b0_keys[b0_ends[end]]}
    global WIDTH, FULL
    seeds = [f"changes{index}" for index in range(MATCH_BLOCKS)]
    WIDTH = BLOCK * len(seeds)
    FULL = (1 << WIDTH) - 1
    vectors = Vectors(seeds)
    a0_values = Simulation(a0, "a0", vectors)
    b0_values = Simulation(b0, "b0", vectors)
    differ = {end for end in b0_ends if end not in alike and a0_values.of(a0_ends[end]) != b0_values.of(b0_ends[end])}
    doubt = sorted(set(b0_ends) - alike - differ)
    print(f"endpoints: {len(b0_ends)}; alike in structure: {len(alike)}; seen to differ: {len(differ)}; "
          f"left to Yosys: {len(doubt)}")
    proved = proven_changes(a0, b0, {end: a0_ends[end] for end in doubt}, {end: b0_ends[end] for end in doubt},
                            f"{directory}/changes_proof")
    changed = differ | proved
    print(f"changed endpoints: {len(changed)} ({len(proved)} of them found by Yosys)")
    groups = {}
    for end in changed:
        groups.setdefault(re.sub(r"\[\d+\]", "[]", label(end)), []).append(end)
    for name in sorted(groups):
        print(f"  {len(groups[name]):4d}  {name}")
    return changed


def patch(a0, b0, base, layout, cells, changed, seeds, check_seeds, leave_out, directory):
    """One round of matching, rectification and checking on the vectors of seeds."""
    global WIDTH, FULL
    WIDTH = BLOCK * len(seeds)
    FULL = (1 << WIDTH) - 1
    vectors = Vectors(seeds)
    a0_values = Simulation(a0, "a0", vectors)
    b0_values = Simulation(b0, "b0", vectors)
    base_values = Simulation(base, "base", vectors)

    # ENDPOINTS
    a0_ends = endpoints(a0)
    b0_ends = endpoints(b0)
    base_ends = endpoints(base)
    seen_changed = {end for end in b0_ends if a0_values.of(a0_ends[end]) != b0_values.of(b0_ends[end])}
    if seen_changed - set(changed):
        raise SystemExit(f"endpoints differ in simulation but not in the list of changes: "
                         f"{[label(end) for end in sorted(seen_changed - set(changed))[:20]]}")
    shared = [end for end in base_ends if end in a0_ends]
    disagree = [end for end in shared if base_values.of(base_ends[end]) != a0_values.of(a0_ends[end])]
    absent = [end for end in a0_ends if end not in base_ends]
    print(f"endpoints: {len(a0_ends)} in A0 and B0, {len(base_ends)} in the database")
    print(f"database against A0: {len(shared) - len(disagree)} of {len(shared)} shared endpoints agree, "
          f"{len(absent)} A0 endpoints absent")
    if disagree or absent:
        raise SystemExit(f"the database is not the A0 netlist: {[label(end) for end in (disagree + absent)[:20]]}")
    print(f"changed endpoints: {len(changed)}, {len(seen_changed)} of them seen to differ on these vectors")

    # INDEX OF THE DATABASE
    # Nets of the database by signature, for reuse by the new logic. Spares, the clock tree and constants
    # are left out: a spare's tied output is a constant, and every constant gets a tie of its own.
    spares = {name for name in base.masters if name.startswith("spare_")}
    clocks = clock_cells(base, ["clk_core", "clk_fabric"])
    for net in base.driver:
        base_values.of(net)

    def usable(net):
        driver = base.driver.get(net)
        if driver is None or driver[0] == "const":
            return False
        return driver[0] == "port" or (driver[0] not in spares and driver[0] not in clocks)

    # RECTIFICATION
    # B0's nets in the changed cones are taken from the leaves up. A net whose signature the database
    # already holds costs nothing. For one that it lacks, the database nets nearest in signature are tried
    # as the place where B0's version of the same signal belongs (a servable term, a bound): the net is
    # forced to B0's value, and the trial is kept when no endpoint downstream goes wrong, no net that the
    # patch already reads changes, no loop closes, and downstream nets take B0 values that B0 nets still
    # need. The net is then driven by a copy of B0's gate. A net with no such place becomes a copy of its
    # own, made only if something reads it. At the end each changed endpoint reads its B0 net.
    current = dict(base_values.value)
    bucket = {}
    for net, value in current.items():
        if usable(net) and not weak(value):
            bucket.setdefault(value, set()).add(net)

    def constant(net):
        driver = b0.driver.get(net)
        if driver is not None and driver[0] == "const":
            return driver[1]
        instance = b0.logic_driver(net)
        if instance is not None and not b0.cells[b0.masters[instance]].inputs:
            return "1" if b0_values.of(net) else "0"
        return None
    candidates = set()
    for net in fanin(base, [base_ends[end] for end in changed]):
        instance = base.logic_driver(net)
        if instance is not None and not base.buffer(instance) and usable(net) and instance not in layout.dont_touch:
            candidates.add(net)
    candidates = sorted(candidates)

    def wanted(end):
        return b0_values.of(b0_ends[end])

    def base_end_of(instance, pin):
        return ("port", pin) if instance == "port" else (register_name(instance), pin)

    def net_at(instance, pin):
        return base.ports[pin][1] if instance == "port" else base.pins[instance][pin]

    unknown = []
    seen = set()
    stack = [b0_ends[end] for end in changed]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = b0_values.of(net)
        if constant(net) is not None or value in bucket or FULL ^ value in bucket:
            continue
        instance = b0.logic_driver(net)
        if instance is None:
            raise SystemExit(f"B0 leaf {net} has no counterpart in the database")
        unknown.append(net)
        stack.extend(n for p, n in b0.pins[instance].items() if p not in b0.outputs[instance])
    depth = {}
    unknown_nets = set(unknown)
    for net in reversed(unknown):
        pending = [net]
        while pending:
            item = pending[-1]
            instance = b0.logic_driver(item)
            inputs = [n for p, n in b0.pins[instance].items() if p not in b0.outputs[instance] and n in unknown_nets]
            waiting = [n for n in inputs if n not in depth]
            if waiting:
                pending.extend(waiting)
                continue
            pending.pop()
            depth[item] = 1 + max((depth[n] for n in inputs), default=0)
    unknown.sort(key=lambda net: (depth[net], net))
    needed = {}
    for net in unknown:
        needed[b0_values.of(net)] = needed.get(b0_values.of(net), 0) + 1
    print(f"B0 nets that the database lacks: {len(unknown)}; database nets that may take them: {len(candidates)}")

    serial = itertools.count()
    substituted = {}    # database net -> new cell that drives it
    copies = {}         # B0 net -> new cell
    new_cells = {}      # name -> [master, {pin: reference}, output pin]
    order = []
    readers = {}        # database net -> substituted nets whose new logic reads it
    relied = set()

    def plan(net, fresh):
        """A reference for a B0 net in the current state, with the new cells it would take (fresh)."""
        value = b0_values.of(net)
        if constant(net) is not None:
            return ("tie", constant(net))
        if bucket.get(value):
            return ("net", min(bucket[value]))
        if net in copies:
            return ("new", copies[net])
        if net in fresh:
            return ("plan", net)
        if bucket.get(FULL ^ value):
            fresh[net] = (INVERTER_MASTER, {"A": ("net", min(bucket[FULL ^ value]))}, "Y")
            return ("plan", net)
        instance = b0.logic_driver(net)
        if instance is None:
            raise SystemExit(f"B0 leaf {net} has no counterpart in the database")
        cell = b0.cells[b0.masters[instance]]
        if b0.buffer(instance):
            return plan(b0.pins[instance][cell.inputs[0]], fresh)
        connections = {pin: plan(b0.pins[instance][pin], fresh) for pin in cell.inputs}
        fresh[net] = (b0.masters[instance], connections, b0.driver[net][1])
        return ("plan", net)

    def dependencies(reference, fresh):
        result = set()
        stack = [reference]
        while stack:
            item = stack.pop()
            if item[0] == "net":
                result.add(item[1])
            elif item[0] == "plan":
                stack.extend(fresh[item[1]][1].values())
            elif item[0] == "new":
                stack.extend(new_cells[item[1]][1].values())
        return result

    def commit(reference, fresh):
        if reference[0] != "plan":
            return reference
        net = reference[1]
        if net not in copies:
            master, connections, output = fresh[net]
            connections = {pin: commit(item, fresh) for pin, item in connections.items()}
            name = f"b0_cell_{next(serial)}"
            new_cells[name] = [master, connections, output]
            order.append(name)
            copies[net] = name
        return ("new", copies[net])

    def reach(start):
        """Nets whose values follow a forced net (value), and all nets that depend on it at all (structure)."""
        value_region = {start}
        structure = {start}
        ends = set()
        stack = [start]
        while stack:
            current_net = stack.pop()
            for instance, pin in base.loads.get(current_net, ()):
                if instance == "port" or not base.combinational(instance):
                    ends.add((instance, pin))
                    continue
                for output in base.outputs[instance]:
                    out_net = base.pins[instance][output]
                    if out_net in substituted and substituted[out_net][1] == instance:
                        continue
                    if out_net not in structure:
                        structure.add(out_net)
                        if current_net in value_region and out_net not in substituted:
                            value_region.add(out_net)
                        stack.append(out_net)
            for reader in readers.get(current_net, ()):
                if reader not in structure:
                    structure.add(reader)
                    stack.append(reader)
        return value_region, structure, ends

    accepted = 0
    suspect_ends = set()
    for index, net in enumerate(unknown):
        value = b0_values.of(net)
        needed[value] -= 1
        if bucket.get(value) or bucket.get(FULL ^ value):
            continue
        instance = b0.logic_driver(net)
        cell = b0.cells[b0.masters[instance]]
        if b0.buffer(instance) or weak(value):
            continue
        fresh = {}
        connections = {pin: plan(b0.pins[instance][pin], fresh) for pin in cell.inputs}
        reads = set()
        for item in connections.values():
            reads |= dependencies(item, fresh)
        ranked = []
        for candidate in candidates:
            if candidate in substituted or candidate in relied:
                continue
            distance = (current[candidate] ^ value).bit_count()
            if 0 < distance < WIDTH // 4:
                ranked.append((distance, candidate))
        ranked.sort()
        best = None
        for distance, candidate in ranked[:TRIALS]:
            region, structure, ends = reach(candidate)
            if structure & reads:
                continue
            override = {m: current[m] for m in substituted}
            override[candidate] = value
            memo = {}
            spoiled = False
            for item in region & relied:
                if base_values.of(item, memo, override, region, current) != current[item]:
                    spoiled = True
                    break
            if spoiled:
                continue
            mended = 0
            for end_instance, pin in ends:
                end = base_end_of(end_instance, pin)
                end_net = net_at(end_instance, pin)
                after = base_values.of(end_net, memo, override, region, current)
                before = current[end_net]
                goal = wanted(end) if end in b0_ends else before
                if before == goal and after != goal:
                    spoiled = True
                    break
                if before != goal and after == goal:
                    mended += 1
            if spoiled:
                continue
            gained = set()
            for item in region:
                after = base_values.of(item, memo, override, region, current)
                if after != current[item] and needed.get(after, 0) > 0 and not bucket.get(after) and not weak(after):
                    gained.add(after)
            gain = len(gained) + mended
            if gain > 0 and (best is None or (gain, -distance) > (best[0], -best[1])):
                best = (gain, distance, candidate, region, override, memo)
        if best is None:
            continue
        gain, distance, candidate, region, override, memo = best
        committed = {pin: commit(item, fresh) for pin, item in connections.items()}
        name = f"b0_cell_{next(serial)}"
        new_cells[name] = [b0.masters[instance], committed, b0.driver[net][1]]
        order.append(name)
        substituted[candidate] = (name, base.driver[candidate][0])
        for item in region:
            after = base_values.of(item, memo, override, region, current)
            if after != current[item]:
                if usable(item):
                    if current[item] in bucket:
                        bucket[current[item]].discard(item)
                    if not weak(after):
                        bucket.setdefault(after, set()).add(item)
                current[item] = after
        for item in reads:
            readers.setdefault(item, set()).add(candidate)
        suspect_ends.update(base_end_of(end_instance, pin) for end_instance, pin in reach(candidate)[2])
        relied |= reads
        accepted += 1
        print(f"  {layout.raw_net[candidate]} takes B0's {net} ({distance} bits apart), gain {gain}")
    print(f"database nets driven by B0 logic: {accepted}")

    # ENDPOINTS
    # A changed endpoint that does not yet read its B0 value is moved to a net that has it, or to a copy,
    # at the buffer chain that serves it alone, so hold buffers stay.
    def attach_point(instance, pin):
        while True:
            net = base.pins[instance][pin]
            driver = base.logic_driver(net)
            if driver is None or len(base.loads.get(net, ())) != 1 or not base.buffer(driver) \
                    or driver in layout.dont_touch:
                return instance, pin
            instance = driver
            pin = base.cells[base.masters[instance]].inputs[0]

    instance_of = {register_name(name): name for name in base.masters}
    drives = [(("new", name), net, old) for net, (name, old) in substituted.items()]
    moves = []
    leftover = []
    for end in changed:
        if current[base_ends[end]] == wanted(end):
            continue
        leftover.append(end)
        fresh = {}
        root = commit(plan(b0_ends[end], fresh), fresh)
        name, pin = end
        if name == "port":
            net = base.ports[pin][1]
            driver = base.logic_driver(net)
            if driver is None or len(base.loads[net]) != 1:
                raise SystemExit(f"output {pin} is not driven by a cell of its own")
            if root[0] != "new" or any(root == drive[0] for drive in drives):
                name = f"b0_cell_{next(serial)}"
                new_cells[name] = ["BUFx2_ASAP7_75t_R", {"A": root}, "Y"]
                order.append(name)
                root = ("new", name)
            drives.append((root, net, driver))
        else:
            instance, attach = attach_point(instance_of[name], pin)
            moves.append((instance, attach, root))
    print(f"endpoints moved to B0 nets: {len(leftover)}")

    def assemble():
        """Edits for the current drives and moves, the A0 gates they leave dead, and the patched netlist."""
        nonlocal order
        # New cells that nothing reads (a copy planned for a trial that lost) are dropped.
        while True:
            read_cells = {item[1] for master, connections, output in new_cells.values()
                          for item in connections.values() if item[0] == "new"}
            read_cells |= {root[1] for root, net, driver in drives}
            read_cells |= {item[1] for instance, pin, item in moves if item[0] == "new"}
            unread = [name for name in new_cells if name not in read_cells]
            if not unread:
                break
            for name in unread:
                del new_cells[name]
            order = [name for name in order if name in new_cells]

        # PLACES
        # A new cell stands at the mean of its loads, and a tie beside the pin that it holds.
        loads_of = {name: [] for name in new_cells}
        for name, (master, connections, output) in new_cells.items():
            for item in connections.values():
                if item[0] == "new":
                    loads_of[item[1]].append(("new", name))
        for root, net, driver in drives:
            for instance, pin in base.loads.get(net, ()):
                loads_of[root[1]].append(("base", instance if instance != "port" else driver))
        for instance, pin, item in moves:
            if item[0] == "new":
                loads_of[item[1]].append(("base", instance))
        location = {}
        group = {}
        for name in reversed(order):
            spots = []
            fences = {}
            for kind, load in loads_of[name]:
                if kind == "new":
                    spots.append(location[load])
                    fence = group[load]
                else:
                    spots.append(layout.location[load])
                    fence = layout.group[load]
                fences[fence] = fences.get(fence, 0) + 1
            if not spots:
                raise SystemExit(f"{name} has no load")
            location[name] = (sum(s[0] for s in spots) // len(spots), sum(s[1] for s in spots) // len(spots))
            group[name] = max(sorted(fences), key=lambda fence: fences[fence])

        # EDITS
        lines = []
        ties = []
        output_net = {name: f"b0_net_{name[len('b0_cell_'):]}" for name in new_cells}
        for root, net, driver in drives:
            output_net[root[1]] = layout.raw_net[net]

        def net_for(item, spot, fence):
            if item[0] == "new":
                return output_net[item[1]]
            if item[0] == "net":
                return layout.raw_net[item[1]]
            master, pin = TIE_MASTERS[item[1]]
            tie = f"b0_tie_{len(ties)}"
            ties.append((tie, master, pin, spot, fence))
            return f"b0_tie_net_{len(ties) - 1}"

        for root, net, driver in drives:
            lines.append(["disconnect", layout.raw[driver], base.driver[net][1]])
        for instance, pin, item in moves:
            lines.append(["disconnect", layout.raw[instance], pin])
        body = []
        database_nets = set(layout.raw_net.values())
        for name in order:
            master, connections, output = new_cells[name]
            spot = location[name]
            body.append(["cell", name, master, spot[0], spot[1], group[name]])
            if output_net[name] not in database_nets:
                body.insert(0, ["net", output_net[name]])
            for pin, item in connections.items():
                body.append(["connect", name, pin, net_for(item, spot, group[name])])
            body.append(["connect", name, output, output_net[name]])
        for instance, pin, item in moves:
            spot = layout.location[instance]
            body.append(["connect", layout.raw[instance], pin, net_for(item, spot, layout.group[instance])])
        for index, (tie, master, pin, spot, fence) in enumerate(ties):
            lines.append(["net", f"b0_tie_net_{index}"])
            lines.append(["cell", tie, master, spot[0], spot[1], fence])
            lines.append(["connect", tie, pin, f"b0_tie_net_{index}"])
        lines += body

        # DEAD GATES
        # The A0 logic that fed only the old drivers and the moved pins is swept, level by level. Registers,
        # macros, clock tree cells, spares and anything dont_touch stay, and so does every cell with a load.
        loads = {net: set(members) for net, members in base.loads.items()}
        read = {line[3] for line in lines if line[0] == "connect"}
        worklist = []
        for root, net, driver in drives:
            worklist.extend(n for p, n in base.pins[driver].items() if p not in base.outputs[driver])
            for p, n in base.pins[driver].items():
                if p not in base.outputs[driver]:
                    loads[n].discard((driver, p))
        for instance, pin, item in moves:
            net = base.pins[instance][pin]
            loads[net].discard((instance, pin))
            worklist.append(net)
        removed = [driver for root, net, driver in drives]
        gone = set(removed)
        while worklist:
            net = worklist.pop()
            if loads.get(net) or layout.raw_net.get(net) in read:
                continue
            instance = base.logic_driver(net)
            if instance is None or instance in gone or instance in spares or instance in clocks \
                    or instance in layout.dont_touch:
                continue
            outputs = [base.pins[instance][pin] for pin in base.outputs[instance]]
            if any(loads.get(out) or layout.raw_net.get(out) in read for out in outputs):
                continue
            gone.add(instance)
            removed.append(instance)
            for pin, input_net in base.pins[instance].items():
                if pin not in base.outputs[instance]:
                    loads[input_net].discard((instance, pin))
                    worklist.append(input_net)
        for instance in removed:
            lines.append(["remove", layout.raw[instance]])

        # PATCHED NETLIST
        patched = Graph(cells)
        raw_to_plain = {raw: plain for plain, raw in layout.raw_net.items()}
        inst_plain = {raw: plain for plain, raw in layout.raw.items()}
        pins = {name: dict(base.pins[name]) for name in base.masters}
        masters = dict(base.masters)
        for line in lines:
            if line[0] == "cell":
                masters[line[1]] = line[2]
                pins[line[1]] = {}
            elif line[0] == "disconnect":
                del pins[inst_plain.get(line[1], line[1])][line[2]]
            elif line[0] == "connect":
                pins[inst_plain.get(line[1], line[1])][line[2]] = raw_to_plain.get(line[3], line[3])
            elif line[0] == "remove":
                del pins[inst_plain[line[1]]]
                del masters[inst_plain[line[1]]]
        for name in masters:
            if name in base.masters:
                outputs = set(base.outputs[name])
                patched.add_instance(name, masters[name], pins[name], lambda pin, o=outputs: "output" if pin in o else "input")
            else:
                patched.add_instance(name, masters[name], pins[name], liberty_direction(cells, masters[name]))
        for bit, (direction, net) in base.ports.items():
            patched.add_port(bit, direction, net)
        return lines, ties, removed, patched, net_for

    lines, ties, removed, patched, net_for = assemble()

    # PROOF
    # Yosys compares the patched netlist with B0 at every changed endpoint and every endpoint behind a
    # rectified net, because signatures can agree by chance where a condition is rare. An endpoint that
    # fails is moved to a copy of its B0 cone.
    patched_ends = endpoints(patched)
    suspect = sorted(end for end in (set(changed) | suspect_ends) if end in b0_ends and end in patched_ends)
    failed = proven_changes(patched, b0, {end: patched_ends[end] for end in suspect},
                            {end: b0_ends[end] for end in suspect}, f"{directory}/patch_proof")
    print(f"endpoints proved against B0: {len(suspect) - len(failed)} of {len(suspect)}")
    if failed:
        outside = set()
        for candidate in substituted:
            outside |= reach(candidate)[1]

        def rewire(end, root):
            name, pin = end
            if name == "port":
                net = base.ports[pin][1]
                driver = base.logic_driver(net)
                drives[:] = [drive for drive in drives if drive[1] != net]
                if root[0] != "new" or any(root == drive[0] for drive in drives):
                    buffer = f"b0_cell_{next(serial)}"
                    new_cells[buffer] = ["BUFx2_ASAP7_75t_R", {"A": root}, "Y"]
                    order.append(buffer)
                    root = ("new", buffer)
                drives.append((root, net, driver))
            else:
                instance, attach = attach_point(instance_of[name], pin)
                moves[:] = [move for move in moves if (move[0], move[1]) != (instance, attach)]
                moves.append((instance, attach, root))

        def copier(lookup):
            made = {}

            def copy(net):
                if constant(net) is not None:
                    return ("tie", constant(net))
                found = lookup(net)
                if found is not None:
                    return found
                if net in made:
                    return made[net]
                instance = b0.logic_driver(net)
                if instance is None:
                    raise SystemExit(f"B0 leaf {net} has no counterpart in the database")
                cell = b0.cells[b0.masters[instance]]
                if b0.buffer(instance):
                    return copy(b0.pins[instance][cell.inputs[0]])
                connections = {pin: copy(b0.pins[instance][pin]) for pin in cell.inputs}
                name = f"b0_cell_{next(serial)}"
                new_cells[name] = [b0.masters[instance], connections, b0.driver[net][1]]
                order.append(name)
                made[net] = ("new", name)
                return made[net]
            return copy

        # The copies read database nets of the same signature in the patched netlist, and each such cut,
        # a pair of a B0 net and the database net matched to it, goes to Yosys; a B0 net whose pair fails
        # is copied one gate further down. A copy drives a register or port alone, so no loop can close.
        again = sorted(failed)
        available = {}
        for net in base.driver:
            if usable(net) and not weak(current[net]):
                available.setdefault(current[net], set()).add(net)
        banned = set()
        for attempt in range(PAIR_ATTEMPTS):
            pairs = {}

            def matched(net):
                value = b0_values.of(net)
                if net in banned or weak(value) or value not in available:
                    return None
                pairs[net] = min(available[value])
                return ("net", pairs[net])

            copy = copier(matched)
            for end in again:
                rewire(end, copy(b0_ends[end]))
            lines, ties, removed, patched, net_for = assemble()
            refuted = proven_changes(patched, b0, {("pair", net): other for net, other in pairs.items()},
                                     {("pair", net): net for net in pairs}, f"{directory}/patch_proof_cut{attempt}")
            print(f"cut nets of {len(again)} copies: {len(pairs)}, {len(refuted)} of them not equal")
            if not refuted:
                again = []
                break
            banned |= {net for _, net in refuted}

        # What still fails reads only nets of the same structure outside every rectified net's fan-out.
        if again:
            table = {}
            b0_keys = structures(b0, table, "b0")
            base_keys = structures(base, table, "base")
            same_structure = {}
            for net, key in base_keys.items():
                if net not in outside and usable(net):
                    same_structure.setdefault(key, set()).add(net)

            def by_structure(net):
                if b0_keys[net] not in same_structure:
                    return None
                return ("net", min(same_structure[b0_keys[net]]))

            copy = copier(by_structure)
            for end in sorted(again):
                rewire(end, copy(b0_ends[end]))
            print(f"endpoints given a copy of the same structure: {len(again)}")
            lines, ties, removed, patched, net_for = assemble()

    # WRONG PATCH
    # On request one rectified net keeps its A0 driver, which leaves that cone out of an otherwise whole
    # patch.
    if 0 <= leave_out < len(drives):
        root, net, old = drives.pop(leave_out)
        print(f"left out on request: the new driver of {layout.raw_net[net]}")
        lines, ties, removed, patched, net_for = assemble()

    # CHECK BY SIMULATION
    # The patched netlist is simulated against B0 on vectors that no decision above has seen.
    WIDTH = BLOCK * len(check_seeds)
    FULL = (1 << WIDTH) - 1
    fresh_vectors = Vectors(check_seeds)
    check = Simulation(patched, "base", fresh_vectors)
    b0_check = Simulation(b0, "b0", fresh_vectors)
    patched_ends = endpoints(patched)
    wrong = [end for end in b0_ends if end in patched_ends
             and check.of(patched_ends[end]) != b0_check.of(b0_ends[end])]
    print(f"simulation of the patched netlist on new vectors: {len(wrong)} of {len(b0_ends)} endpoints differ from B0")
    for end in wrong[:20]:
        print(f"  differs: {label(end)}")

    return lines, wrong, drives, moves, new_cells, ties, removed, net_for


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["changes", "patch"])
    parser.add_argument("--a0", required=True)
    parser.add_argument("--b0", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="list of changed endpoints, written or read")
    parser.add_argument("--base", help="connectivity dump of the database")
    parser.add_argument("--edits")
    parser.add_argument("--reports", help="start of the report's name")
    parser.add_argument("--leave-out", type=int, default=-1, help="index of a rectified net to leave out")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    a0 = graph_of_verilog(arguments.a0, cells)
    b0 = graph_of_verilog(arguments.b0, cells)
    if arguments.step == "changes":
        changed = changed_endpoints(a0, b0, os.path.dirname(os.path.abspath(arguments.changes)))
        with open(arguments.changes, "w") as handle:
            for end in sorted(changed):
                handle.write(f"{end[0]}\t{end[1]}\n")
        return 0
    with open(arguments.changes) as handle:
        changed = sorted(tuple(line.rstrip("\n").split("\t")) for line in handle if line.strip())
    base, layout = graph_of_dump(arguments.base, cells)

    # ROUNDS
    # A round whose patch fails on fresh vectors is run again with those vectors added, since they hold
    # the patterns that the matching missed.
    seeds = [f"match{index}" for index in range(MATCH_BLOCKS)]
    for round_number in range(ROUNDS):
        check_seeds = [f"check{round_number}.{index}" for index in range(CHECK_BLOCKS)]
        print(f"round {round_number + 1}: {len(seeds)} blocks of {BLOCK} vectors")
        lines, wrong, drives, moves, new_cells, ties, removed, net_for = \
            patch(a0, b0, base, layout, cells, changed, seeds, check_seeds, arguments.leave_out,
                  os.path.dirname(os.path.abspath(arguments.edits)))
        if not wrong or arguments.leave_out >= 0:
            break
        seeds += check_seeds

    with open(arguments.edits, "w") as handle:
        for line in lines:
            handle.write("\t".join(str(field) for field in line) + "\n")

    # REPORTS
    with open(f"{arguments.reports}_points.txt", "w") as handle:
        for root, net, driver in drives:
            handle.write(f"{layout.raw_net[net]}\tdriven by {root[1]} ({new_cells[root[1]][0]})\n")
        for instance, pin, item in moves:
            handle.write(f"{layout.raw[instance]}/{pin}\treads {net_for(item, None, None)}\n")
    print(f"cells to add: {len(new_cells)} gates and {len(ties)} ties; cells to remove: {len(removed)}")
    if wrong and arguments.leave_out < 0:
        raise SystemExit("the patched netlist does not simulate as B0")


if __name__ == "__main__":
    sys.exit(main())
