"""Reader for the flat gate-level Verilog that OpenROAD writes, one module per level."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+:\d+\]|\S")


class Instance:
    def __init__(self, cell, name, pins, start, end, name_token):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end
        self.name_token = name_token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.wires = set()
        self.start = 0
        self.end = 0

    def drivers(self, outputs):
        """Net to (instance, pin) for every output pin named in outputs[cell]."""
        table = {}
        for inst in self.instances:
            for pin in outputs.get(inst.cell, ()):
                for net in inst.pins.get(pin, []):
                    table[net] = (inst, pin)
        return table

    def loads(self):
        """Net to the (instance, pin) pairs that connect to it."""
        table = {}
        for inst in self.instances:
            for pin, nets in inst.pins.items():
                for net in nets:
                    table.setdefault(net, []).append((inst, pin))
        return table


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


def plain(token):
    """Escaped names are kept without the backslash, so that they match the names of the database."""
    return token[1:] if token.startswith("\\") else token


def read(path, keep_tokens=False):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    modules = {}
    tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)]
    i = 0
    count = len(tokens)

    def expect(value):
        nonlocal i
        if tokens[i][0] != value:
            fail(f"{path}: expected '{value}' at offset {tokens[i][1]}, found '{tokens[i][0]}'")
        i += 1

    def nets():
        """One connection: a net, a constant or a concatenation."""
        nonlocal i
        found = []
        if tokens[i][0] == "{":
            i += 1
            while tokens[i][0] != "}":
                if tokens[i][0] != ",":
                    found.append(plain(tokens[i][0]))
                i += 1
            i += 1
        elif tokens[i][0] != ")":
            found.append(plain(tokens[i][0]))
            i += 1
        return found

    while i < count:
        if tokens[i][0] != "module":
            fail(f"{path}: unexpected '{tokens[i][0]}' outside a module")
        module = Module(tokens[i + 1][0])
        module.start = tokens[i][1]
        module_token = i
        i += 2
        while tokens[i][0] != ";":
            i += 1
        i += 1
        while tokens[i][0] != "endmodule":
            word, start, _ = tokens[i]
            if word in ("input", "output", "inout", "wire"):
                width = 1
                i += 1
                if tokens[i][0].startswith("["):
                    high, low = map(int, tokens[i][0][1:-1].split(":"))
                    width = abs(high - low) + 1
                    i += 1
                while tokens[i][0] != ";":
                    if tokens[i][0] != "," and word != "wire":
                        module.ports[plain(tokens[i][0])] = (word, width)
                    elif tokens[i][0] != ",":
                        module.wires.add(plain(tokens[i][0]))
                    i += 1
                i += 1
            elif word == "assign":
                left = plain(tokens[i + 1][0])
                i += 2
                expect("=")
                right = plain(tokens[i][0])
                i += 1
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = word
                name = plain(tokens[i + 1][0])
                name_token = i + 1
                i += 2
                expect("(")
                pins = {}
                while tokens[i][0] != ")":
                    if tokens[i][0] == ",":
                        i += 1
                        continue
                    expect(".")
                    pin = tokens[i][0]
                    i += 1
                    expect("(")
                    pins[pin] = nets()
                    expect(")")
                i += 1
                end = tokens[i][2]
                expect(";")
                module.instances.append(Instance(cell, name, pins, start, end, name_token))
        module.end = tokens[i][2]
        module.token_range = (module_token, i)
        i += 1
        modules[module.name] = module
    if keep_tokens:
        return text, modules, tokens
    return text, modules


def legal_copy(source, destination):
    """Writes the netlist with every net that shares its name with an instance of its module renamed.

    Verilog keeps nets and instances in one name space, so Icarus rejects such a netlist, while the
    database allows it. Returns the renamed nets."""
    text, modules, tokens = read(source, keep_tokens=True)
    replacements = {}
    renamed = []
    for module in modules.values():
        instance_tokens = {inst.name_token for inst in module.instances}
        clashes = module.wires & {inst.name for inst in module.instances}
        if not clashes:
            continue
        taken = module.wires | set(module.ports) | {inst.name for inst in module.instances}
        new_names = {}
        for name in sorted(clashes):
            new_name = f"{name}_net"
            while new_name in taken:
                new_name += "_"
            taken.add(new_name)
            new_names[name] = new_name
            renamed.append(f"{module.name}.{name}")
        first, last = module.token_range
        for index in range(first, last):
            word = tokens[index][0]
            name, select = re.fullmatch(r"(.*?)(\[\d+\])?", plain(word)).groups()
            if name in new_names and index not in instance_tokens:
                replacement = new_names[name] + (select or "")
                if word.startswith("\\"):
                    replacement = "\\" + replacement
                replacements[index] = replacement
    pieces = []
    position = 0
    for index in sorted(replacements):
        _, start, end = tokens[index]
        pieces.append(text[position:start])
        pieces.append(replacements[index])
        position = end
    pieces.append(text[position:])
    with open(destination, "w") as out:
        out.write("".join(pieces))
    return renamed


def scan_flops(module):
    """Instances with a connected scan input, the flops that a stitched chain passes through."""
    return [inst for inst in module.instances if inst.pins.get("SI")]
