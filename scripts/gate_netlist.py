# Gate-level netlist reader and scan chain tracer

import os
import re
import shlex
import subprocess
import time

STAGES = ["place", "cts", "grt", "route", "final"]
PARTITION = "ringlet_port"
TOP = "tonopah_mrb"

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# The stitch places active-low lockup latches; the latch files use active-high ones, which are no chain element
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MEMORIES = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
            "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
MEMORY_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.loads = {}
        self.drivers = {}

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text near: {text[position:position + 60]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
            if not PLAIN_NAME.match(value):
                value = "\\" + value
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_of(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Read an expression as a list of bits, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits(f"32'd{value}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            return module.port_bits(value)
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                declared = None
                if self.peek() == "[":
                    declared = self.range_of()
                while True:
                    name = self.take()
                    if declared is not None:
                        module.ranges[name] = declared
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        value = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += digit.replace("?", "z") * per_digit
            else:
                value += bin(int(digit, 16))[2:].zfill(per_digit)
    value = value[-width:].rjust(width, value[0] if value[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in value]


def is_constant(bit):
    return bit.startswith("1'b")


def read_modules(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist at {path}")
    with open(path) as handle:
        tokens = tokenize(strip_comments(handle.read()))
    parser = Parser(tokens)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.skip_statement()
    return modules


# Index every net's loads and driver, with pins of bus ports split into bits
def connect(module, library):
    module.loads = {}
    module.drivers = {}
    for port in module.ports:
        for bit in module.port_bits(port):
            if module.directions.get(port) == "input":
                module.drivers[bit] = ("port", port, bit)
            else:
                module.loads.setdefault(bit, []).append(("port", port, bit))
    for target, source in module.assigns:
        module.loads.setdefault(source, []).append(("assign", target, target))
        module.drivers[target] = ("assign", source, source)
    for instance in module.instances.values():
        child = library.get(instance.cell)
        for pin, bits in instance.pins.items():
            if child is not None:
                names = child.port_bits(pin)
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin} has {len(bits)} bits, {child.name} expects {len(names)}")
                output = child.directions.get(pin) == "output"
            else:
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                output = pin in CELL_OUTPUTS
            for name, bit in zip(names, bits):
                if output:
                    module.drivers[bit] = ("pin", instance, name)
                else:
                    module.loads.setdefault(bit, []).append(("pin", instance, name))


def find_netlist(build, level, stage=None):
    stages = [stage] if stage else list(reversed(STAGES))
    for name in stages:
        path = os.path.join(build, level, name, f"{level}.v")
        if os.path.isfile(path):
            return name, path
    wanted = stage if stage else "any stage"
    raise NetlistError(f"no netlist of {level} at {wanted} under {build}/{level}")


# Find a level's netlist, and at the top the partition's of the same stage, unless paths are given
def netlist_paths(build, level, stage=None, netlist=None, partition_netlist=None):
    if netlist:
        stage, path = "a given", netlist
    else:
        stage, path = find_netlist(build, level, stage)
    paths = [path]
    if level == TOP:
        paths.insert(0, partition_netlist or find_netlist(build, PARTITION, None if stage == "a given" else stage)[1])
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist at {path}")
    return stage, paths


def load_level(build, level, stage=None, netlist=None, partition_netlist=None):
    stage, paths = netlist_paths(build, level, stage, netlist, partition_netlist)
    library = {}
    for path in paths:
        library.update(read_modules(path))
    if level not in library:
        raise NetlistError(f"{paths[-1]} does not define {level}")
    for module in library.values():
        connect(module, library)
    return stage, paths, library


def pin_net(instance, pin):
    bits = instance.pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


class Link:
    def __init__(self, module, net, scope, parents):
        self.module = module
        self.net = net
        self.scope = scope
        self.parents = parents


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.buffers = 0
        self.inversions = 0
        self.partitions = []
        self.problems = []

    @property
    def length(self):
        return len(self.flops)


# Follow a net forward through buffers, inverters and assigns to the next element of a chain
def next_elements(library, link, inverted):
    found = []
    pending = [(link.net, inverted, 0)]
    while pending:
        net, polarity, buffers = pending.pop()
        if is_constant(net):
            continue
        for kind, owner, name in link.module.loads.get(net, []):
            if kind == "assign":
                pending.append((owner, polarity, buffers))
            elif kind == "port":
                if owner == "scan_out":
                    found.append(("out", name, polarity, buffers))
            else:
                cell = owner.cell
                if BUFFER.match(cell) and name == "A":
                    pending.append((pin_net(owner, "X"), polarity, buffers + 1))
                elif INVERTER.match(cell) and name == "A":
                    pending.append((pin_net(owner, "Y"), not polarity, buffers + 1))
                elif SCAN_FLOP.match(cell) and name == "SCD":
                    found.append(("flop", owner, polarity, buffers))
                elif LOCKUP_LATCH.match(cell) and name == "D":
                    found.append(("latch", owner, polarity, buffers))
                elif cell in library and name.startswith("scan_in["):
                    found.append(("enter", (owner, name), polarity, buffers))
    return found


def trace_chain(library, level, index):
    chain = Chain(index)
    top = library[level]
    link = Link(top, f"scan_in[{index}]", "", [])
    inverted = False
    visited = set()
    while True:
        found = next_elements(library, link, inverted)
        where = f"{link.scope}{link.net}"
        if not found:
            chain.problems.append(f"ends at {where} without reaching a scan output")
            return chain
        if len(found) > 1:
            chain.problems.append(f"forks at {where} into {len(found)} scan inputs")
            return chain
        kind, owner, inverted, buffers = found[0]
        chain.buffers += buffers
        if kind == "flop":
            key = link.scope + owner.name
            if key in visited:
                chain.problems.append(f"loops at {key}")
                return chain
            visited.add(key)
            chain.flops.append((link.scope, owner))
            output, flip = ("Q", False) if pin_net(owner, "Q") else ("Q_N", True)
            link = Link(link.module, pin_net(owner, output), link.scope, link.parents)
            inverted ^= flip
        elif kind == "latch":
            chain.latches.append(link.scope + owner.name)
            link = Link(link.module, pin_net(owner, "Q"), link.scope, link.parents)
        elif kind == "enter":
            instance, pin = owner
            chain.partitions.append(f"{link.scope}{instance.name}.{pin}")
            child = library[instance.cell]
            parents = link.parents + [(link.module, link.scope, instance)]
            link = Link(child, pin, f"{link.scope}{instance.name}.", parents)
        else:
            if not link.parents:
                if owner != f"scan_out[{index}]":
                    chain.problems.append(f"reaches {owner} instead of scan_out[{index}]")
                chain.inversions = int(inverted)
                return chain
            module, scope, instance = link.parents[-1]
            net = bit_of(instance, owner)
            if net is None:
                chain.problems.append(f"{scope}{instance.name}.{owner} is not connected")
                return chain
            link = Link(module, net, scope, link.parents[:-1])


# Net on one bit of an instance's pin, with the pin's bits most significant first
def bit_of(instance, bit_name):
    bits = instance.pins.get(bit_name.split("[")[0])
    if not bits:
        return None
    if "[" not in bit_name:
        return bits[0]
    index = int(bit_name.split("[")[1].rstrip("]"))
    return bits[len(bits) - 1 - index]


# Walk a pin's net back to its source port through buffers, inverters and assigns
def source_of(module, net, parents):
    inverted = False
    for _ in range(256):
        if is_constant(net):
            return net, inverted
        driver = module.drivers.get(net)
        if driver is None:
            return f"undriven {net}", inverted
        kind, owner, name = driver
        if kind == "assign":
            net = owner
        elif kind == "port":
            if not parents:
                return name, inverted
            module, scope, instance = parents[-1]
            parents = parents[:-1]
            net = bit_of(instance, name)
        else:
            cell = owner.cell
            if BUFFER.match(cell):
                net = pin_net(owner, "A")
            elif INVERTER.match(cell):
                net = pin_net(owner, "A")
                inverted = not inverted
            else:
                return f"{owner.name} ({cell})", inverted
    return "a loop", inverted


def scan_flops(library, level, scope=""):
    flops = []
    for instance in library[level].instances.values():
        if SCAN_FLOP.match(instance.cell):
            flops.append(scope + instance.name)
        elif instance.cell in library:
            flops.extend(scan_flops(library, instance.cell, f"{scope}{instance.name}."))
    return flops


def scan_ports(module):
    if "scan_in" not in module.ranges:
        raise NetlistError(f"{module.name} has no scan_in bus")
    msb, lsb = module.ranges["scan_in"]
    return abs(msb - lsb) + 1


# Trace every chain of a level and check each flop's scan enable
def trace_level(library, level):
    chains = [trace_chain(library, level, index) for index in range(scan_ports(library[level]))]
    for chain in chains:
        for scope, flop in chain.flops:
            owner = library[flop_module_name(library, level, scope)]
            source, inverted = source_of(owner, pin_net(flop, "SCE"), parent_links(library, level, scope))
            if source != "scan_en" or inverted:
                chain.problems.append(f"{scope}{flop.name} has its scan enable from {'inverted ' if inverted else ''}{source}")
                break
    return chains


def flop_module_name(library, level, scope):
    name = level
    for part in [part for part in scope.split(".") if part]:
        name = library[name].instances[part].cell
    return name


def parent_links(library, level, scope):
    links = []
    name = level
    prefix = ""
    for part in [part for part in scope.split(".") if part]:
        module = library[name]
        instance = module.instances[part]
        links.append((module, prefix, instance))
        prefix += part + "."
        name = instance.cell
    return links


def kit_models(pdk_root):
    cells = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    memories = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    paths = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    paths += [os.path.join(memories, f"{name}.v") for name in MEMORY_CORES + MEMORIES]
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no kit model at {path}")
    return paths


# Run a simulation from a command template with {files} and {top}, keeping its log
def simulate(template, files, top, log_path):
    command = [word.format(files=files, top=top) for word in shlex.split(template)]
    print("simulating: " + " ".join(command), flush=True)
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            log.write(f"{error}\n")
            print(f"  the simulator did not start: {error}", flush=True)
            return 127, lines, time.time() - start
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("SCAN ", "FOUR_STATE ", "X ")) or re.match(r"^\s*(error|fatal)\b", line, re.I):
                print("  " + line.rstrip("\n"), flush=True)
        process.wait()
    if process.returncode != 0:
        print(f"  the simulator exited with {process.returncode}; the log ends:", flush=True)
        for line in lines[-8:]:
            print("  | " + line, flush=True)
    return process.returncode, lines, time.time() - start


# Connect one pin of an instance to another net or a constant, in the netlist's text
def rewire(text, instance, pin, net):
    name = instance + " " if instance.startswith("\\") else instance
    start = re.search(re.escape(name) + r"\s*\(", text)
    if not start:
        raise NetlistError(f"no instance {instance} in the netlist")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        raise NetlistError(f"{instance} has no pin {pin}")
    return text[:start.start()] + changed + text[end:]
