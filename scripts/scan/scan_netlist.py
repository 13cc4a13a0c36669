"""Reads a flat gate-level netlist and traces its scan chains from scan_in to scan_out."""
import os
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)

# Cells the chain passes through unchanged or inverted
BUFFERS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_")
CLOCK_GATE = re.compile(r"^ICGx")
FIRST_STAGE = "sync_stage1"


class Unreadable(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins", "line")

    def __init__(self, name, master, line):
        self.name = name
        self.master = master
        self.pins = {}
        self.line = line


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}           # name -> (direction, [bit names])
        self.buses = {}           # name -> (msb, lsb)
        self.instances = []
        self.alias = {}           # net -> net it is joined to
        self.drivers = {}         # net -> (instance, pin)
        self.loads = {}           # net -> [(instance, pin)]
        self.input_roots = {}     # net -> input port bit

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            parent = self.alias[net]
            self.alias[net] = root
            net = parent
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first


def tokens(text, path):
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise Unreadable(f"{path}:{line}: can't read '{snippet}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = "\\" + value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Statement:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0

    def fail(self, message):
        raise Unreadable(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, None)

    def take(self, value=None, kind=None):
        item = self.peek()
        if item[0] is None:
            self.fail(f"statement ends early, expected {value or kind}")
        if value is not None and item[1] != value:
            self.fail(f"expected '{value}', found '{item[1]}'")
        if kind is not None and item[0] not in kind:
            self.fail(f"expected {kind}, found '{item[1]}'")
        self.index += 1
        return item[1]

    def done(self):
        if self.index != len(self.items):
            self.fail(f"unexpected '{self.peek()[1]}'")


def identifier(name):
    return name[1:] if name.startswith("\\") else name


def statements(text, path):
    items = []
    for item in tokens(text, path):
        items.append(item)
        if item[1] == ";" or item[1] == "endmodule":
            yield Statement(items, path)
            items = []
    if items:
        yield Statement(items, path)


def read_range(statement):
    statement.take("[")
    msb = int(statement.take(kind=("number",)))
    statement.take(":")
    lsb = int(statement.take(kind=("number",)))
    statement.take("]")
    return msb, lsb


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_expression(statement, netlist):
    """The bits of one connection, most significant first."""
    kind, value, _ = statement.peek()
    if value == "{":
        statement.take("{")
        bits = read_expression(statement, netlist)
        while statement.peek()[1] == ",":
            statement.take(",")
            bits += read_expression(statement, netlist)
        statement.take("}")
        return bits
    if kind == "constant":
        statement.take()
        width, _, digits = value.partition("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base != "b":
            if any(character in "xXzZ" for character in digits):
                statement.fail(f"unknown bits in constant {value}")
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]
    if kind in ("name", "escaped"):
        name = identifier(statement.take())
        if statement.peek()[1] == "[":
            statement.take("[")
            msb = int(statement.take(kind=("number",)))
            if statement.peek()[1] == ":":
                statement.take(":")
                lsb = int(statement.take(kind=("number",)))
                statement.take("]")
                return bus_bits(name, msb, lsb)
            statement.take("]")
            return [f"{name}[{msb}]"]
        if name in netlist.buses:
            return bus_bits(name, *netlist.buses[name])
        return [name]
    statement.fail(f"can't read connection '{value}'")


def read_module_header(statement, netlist):
    statement.take("module")
    netlist.top = identifier(statement.take(kind=("name", "escaped")))
    statement.take("(")
    while statement.peek()[1] != ")":
        statement.take(kind=("name", "escaped"))
        if statement.peek()[1] == ",":
            statement.take(",")
    statement.take(")")
    statement.take(";")
    statement.done()


def read_declaration(statement, netlist):
    direction = statement.take()
    msb_lsb = read_range(statement) if statement.peek()[1] == "[" else None
    names = [identifier(statement.take(kind=("name", "escaped")))]
    while statement.peek()[1] == ",":
        statement.take(",")
        names.append(identifier(statement.take(kind=("name", "escaped"))))
    statement.take(";")
    statement.done()
    for name in names:
        bits = bus_bits(name, *msb_lsb) if msb_lsb else [name]
        if msb_lsb:
            netlist.buses[name] = msb_lsb
        if direction != "wire":
            netlist.ports[name] = (direction, bits)


def read_assign(statement, netlist):
    statement.take("assign")
    left = read_expression(statement, netlist)
    statement.take("=")
    right = read_expression(statement, netlist)
    statement.take(";")
    statement.done()
    if len(left) != len(right):
        statement.fail(f"assign of {len(right)} bits to {len(left)}")
    for target, source in zip(left, right):
        netlist.join(source, target)


def read_instance(statement, netlist):
    line = statement.line()
    master = identifier(statement.take(kind=("name", "escaped")))
    name = identifier(statement.take(kind=("name", "escaped")))
    instance = Instance(name, master, line)
    statement.take("(")
    while statement.peek()[1] != ")":
        statement.take(".")
        pin = identifier(statement.take(kind=("name", "escaped")))
        statement.take("(")
        bits = [] if statement.peek()[1] == ")" else read_expression(statement, netlist)
        statement.take(")")
        instance.pins[pin] = bits
        if statement.peek()[1] == ",":
            statement.take(",")
    statement.take(")")
    statement.take(";")
    statement.done()
    netlist.instances.append(instance)


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no such netlist: {path}")
    text = path.read_text(errors="replace")
    netlist = Netlist()
    modules = 0
    for statement in statements(text, path):
        keyword = statement.peek()[1]
        if keyword == "module":
            modules += 1
            if modules > 1:
                statement.fail("more than one module, the netlist must be flat")
            read_module_header(statement, netlist)
        elif netlist.top is None:
            statement.fail(f"'{keyword}' ahead of the module header")
        elif keyword in ("input", "output", "inout", "wire"):
            read_declaration(statement, netlist)
        elif keyword == "assign":
            read_assign(statement, netlist)
        elif keyword == "endmodule":
            statement.take("endmodule")
            statement.done()
        elif statement.peek()[0] in ("name", "escaped"):
            read_instance(statement, netlist)
        else:
            statement.fail(f"can't read a statement starting '{keyword}'")
    if netlist.top is None:
        raise Unreadable(f"{path}: no module")
    return netlist


def cell_directions(sources):
    """Output pins of every cell module found in the given Verilog files, by module name."""
    outputs = {}
    for source in sources:
        text = Path(source).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)\bendmodule", text, re.DOTALL | re.MULTILINE):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;)]*)",
                                           body):
                names.update(part.strip().split()[-1] for part in declaration.group(1).split(",")
                             if part.strip())
            outputs[match.group(1)] = names
    return outputs


