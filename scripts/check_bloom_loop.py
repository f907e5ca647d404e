#!/usr/bin/env python3
# Register stages of every bloom group's read-set-write loop in a netlist of the top
# Run with: scripts/check_bloom_loop.py NETLIST LIBERTY...
import collections
import gzip
import re
import sys

LOOP_CYCLES = 5
MACRO = "fakeram7_2048x39"
BLOCKS = {"lucca_lane"}


def fail(message):
    print(f"FAIL: bloom read-to-write loop, {message}")
    sys.exit(1)


# Liberty: pin directions, functions and the kind of each cell
GROUP = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;|\}')


def read_cell(text, start):
    cell = {"kind": "logic", "pins": {}}
    stack = ["cell"]
    pin = None
    for token in GROUP.finditer(text, start):
        group, argument, attribute, value = token.groups()
        if group:
            stack.append(group)
            if len(stack) == 2 and group in ("pin", "bus"):
                pin = cell["pins"].setdefault(argument.strip().strip('"'), {})
            elif len(stack) == 2 and group in ("ff", "latch"):
                cell["kind"] = group
        elif attribute:
            if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif len(stack) == 2 and pin is not None and attribute in ("direction", "function", "clock"):
                pin[attribute] = value.strip('"').strip()
        else:
            stack.pop()
            if len(stack) == 1:
                pin = None
            if not stack:
                return cell
    raise ValueError("unterminated cell group")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            text = stream.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = read_cell(text, match.end())
    return cells


