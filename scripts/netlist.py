# ============================================================================
# netlist.py  Structural Verilog reader for the checks
# ============================================================================

import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
HEADER = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width)
        self.instances = []      # (master, name, {pin: net})
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read(paths):
    """The modules of the files, by name."""
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            body = match.group(2)
            header, _, body = body.partition(";")
            for statement in body.split(";"):
                parse_statement(module, statement)
            modules[module.name] = module
    return modules


def parse_statement(module, statement):
    statement = statement.strip()
    if not statement or statement.startswith(("wire", "reg", "supply", "tri")):
        return
    declared = DECLARATION.match(statement)
    if declared:
        direction, bus, msb, lsb, names = declared.groups()
        width = abs(int(msb) - int(lsb)) + 1 if bus else 1
        for name in names.split(","):
            module.ports.append((direction, name.strip(), width))
        return
    assigned = ASSIGN.match(statement)
    if assigned:
        module.aliases[assigned.group(1)] = assigned.group(2)
        return
    instance = INSTANCE.match(statement)
    if instance:
        master, name, pins = instance.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        module.instances.append((master, name.strip(), connections))


def rtl_ports(path, top):
    """The ANSI port list of module top in an RTL file."""
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + top + r"\b[^;]*?\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"no module {top} in {path}")
    ports = []
    for line in match.group(1).splitlines():
        port = HEADER.match(line)
        if port:
            direction, bus, msb, lsb, name = port.groups()
            width = abs(int(msb) - int(lsb)) + 1 if bus else 1
            ports.append((direction, name, width))
    return ports


def rvt_copy(source, target):
    """The netlist on RVT masters, which alone have simulation models."""
    text = open(source).read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text))
