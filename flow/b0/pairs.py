import cones

BUFFER_TABLE = 0b10
INVERTER_TABLE = 0b01


# PAIRS OF THE CHANGE
# Every sequencer edit of B0 reads a complete flag c and a beyond flag b of one lookup together. A0 uses
# them as c (servable), c and b (doomed, lost) and c and not b (grantable). B0 uses c or b, c and b, and
# c xor b. All of B0 is therefore A0 with c replaced by c | b and b by c & b, at the loads of the pair's
# nets. A gate whose output does not change under that substitution keeps its pins.

def members(base, cells, roots):
    """The nets of a signal through buffers and inverters, each with its polarity against the root."""
    found = dict(roots)
    stack = list(roots.items())
    while stack:
        net, inverted = stack.pop()
        for instance, pin in base.loads.get(net, ()):
            if instance == "port" or not base.combinational(instance):
                continue
            cell = cells[base.masters[instance]]
            if len(cell.inputs) != 1 or len(base.outputs[instance]) != 1:
                continue
            table = cell.tables[base.outputs[instance][0]]
            if table not in (BUFFER_TABLE, INVERTER_TABLE):
                continue
            output = base.pins[instance][base.outputs[instance][0]]
            polarity = inverted ^ (table == INVERTER_TABLE)
            if output not in found:
                found[output] = polarity
                stack.append((output, polarity))
    return found


def readers(base, cells, nets):
    """Gates that read the nets, other than the buffers and inverters inside the class."""
    result = {}
    for net in nets:
        for instance, pin in base.loads.get(net, ()):
            if instance == "port":
                continue
            if base.combinational(instance) and base.pins[instance].get(base.outputs[instance][0]) in nets \
                    and len(cells[base.masters[instance]].inputs) == 1:
                continue
            # The scan path is not functional and stays as it is.
            if pin in cones.SKIPPED_INPUTS:
                continue
            result.setdefault(instance, []).append(pin)
    return result


class Pair:
    """One complete flag and the beyond flags that it is read with. beyond maps a context to its nets and
    its exact value; a net of the beyond class may be exact only where c is set, as synthesis leaves it when
    it is read only together with c."""

    def __init__(self, label, complete, complete_value, beyond, dropped=False):
        self.label = label
        self.dropped = dropped              # a context is left to other edits
        self.complete = complete            # net -> inverted
        self.complete_value = complete_value
        self.beyond = beyond                # context -> (nets {net: inverted}, value)


