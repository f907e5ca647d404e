#!/usr/bin/env python3
# One flat SPEF of the top from the top's SPEF and the SPEF of a block placed in it as several copies
# Run with: scripts/merge_spef.py --top TOP.spef --block BLOCK.spef --out FLAT.spef INSTANCE...

import argparse
import os
import re
import sys

HEADER_KEYS = ["*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]
MAPPED = re.compile(r"\*(\d+)(?::(.*))?$")


class BadInput(Exception):
    pass


def listing(names, limit=10):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    if len(names) > limit:
        shown += f" and {len(names) - limit} more"
    return shown


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []


def read_sections(lines, path):
    """Header lines, name map entries, port lines and nets of a SPEF, in file order"""
    section = "header"
    net = None
    part = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text == "*NAME_MAP":
            section = "names"
            continue
        if text == "*PORTS":
            section = "ports"
            continue
        if text.startswith("*D_NET"):
            fields = text.split()
            if len(fields) != 3 or net is not None:
                raise BadInput(f"{path} line {number}: {text}")
            net = Net(fields[1], float(fields[2]))
            section = "nets"
            part = None
            continue
        if section == "header":
            yield "header", text
        elif section == "names":
            index, name = text.split(None, 1)
            yield "name", (int(index[1:]), name)
        elif section == "ports":
            yield "port", text
        elif net is None:
            raise BadInput(f"{path} line {number} is outside every net: {text}")
        elif text in ("*CONN", "*CAP", "*RES"):
            part = text
        elif text == "*END":
            yield "net", net
            net = None
        elif part == "*CONN":
            net.conn.append(text.split())
        elif part == "*CAP":
            net.caps.append(text.split()[1:])
        elif part == "*RES":
            net.resistors.append(text.split()[1:])
        else:
            raise BadInput(f"{path} line {number} is in no section of net {net.name}: {text}")
    if net is not None:
        raise BadInput(f"{path} ends inside net {net.name}")


def header_values(header, path):
    values = {}
    for line in header:
        key, _, value = line.partition(" ")
        values[key] = value
    for key in HEADER_KEYS:
        if key not in values:
            raise BadInput(f"{path} has no {key}")
    return values


def node_number(node, net_name):
    """The number of an internal node of the net, or 0 for a pin or another net's node"""
    name, _, number = node.rpartition(":")
    return int(number) if name == net_name and number.isdigit() else 0


def write_net(output, name, total, conn, caps, resistors):
    output.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    output.write("".join(" ".join(entry) + "\n" for entry in conn))
    output.write("*CAP\n")
    output.write("".join(f"{number} {' '.join(entry)}\n" for number, entry in enumerate(caps, 1)))
    output.write("*RES\n")
    output.write("".join(f"{number} {' '.join(entry)}\n" for number, entry in enumerate(resistors, 1)))
    output.write("*END\n")


def last_node(net):
    return max([node_number(node, net.name) for entry in net.caps + net.resistors for node in entry[:-1]], default=0)


def merge(options, output):
    # Block
    block_header = []
    block_names = {}
    block_nets = []
    with open(options.block) as source:
        for kind, item in read_sections(source, options.block):
            if kind == "header":
                block_header.append(item)
            elif kind == "name":
                block_names[item[0]] = item[1]
            elif kind == "net":
                block_nets.append(item)
    block_values = header_values(block_header, options.block)
    port_nets = {}
    for net in block_nets:
        ports = [entry[1] for entry in net.conn if entry[0] == "*P"]
        if len(ports) > 1:
            raise BadInput(f"block net {net.name} joins the ports {', '.join(ports)}")
        if ports:
            if ports[0] in port_nets:
                raise BadInput(f"block port {ports[0]} is on two nets")
            port_nets[ports[0]] = net
    port_net_names = {net.name: port for port, net in port_nets.items()}
    block_size = max(block_names, default=0)

    # Top, streamed
    # Each copy's names follow the top's in the name map, with the copy's path in front of the block's own. A top
    # net that reaches a copy's pin is held back until every such net is known.
    top_header = []
    top_names = 0
    copy_index = {}
    bases = {}
    delimiter = divider = None
    joins = {}
    boundary = []
    pins_seen = {}
    unknown = []
    with open(options.top) as top:
        for kind, item in read_sections(top, options.top):
            if kind == "header":
                top_header.append(item)
                continue
            if delimiter is None:
                top_values = header_values(top_header, options.top)
                for key in HEADER_KEYS:
                    if top_values[key] != block_values[key]:
                        raise BadInput(f"{key} is {top_values[key]} in the top and {block_values[key]} in the block")
                delimiter = top_values["*DELIMITER"]
                divider = top_values["*DIVIDER"]
                output.write(f"{top_header[0]}\n// Written by scripts/merge_spef.py from {options.top} and "
                             f"{len(options.instances)} copies of {options.block}\n")
                output.write("\n".join(top_header[1:]) + "\n\n*NAME_MAP\n")
            if kind == "name":
                index, name = item
                top_names = max(top_names, index)
                if name in options.instances:
                    copy_index[f"*{index}"] = name
                output.write(f"*{index} {name}\n")
                continue
            if not bases:
                missing = set(options.instances) - set(copy_index.values())
                if missing:
                    raise BadInput(f"the top's name map has no instance {listing(missing)}")
                for number, copy in enumerate(options.instances):
                    bases[copy] = top_names + number * block_size
                    for index, name in block_names.items():
                        output.write(f"*{bases[copy] + index} {copy}{divider}{name}\n")
                output.write("\n*PORTS\n")
            if kind == "port":
                output.write(f"{item}\n")
                continue
            net = item
            for entry in net.conn:
                if entry[0] != "*I":
                    continue
                instance, _, pin = entry[1].rpartition(delimiter)
                if instance not in copy_index:
                    continue
                copy = copy_index[instance]
                if pin not in port_nets:
                    unknown.append(f"{copy}{divider}{pin}")
                    continue
                if (copy, pin) in pins_seen:
                    raise BadInput(f"{copy}{divider}{pin} is on the top nets {pins_seen[(copy, pin)]} and {net.name}")
                pins_seen[(copy, pin)] = net.name
                joins.setdefault(net.name, []).append((copy, pin))
            if net.name in joins:
                boundary.append(net)
            else:
                write_net(output, net.name, net.total, net.conn, net.caps, net.resistors)
    if not bases:
        raise BadInput(f"{options.top} holds no nets")

    # Boundary nets on one side only
    if unknown:
        raise BadInput(f"{len(unknown)} copy pins are on top nets and on no block net: {listing(unknown)}")
    unjoined = [f"{copy}{divider}{port}" for copy in options.instances for port in port_nets
                if (copy, port) not in pins_seen]
    if unjoined:
        raise BadInput(f"{len(unjoined)} block ports are on block nets and on no top net: {listing(unjoined)}")

    # Node numbers of the joined nets
    placed = {}
    for net in boundary:
        used = last_node(net) + 1
        for copy, pin in joins[net.name]:
            placed[(copy, port_nets[pin].name)] = (net.name, used)
            used += last_node(port_nets[pin]) + 1

    instance_token = {copy: token for token, copy in copy_index.items()}

    def rename(node, copy):
        match = MAPPED.match(node)
        if not match:
            return f"{instance_token[copy]}{delimiter}{node}" if node in port_nets else None
        index, rest = match.groups()
        token = f"*{index}"
        if token in port_net_names:
            if rest is None or not rest.isdigit():
                return None
            top_net, offset = placed[(copy, token)]
            return f"{top_net}{delimiter}{int(rest) + offset}"
        name = f"*{bases[copy] + int(index)}"
        return name if rest is None else f"{name}{delimiter}{rest}"

    def renamed(entry, count, copy, net):
        nodes = [rename(node, copy) for node in entry[:count]]
        if None in nodes:
            raise BadInput(f"block net {net.name} of {copy} has a node that is in no net: {' '.join(entry)}")
        return nodes + entry[count:]

    def block_part(net, copy):
        conn = [[entry[0], rename(entry[1], copy)] + entry[2:] for entry in net.conn if entry[0] != "*P"]
        if any(entry[1] is None for entry in conn):
            raise BadInput(f"block net {net.name} of {copy} connects a pin that is in no net")
        caps = [renamed(entry, len(entry) - 1, copy, net) for entry in net.caps]
        resistors = [renamed(entry, 2, copy, net) for entry in net.resistors]
        return conn, caps, resistors

    # Joined nets
    for net in boundary:
        total = net.total
        conn = list(net.conn)
        caps = list(net.caps)
        resistors = list(net.resistors)
        for copy, pin in joins[net.name]:
            more_conn, more_caps, more_resistors = block_part(port_nets[pin], copy)
            total += port_nets[pin].total
            conn += more_conn
            caps += more_caps
            resistors += more_resistors
        write_net(output, net.name, total, conn, caps, resistors)

    # Block nets inside each copy
    for copy in options.instances:
        for net in block_nets:
            if net.name in port_net_names:
                continue
            write_net(output, rename(net.name, copy), net.total, *block_part(net, copy))
    return len(boundary), len(pins_seen)


def main():
    parser = argparse.ArgumentParser(description="One flat SPEF of a top and the copies of a block in it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("instances", nargs="+")
    options = parser.parse_args()

    # The SPEF is written to a side file and renamed only when whole, so a failed merge leaves no output
    temporary = options.out + ".part"
    try:
        for path in (options.top, options.block):
            if not os.path.isfile(path):
                raise BadInput(f"{path} is missing")
        with open(temporary, "w") as output:
            nets, pins = merge(options, output)
        os.replace(temporary, options.out)
    except (BadInput, OSError, ValueError) as error:
        if os.path.exists(temporary):
            os.remove(temporary)
        print(f"RESULT FAIL: {error}")
        return 1

    print(f"RESULT PASS: {options.out} holds the top and {len(options.instances)} copies of the block, "
          f"{nets} top nets joined to {pins} copy pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
