"""Reads the instances and connections of a flat netlist from DEF or Verilog."""

import re


class Unreadable(Exception):
    pass


def read_netlist(path):
    """Returns (masters, nets): instance -> master, and net -> [(instance, pin)],
    where a port appears as ("PIN", port). Escapes are taken out of names."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if path.endswith(".def"):
        return read_def(path, text)
    if path.endswith((".v", ".sv")):
        return read_verilog(path, text)
    raise Unreadable(f"{path}: neither .def nor .v")


def def_section(path, text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, text):
    masters = {}
    count, body = def_section(path, text, "COMPONENTS")
    for statement in body.split(";\n"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unread component: {statement.strip()[:80]}")
        masters[words[1].replace("\\", "")] = words[2]
    if len(masters) != count:
        raise Unreadable(f"{path}: {len(masters)} components read, {count} declared")

    nets = {}
    count, body = def_section(path, text, "NETS")
    for statement in body.split(";\n"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)", statement)
        if not match:
            raise Unreadable(f"{path}: unread net: {statement[:80]}")
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1).replace("\\", "")] = [(i.replace("\\", ""), p.replace("\\", "")) for i, p in pins]
    if len(nets) != count:
        raise Unreadable(f"{path}: {len(nets)} nets read, {count} declared")
    return masters, nets


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+"


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text)


def read_verilog(path, text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, not one flat module")
    _, _, body = modules[0]

    masters = {}
    nets = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if re.match(r"(input|output|inout|wire)\b", statement):
            if statement.startswith(("input", "output")):
                match = re.match(rf"(?:input|output)(?: \[(\d+):(\d+)\])? ({IDENTIFIER})$", statement)
                if not match:
                    raise Unreadable(f"{path}: unread port: {statement[:80]}")
                high, low, name = match.groups()
                name = verilog_name(name)
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                for bit in bits:
                    nets.setdefault(bit, []).append(("PIN", bit))
            continue
        if statement.startswith("assign"):
            raise Unreadable(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(rf"(\S+) ({IDENTIFIER}) ?\((.*)\)$", statement)
        if not match:
            raise Unreadable(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        name = verilog_name(name)
        masters[name] = master
        for connection in re.split(r",(?= ?\.)", connections):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.match(rf"\.(\w+) ?\(\s*({NET})?\s*\)$", connection)
            bus = re.match(r"\.(\w+) ?\(\s*\{(.*)\}\s*\)$", connection)
            if pin:
                bits = [(pin.group(1), pin.group(2))]
            elif bus:
                # a bus pin's bits, most significant first
                items = [item.strip() for item in bus.group(2).split(",")]
                bits = [(f"{bus.group(1)}[{len(items) - 1 - i}]", item) for i, item in enumerate(items)]
            else:
                raise Unreadable(f"{path}: unread connection of {name}: {connection[:80]}")
            for pin_name, net in bits:
                if net and not re.fullmatch(NET, net):
                    raise Unreadable(f"{path}: unread net of {name}: {net[:80]}")
                if net and "'" not in net:
                    nets.setdefault(verilog_name(net), []).append((name, pin_name))
    return masters, nets