def plan(pair, base, cells, values):
    """The pin moves of one pair as (instance, pin, kind, context, inverted), kind being complete (c | b),
    beyond (c & b) or exclusive (c ^ b); the gates copied for a second context; and the gates left
    unsolved."""
    full = cones.FULL
    c = pair.complete_value
    moves = []
    copies = []
    unsolved = []
    complete_nets = members(base, cells, pair.complete)
    beyond_nets = {context: members(base, cells, nets) for context, (nets, *_) in pair.beyond.items()}

    # Inputs of the complete flag's readers that stand for b where c is set. One differing vector in 300
    # is let through, because synthesis left b free where other inputs decide the gate; a looser bound took
    # the lost flag of reader 0 for its beyond flag.
    for instance in readers(base, cells, complete_nets):
        for pin, net in base.pins[instance].items():
            if pin in base.outputs[instance] or net in complete_nets:
                continue
            for context, (nets, b, *_) in pair.beyond.items():
                if nets or net in beyond_nets[context]:
                    continue
                value = values.of(net)
                for inverted in (False, True):
                    seen = value ^ full if inverted else value
                    if ((seen ^ b) & c).bit_count() * 300 <= c.bit_count():
                        beyond_nets[context][net] = inverted

    gates = readers(base, cells, complete_nets)
    for context in beyond_nets:
        for instance, pins in readers(base, cells, beyond_nets[context]).items():
            gates.setdefault(instance, [])

    # Nets that the pair reaches through its readers. A reader with such an input cannot be judged by its
    # own output, so it takes the whole substitution.
    class_nets = set(complete_nets) | {net for nets in beyond_nets.values() for net in nets}
    dependent = set()
    stack = [base.pins[instance][pin] for instance in gates if base.combinational(instance)
             for pin in base.outputs[instance]]
    while stack:
        net = stack.pop()
        if net in dependent:
            continue
        dependent.add(net)
        for instance, pin in base.loads.get(net, ()):
            if instance != "port" and base.combinational(instance):
                stack.extend(base.pins[instance][out] for out in base.outputs[instance])

    def downstream_contexts(instance, nets=None):
        found = set()
        seen = set()
        stack = [(net, 0) for net in nets] if nets else [(base.pins[instance][out], 0) for out in base.outputs[instance]]
        while stack:
            net, depth = stack.pop()
            if net in seen or depth > 8:
                continue
            seen.add(net)
            for load, pin in base.loads.get(net, ()):
                if load == "port" or not base.combinational(load):
                    continue
                hits = {context for context in beyond_nets
                        for other in base.pins[load].values() if other in beyond_nets[context]}
                if hits:
                    found |= hits
                else:
                    stack.extend((base.pins[load][out], depth + 1) for out in base.outputs[load])
        return found

    for instance in sorted(gates):
        cell = cells[base.masters[instance]]
        pins = base.pins[instance]
        complete_pins = [pin for pin in cell.inputs if pins.get(pin) in complete_nets]
        contexts = {context for context in beyond_nets for pin in cell.inputs if pins.get(pin) in beyond_nets[context]}
        if len(contexts) > 1:
            unsolved.append(instance)
            continue
        if not contexts and len(pair.beyond) > 1:
            contexts = downstream_contexts(instance)
            if len(contexts) > 1 and len(base.outputs[instance]) == 1:
                # A gate that passes c to both contexts is copied once for each, with its own c'.
                output_net = base.pins[instance][base.outputs[instance][0]]
                split = {}
                for load, pin in base.loads.get(output_net, ()):
                    here = {context for context in beyond_nets
                            for other in base.pins[load].values() if other in beyond_nets[context]} \
                        if load != "port" else set()
                    if not here and load != "port" and base.combinational(load):
                        here = downstream_contexts(load, [base.pins[load][out] for out in base.outputs[load]])
                    if len(here) != 1:
                        break
                    split.setdefault(here.pop(), []).append((load, pin))
                else:
                    for context, loads in sorted(split.items()):
                        copies.append((instance, context, sorted(loads),
                                       {pin: complete_nets[pins[pin]] for pin in complete_pins}))
                    continue
            if len(contexts) != 1:
                if not contexts and pair.dropped:
                    continue
                unsolved.append(instance)
                continue
        if contexts:
            context = contexts.pop()
        elif len(pair.beyond) == 1 and not pair.dropped:
            context = next(iter(pair.beyond))
        elif pair.dropped and not downstream_contexts(instance):
            continue
        else:
            context = next(iter(pair.beyond))
        b = pair.beyond[context][1]
        beyond_pins = [pin for pin in cell.inputs if pins.get(pin) in beyond_nets[context]]
        substituted = {"complete": c | b, "beyond": c & b, "exclusive": c ^ b}

        def output(changes):
            inputs = []
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    inputs.append(0)
                elif pin in changes:
                    kind, inverted = changes[pin]
                    inputs.append(substituted[kind] ^ full if inverted else substituted[kind])
                else:
                    inputs.append(values.of(net))
            return [cell.evaluate[out](inputs) & full for out in base.outputs[instance] if out in cell.evaluate]

        independent = all(pins.get(pin) in class_nets or pins.get(pin) not in dependent for pin in cell.inputs)
        if not base.combinational(instance) or not independent:
            wanted = None
        else:
            before = output({})
            wanted = output({**{pin: ("complete", complete_nets[pins[pin]]) for pin in complete_pins},
                             **{pin: ("beyond", beyond_nets[context][pins[pin]]) for pin in beyond_pins}})
            if wanted == before:
                continue
        candidates = [
            {pin: ("complete", complete_nets[pins[pin]]) for pin in complete_pins},
            {pin: ("beyond", beyond_nets[context][pins[pin]]) for pin in beyond_pins},
        ]
        for inverted in (False, True):
            candidates.append({pin: ("exclusive", inverted) for pin in complete_pins + beyond_pins})
        candidates.append({**candidates[0], **candidates[1]})
        for changes in candidates:
            if changes and (wanted is None and changes == candidates[-1] or output(changes) == wanted):
                for pin, (kind, inverted) in changes.items():
                    moves.append((instance, pin, kind, context, inverted))
                break
        else:
            unsolved.append(instance)
    return moves, copies, unsolved