def connect(netlist, outputs):
    """Fills in drivers and loads. Every master must have a model with its pin directions."""
    missing = set()
    for instance in netlist.instances:
        master = outputs.get(instance.master)
        if master is None:
            missing.add(instance.master)
            continue
        for pin, bits in instance.pins.items():
            for index, bit in enumerate(bits):
                net = netlist.find(bit)
                key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                if pin in master:
                    netlist.drivers[net] = (instance, key)
                else:
                    netlist.loads.setdefault(net, []).append((instance, key))
    if missing:
        raise Unreadable("no model for cells: " + ", ".join(sorted(missing)))


def single_net(instance, pin):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1:
        return None
    return bits[0]


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0       # inverter cells on the path, apart from the flip-flops
        self.problems = []
        self.domains = []

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverted(self):
        return (self.length + self.inversions) % 2 == 1


def scan_endpoints(netlist, net, output_ports):
    """SI pins and scan_out ports that a net reaches through buffers and inverters, with their inversion."""
    found = []
    stack = [(netlist.find(net), 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in output_ports.get(net, ()):
            found.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, ()):
            if pin == "SI" and SCAN_FLOP.match(instance.master):
                found.append(("flop", instance, parity))
            elif pin == "A" and (BUFFERS.match(instance.master) or INVERTERS.match(instance.master)):
                output = single_net(instance, "Y")
                if output is not None:
                    step = 1 if INVERTERS.match(instance.master) else 0
                    stack.append((netlist.find(output), parity ^ step))
    return found


def source_port(netlist, net, cache, through_gates):
    """The input port that drives a net through buffers and inverters (and clock gates if asked), with its parity."""
    path = []
    parity = 0
    port, tail = None, 0
    for _ in range(256):
        net = netlist.find(net)
        if net in cache:
            port, tail = cache[net]
            break
        path.append((net, parity))
        if net in netlist.input_roots:
            port = netlist.input_roots[net]
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        instance = driver[0]
        if BUFFERS.match(instance.master) or INVERTERS.match(instance.master):
            parity ^= 1 if INVERTERS.match(instance.master) else 0
            net = single_net(instance, "A")
        elif through_gates and CLOCK_GATE.match(instance.master):
            net = single_net(instance, "CLK")
        else:
            break
        if net is None:
            break
    for visited, at in path:
        cache[visited] = (port, tail ^ parity ^ at)
    return cache[path[0][0]] if path else (port, tail)


def trace_chains(netlist, count, scan_enable="scan_en"):
    """Follows each chain from its scan_in bit. Returns the chains and the problems that belong to no chain."""
    netlist.input_roots = {netlist.find(bit): bit for direction, bits in netlist.ports.values()
                           if direction == "input" for bit in bits}
    output_ports = {}
    for direction, bits in netlist.ports.values():
        if direction == "output":
            for bit in bits:
                output_ports.setdefault(netlist.find(bit), []).append(bit)
    clock_cache = {}
    enable_cache = {}
    flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.master)]
    owner = {}
    chains = []

    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        start = f"scan_in[{index}]"
        if start not in netlist.input_roots.values():
            chain.problems.append(f"no port {start}")
            continue
        net = start
        target = f"scan_out[{index}]"
        while True:
            endpoints = scan_endpoints(netlist, net, output_ports)
            flops_found = [entry for entry in endpoints if entry[0] == "flop"]
            ports_found = [entry for entry in endpoints if entry[0] == "port" and entry[1].startswith("scan_out")]
            if len(flops_found) + len(ports_found) != 1:
                where = chain.flops[-1].name if chain.flops else start
                names = [entry[1].name if entry[0] == "flop" else entry[1] for entry in flops_found + ports_found]
                chain.problems.append(f"after {where}: {len(names)} scan inputs"
                                      + (f" ({', '.join(names[:3])})" if names else ""))
                break
            kind, item, parity = (flops_found + ports_found)[0]
            chain.inversions += parity
            if kind == "port":
                if item != target:
                    chain.problems.append(f"ends at {item}")
                break
            if item.name in owner:
                chain.problems.append(f"reaches {item.name} again, which is on chain {owner[item.name]}")
                break
            owner[item.name] = index
            chain.flops.append(item)
            net = single_net(item, "QN")
            if net is None:
                chain.problems.append(f"{item.name} has no QN net")
                break

        for flop in chain.flops:
            clock = single_net(flop, "CLK")
            port, _ = source_port(netlist, clock, clock_cache, True) if clock else (None, 0)
            chain.domains.append(port or "none")
            enable = single_net(flop, "SE")
            port, parity = source_port(netlist, enable, enable_cache, False) if enable else (None, 0)
            if port != scan_enable or parity:
                chain.problems.append(f"{flop.name}: SE from {port or 'no port'}{' inverted' if parity else ''}")
        domains = sorted(set(chain.domains))
        if len(domains) > 1:
            counts = ", ".join(f"{chain.domains.count(domain)} {domain}" for domain in domains)
            chain.problems.append(f"mixes domains ({counts})")
        if chain.flops and FIRST_STAGE in chain.flops[-1].name:
            chain.problems.append(f"ends on a synchronizer first stage ({chain.flops[-1].name})")

    general = []
    orphans = [flop.name for flop in flops if flop.name not in owner]
    if orphans:
        general.append(f"{len(orphans)} scan flip-flops on no chain, first {orphans[0]}")
    plain = [instance.name for instance in netlist.instances if PLAIN_FLOP.match(instance.master)]
    if plain:
        general.append(f"{len(plain)} DFFHQN flip-flops left unswapped, first {plain[0]}")
    for instance in netlist.instances:
        if CLOCK_GATE.match(instance.master):
            enable = single_net(instance, "SE")
            port, parity = source_port(netlist, enable, enable_cache, False) if enable else (None, 0)
            if port != scan_enable or parity:
                general.append(f"clock gate {instance.name}: SE from {port or 'no port'}, shift may be blocked")
    return chains, general


def kit_folder():
    return Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