# Netlist: one flat module, as Yosys and OpenROAD write it
TOKEN = re.compile(r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxzXZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


def statements(path):
    statement = []
    depth = 0
    for token in TOKEN.findall(open(path).read()):
        if token.startswith(("(*", "//", "/*")):
            continue
        if token == "endmodule" and depth == 0:
            statement = []
            continue
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append(token)


def bits(tokens, ranges):
    found = []
    position = 0

    def select():
        nonlocal position
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            return high, low
        return None

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{},":
            continue
        if "'" in token:
            found += ["<constant>"] * int(token.split("'")[0])
            continue
        if not re.match(r"[A-Za-z_\\]", token):
            fail(f"cannot read {token!r} in a connection")
        name = token.lstrip("\\")
        picked = select() or ranges.get(name)
        if picked is None:
            found.append(name)
        else:
            high, low = picked
            step = -1 if high >= low else 1
            found += [f"{name}[{i}]" for i in range(high, low + step, step)]
    return found


def read_netlist(path):
    ranges = {}
    instances = []
    aliases = []
    for statement in statements(path):
        if not statement or statement[0] == "module":
            continue
        if statement[0] in ("wire", "input", "output", "inout", "reg", "tri"):
            rest = statement[1:]
            picked = None
            if rest and rest[0] == "[":
                picked = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name != "," and picked:
                    ranges[name.lstrip("\\")] = picked
        elif statement[0] == "assign":
            split = statement.index("=")
            aliases.append((statement[1:split], statement[split + 1:]))
        else:
            kind, name = statement[0], statement[1].lstrip("\\")
            if statement[2] != "(" or statement[-1] != ")":
                raise ValueError(f"cannot read the instance {name}")
            pins = {}
            body = statement[3:-1]
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise ValueError(f"instance {name} has a connection by position")
                pin = body[position + 1]
                depth = 0
                end = position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = body[position + 3:end]
                position = end + 1
            instances.append((kind, name, pins))
    return ranges, instances, aliases


if len(sys.argv) < 3:
    fail("usage: check_bloom_loop.py NETLIST LIBERTY...")
netlist = sys.argv[1]
try:
    ranges, instances, aliases = read_netlist(netlist)
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read {netlist} ({error})")
# Fill and tap cells connect nothing, so they need no view
types = {kind for kind, _, pins in instances if pins}
try:
    cells = read_liberty(sys.argv[2:], types)
except (OSError, ValueError) as error:
    fail(f"cannot read the Liberty files ({error})")
unknown = sorted(types - set(cells) - BLOCKS)
instances = [instance for instance in instances if instance[2]]
if unknown:
    fail(f"no Liberty view of {', '.join(unknown[:5])}")
if MACRO not in cells:
    fail(f"no {MACRO} in {netlist}")

# Nets joined by assign statements
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    for a, b in zip(bits(left, ranges), bits(right, ranges)):
        if "<constant>" not in (a, b):
            parent[root(a)] = root(b)

# Connectivity
loads = collections.defaultdict(list)
driver = {}
outputs = []
inputs = []
macros = []
for index, (kind, name, pins) in enumerate(instances):
    cell = cells.get(kind)
    own_outputs = []
    own_inputs = {}
    for pin, expression in pins.items():
        nets = [root(net) for net in bits(expression, ranges)]
        direction = cell["pins"].get(pin, {}).get("direction") if cell else None
        if cell and direction is None:
            fail(f"{kind} has no pin {pin} in Liberty ({name})")
        for net in nets:
            if net == "<constant>":
                continue
            if direction == "output":
                driver[net] = (index, pin)
                own_outputs.append(net)
            elif direction == "input":
                loads[net].append((index, pin))
                own_inputs.setdefault(pin, []).append(net)
    outputs.append(own_outputs)
    inputs.append(own_inputs)
    if kind == MACRO:
        macros.append((name, {pin: [root(net) for net in bits(expression, ranges)] for pin, expression in pins.items()}))

if not macros:
    fail(f"no {MACRO} instance in {netlist}")


def kind_of(index):
    kind = instances[index][0]
    if kind in BLOCKS or kind == MACRO:
        return "boundary"
    return cells[kind]["kind"]


def is_copy(index):
    cell = cells[instances[index][0]]
    functions = [pin.get("function", "") for pin in cell["pins"].values() if pin.get("direction") == "output"]
    inputs_used = [pin for pin, spec in cell["pins"].items() if spec.get("direction") == "input"]
    return cell["kind"] == "logic" and len(inputs_used) == 1 and len(functions) == 1 \
        and functions[0].replace(" ", "").strip("()") in (inputs_used[0], "!" + inputs_used[0])


# A register stage is a flop entered at its D pin. Clock, scan and reset pins carry no data, and a hardened
# lane or a macro ends a path.
def forward(net):
    for index, pin in loads.get(net, []):
        kind = kind_of(index)
        if kind == "logic":
            for out in outputs[index]:
                yield out, 0
        elif kind == "ff" and pin == "D":
            for out in outputs[index]:
                yield out, 1


def backward(net):
    if net not in driver:
        return []
    index, _ = driver[net]
    kind = kind_of(index)
    if kind == "logic":
        return [source for nets in inputs[index].values() for source in nets]
    if kind == "ff":
        return inputs[index].get("D", [])
    if kind == "latch":
        fail(f"latch {instances[index][1]} feeds the SRAM pins, stage count undecided")
    return []


def reaching(targets):
    seen = set(targets)
    work = list(targets)
    while work:
        for source in backward(work.pop()):
            if source not in seen:
                seen.add(source)
                work.append(source)
    return seen


def stage_range(sources, targets):
    # Fewest and most registers from the sources to each target. The forward loops of the merge would make
    # the most unbounded, so a path is cut where it comes back to a net already on it.
    useful = reaching(targets)
    sources = [net for net in sources if net in useful]
    edges = {}
    state = {}
    order = []
    back = set()
    for source in sources:
        if source in state:
            continue
        state[source] = "open"
        stack = [(source, iter(list(forward(source))))]
        while stack:
            net, pending = stack[-1]
            for out, weight in pending:
                if out not in useful:
                    continue
                edges.setdefault(net, []).append((out, weight))
                if state.get(out) == "open":
                    back.add((net, out))
                elif out not in state:
                    state[out] = "open"
                    stack.append((out, iter(list(forward(out)))))
                    break
            else:
                state[net] = "done"
                order.append(net)
                stack.pop()

    fewest = {net: 0 for net in sources}
    queue = collections.deque(sources)
    while queue:
        net = queue.popleft()
        for out, weight in edges.get(net, []):
            if out not in fewest or fewest[net] + weight < fewest[out]:
                fewest[out] = fewest[net] + weight
                queue.append(out) if weight else queue.appendleft(out)

    most = {net: 0 for net in sources}
    for net in reversed(order):
        if net not in most:
            continue
        for out, weight in edges.get(net, []):
            if (net, out) not in back:
                most[out] = max(most.get(out, 0), most[net] + weight)
    return [(fewest.get(net), most.get(net)) for net in targets]


def cone(net):
    flops = set()
    seen = {net}
    work = [net]
    while work:
        net = work.pop()
        if net not in driver:
            continue
        index, _ = driver[net]
        kind = kind_of(index)
        if kind == "ff":
            flops.add(index)
        elif kind == "logic":
            for nets in inputs[index].values():
                for source in nets:
                    if source not in seen:
                        seen.add(source)
                        work.append(source)
    return flops


def copied_from(flop):
    # The flop whose value this one takes unchanged, through buffers and inverters only
    nets = inputs[flop].get("D", [])
    net = nets[0] if nets else None
    for _ in range(64):
        if net not in driver:
            return None
        index, _ = driver[net]
        if kind_of(index) == "ff":
            return index
        if kind_of(index) != "logic" or not is_copy(index):
            return None
        net = next(iter(inputs[index].values()))[0]
    return None


def flop_name(index):
    return re.sub(r"\$_\w+_$", "", instances[index][1])


def cycles(ranges, extra=0):
    if not ranges or any(low is None for low, _ in ranges):
        return None
    return sorted({low + extra for low, _ in ranges} | {high + extra for _, high in ranges})


rows = []
problems = []
for name, pins in macros:
    for pin in ("rd_out", "wd_in", "addr_in", "ce_in", "we_in"):
        if pin not in pins:
            fail(f"{name} has no {pin} connection")

    # Read data to write data, plus the SRAM's own read register
    data = stage_range(pins["rd_out"], pins["wd_in"])
    unreached = sum(1 for low, _ in data if low is None)
    if unreached:
        problems.append(f"{name}: {unreached} wd_in bits have no path from rd_out")
    data_cycles = cycles(data, 1)

    # Read address to write address, carried unchanged
    address = []
    for bit, net in enumerate(reversed(pins["addr_in"])):
        presenting = cone(net)
        found = []
        for flop in presenting:
            hops = 0
            seen = {flop}
            current = flop
            while True:
                current = copied_from(current)
                if current is None or current in seen:
                    break
                seen.add(current)
                hops += 1
                if current in presenting:
                    found.append((current, flop, hops))
                    break
        if not found:
            problems.append(f"{name}: no register chain carries the read address to the write address on addr_in[{bit}]")
        address += [(hops, hops) for _, _, hops in found]
        if bit == 0 and found and not rows:
            start, end, hops = found[0]
            print(f"address of {name} on addr_in[0]: {flop_name(start)} to {flop_name(end)}, {hops} registers")
    address_cycles = cycles(address)

    # Read enable to write enable
    writing = cone(pins["we_in"][0])
    reading = cone(pins["ce_in"][0]) - writing
    enable = stage_range([net for flop in reading for net in outputs[flop]], pins["we_in"])
    if not reading or enable[0][0] is None:
        problems.append(f"{name}: no register path from the read enable to the write enable")
    enable_cycles = cycles(enable)

    rows.append((name, data_cycles, address_cycles, enable_cycles))


def shown(values):
    if not values:
        return "none"
    return str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"


print(f"{'macro':46} {'read data':>10} {'address':>8} {'enable':>7}")
for name, data_cycles, address_cycles, enable_cycles in rows:
    print(f"{name:46} {shown(data_cycles):>10} {shown(address_cycles):>8} {shown(enable_cycles):>7}")
    for label, values in (("read data", data_cycles), ("address", address_cycles), ("enable", enable_cycles)):
        if values and values != [LOOP_CYCLES]:
            problems.append(f"{name}: {label} loop {shown(values)} cycles")

for problem in problems:
    print(f"  {problem}")
if problems:
    print(f"FAIL: bloom read-to-write loop is not {LOOP_CYCLES} core cycles in every macro ({len(problems)} problems, {netlist})")
    sys.exit(1)
print(f"PASS: bloom read-to-write loop {LOOP_CYCLES} core cycles in all {len(rows)} macros, "
      f"read data {LOOP_CYCLES - 1} registers plus the SRAM read, address and write enable {LOOP_CYCLES} registers ({netlist})")
