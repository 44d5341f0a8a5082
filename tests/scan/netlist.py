"""Gate-level netlist reader and scan chain tracer"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spares  # noqa: E402

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=#]"
    r"|\S"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
AND_GATE = re.compile(r"^AND2x\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF\w+|DHLx\w+|DLLx\w+)_ASAP7_75t_(R|L|SL)$")
SYNCHRONIZER = re.compile(r"_sync[._]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def _constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"'{bit.lower()}" for bit in bits]


class _Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"unexpected end of netlist, expected {expected}")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 3])
            raise NetlistError(f"expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def reference(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.reference(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return _constant_bits(token)
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.widths and module.widths[name][0] is not None:
            return module.port_bits(name)
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(self.name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                msb, lsb = self.range()
                while True:
                    name = self.name(self.take())
                    module.widths[name] = (msb, lsb)
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.reference(module)
                self.take("=")
                right = self.reference(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                self.instance(module, self.name(token))

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{module.name}/{name}: connections by order are not read")
            pin = self.name(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.reference(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"expected a module, found {self.peek()!r}")
            module = self.module()
            modules[module.name] = module
        return modules


def read(path):
    with open(path) as source:
        return _Parser(source.read()).modules()


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.elements = []
        self.clocks = set()
        self.error = None

    @property
    def inverted(self):
        return self.inversions % 2 == 1


class Connectivity:
    """Nets of one module with the pins that matter to a shift path"""

    def __init__(self, module, partitions, used=None):
        self.module = module
        self.partitions = partitions
        self.used = used
        self.parent = {}
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self._union(left_bit, right_bit)

        self.loads = {}
        self.drivers = {}
        self.scan_flops = []
        self.plain_flops = []
        self.spares = []
        self.outputs = {}
        allowed = spares.allowed(used or [])
        for cell, name, pins in module.instances:
            # Spare cells stand apart from every chain, and are judged by
            # their own rules. A used spare is logic as well, so a used
            # inverter is traced like any other.
            if spares.is_spare(name):
                self.spares.append((cell, name, pins))
                if name not in allowed:
                    continue
            if SCAN_FLOP.match(cell):
                self.scan_flops.append(name)
                self._load(pins.get("SI"), ("flop", name, (pins.get("QN"), pins.get("CLK"))))
            elif BUFFER.match(cell):
                self._load(pins.get("A"), ("buffer", name, pins.get("Y")))
                self._drive(pins.get("Y"), pins.get("A"))
            elif INVERTER.match(cell):
                self._load(pins.get("A"), ("inverter", name, pins.get("Y")))
                self._drive(pins.get("Y"), pins.get("A"))
            elif CLOCK_GATE.match(cell):
                self._drive(pins.get("GCLK"), pins.get("CLK"))
            elif PLAIN_FLOP.match(cell):
                self.plain_flops.append((cell, name))
            elif cell in partitions:
                inputs = pins.get("scan_in", [])
                outputs = pins.get("scan_out", [])
                width = len(partitions[cell].chains)
                if len(inputs) != width or len(outputs) != width:
                    raise NetlistError(f"{name}: scan ports of {len(inputs)} and {len(outputs)} bits, "
                                       f"{cell} has {width} chains")
                # Concatenations list the most significant bit first
                for position, bit in enumerate(inputs):
                    chain = width - 1 - position
                    self.loads.setdefault(self.find(bit), []).append(
                        ("partition", name, (cell, chain, outputs[position], pins)))
        # An AND with the scan enable, as at the end of each chain, passes the
        # shift path, since scan_en is high during the shift. The enable may
        # pass buffers and inverter pairs on its way.
        enables = set()
        pending = [(self.find("scan_en"), 0)] if module.ports.get("scan_en") == "input" else []
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if not inverted:
                enables.add(net)
            for kind, name, target in self.loads.get(net, []):
                if kind in ("buffer", "inverter") and target and len(target) == 1:
                    pending.append((self.find(target[0]), inverted ^ (kind == "inverter")))
        for cell, name, pins in module.instances:
            if not AND_GATE.match(cell):
                continue
            for data, enable in (("A", "B"), ("B", "A")):
                bits = pins.get(enable)
                if bits and len(bits) == 1 and self.find(bits[0]) in enables:
                    self._load(pins.get(data), ("buffer", name, pins.get("Y")))
                    break
        if module.ports.get("scan_out") == "output":
            for bit in module.port_bits("scan_out"):
                self.outputs[self.find(bit)] = bit

    def _spare_view(self):
        """Pins of every spare on their nets, and the members of each net"""
        members = {}
        for cell, name, pins in self.module.instances:
            for pin, bits in pins.items():
                for bit in bits:
                    members.setdefault(self.find(bit), []).append((name, pin))
        for port in self.module.ports:
            for bit in self.module.port_bits(port):
                members.setdefault(self.find(bit), []).append(("PIN", bit))
        cells = {}
        for cell, name, pins in self.spares:
            cells[name] = (cell, {pin: self.find(bits[0]) if len(bits) == 1 else None for pin, bits in pins.items()})
        return cells, members

    def spare_problems(self):
        """Spares missing from their group, or tied to anything but their
        own group's tie cell unless the list of used spares names them, and
        names in that list that are no spare of this module"""
        if not self.spares and self.used is None:
            return []
        cells, members = self._spare_view()
        problems = spares.group_problems(set(cells))
        if self.used is not None:
            problems += spares.used_problems(self.used, {name: cell for name, (cell, _) in cells.items()})
        return problems + spares.connection_problems(cells, members, spares.allowed(self.used or []))

    def idle_spares(self):
        """Used spares that are still tied and drive nothing"""
        if not self.used:
            return []
        return spares.idle_used(*self._spare_view(), spares.allowed(self.used))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def _union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep constants as the root, so that a tied net reads as one
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def _drive(self, outputs, inputs):
        if outputs and inputs and len(outputs) == 1 and len(inputs) == 1:
            self.drivers[self.find(outputs[0])] = self.find(inputs[0])

    def clock_root(self, bits):
        """Input port behind a clock pin, through buffers, inverters and clock gates"""
        if not bits or len(bits) != 1:
            return "unconnected"
        net = self.find(bits[0])
        for _ in range(256):
            port = net.split("[")[0]
            if self.module.ports.get(port) == "input":
                return net
            if net not in self.drivers:
                return f"net {net}"
            net = self.drivers[net]
        return f"net {net}"

    def _load(self, bits, entry):
        if bits is None or len(bits) != 1:
            raise NetlistError(f"{entry[1]}: input pin is not a single bit")
        self.loads.setdefault(self.find(bits[0]), []).append(entry)

    def successors(self, net):
        """Shift-path ends reached from a net through buffers and inverters"""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], inversions))
            for kind, name, target in self.loads.get(net, []):
                if kind == "buffer":
                    pending.append((self.find(target[0]), inversions))
                elif kind == "inverter":
                    pending.append((self.find(target[0]), inversions + 1))
                else:
                    found.append((kind, name, target, inversions))
        return found


def trace(module, partitions=None, used=None):
    """Trace every chain of a module from scan_in[k] to scan_out[k]. used
    lists the spares of this module that a metal-only stage used."""
    partitions = partitions or {}
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    connectivity = Connectivity(module, partitions, used)
    inputs = module.port_bits("scan_in")
    count = len(inputs)
    visited = {}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]" if module.widths["scan_in"][0] is not None else "scan_in"
        limit = len(connectivity.scan_flops) + 64
        while True:
            ends = connectivity.successors(net)
            if not ends:
                where = chain.elements[-1] if chain.elements else f"scan_in[{index}]"
                chain.error = f"broken after {where} ({chain.length} flops): it reaches no scan input"
                break
            if len(ends) > 1:
                names = ", ".join(str(end[1]) for end in ends[:4])
                where = chain.elements[-1] if chain.elements else f"scan_in[{index}]"
                chain.error = f"forks after {where} ({chain.length} flops) into {len(ends)} ends: {names}"
                break
            end = ends[0]
            chain.inversions += end[-1]
            if end[0] == "port":
                expected = f"scan_out[{index}]" if module.widths["scan_out"][0] is not None else "scan_out"
                if end[1] != expected:
                    chain.error = f"ends at {end[1]} after {chain.length} flops"
                break
            kind, name, target = end[0], end[1], end[2]
            if kind == "flop":
                if name in visited:
                    chain.error = f"reaches {name} a second time (chain {visited[name]})"
                    break
                visited[name] = index
                chain.elements.append(name)
                chain.length += 1
                chain.inversions += 1
                chain.clocks.add(connectivity.clock_root(target[1]))
                if not target[0]:
                    chain.error = f"ends at {name}, whose QN is open"
                    break
                net = target[0][0]
            else:
                cell, inner, out_bit, pins = target
                inner_chain = partitions[cell].chains[inner]
                if inner_chain.error:
                    chain.error = f"passes {name} chain {inner}, which is {inner_chain.error}"
                    break
                chain.elements.append(f"{name}[{inner}]")
                for clock in inner_chain.clocks:
                    port = clock.split("[")[0]
                    bits = pins.get(port) if port in pins and clock == port else None
                    chain.clocks.add(connectivity.clock_root(bits) if bits else f"{name} {clock}")
                chain.length += inner_chain.length
                chain.inversions += inner_chain.inversions
                net = out_bit
            limit -= 1
            if limit < 0:
                chain.error = "does not end"
                break
    unreached = [name for name in connectivity.scan_flops if name not in visited]
    plain = [(cell, name) for cell, name in connectivity.plain_flops
             if not SYNCHRONIZER.search(name)]
    return TraceResult(module.name, chains, connectivity, unreached, plain, connectivity.spare_problems())


class TraceResult:
    def __init__(self, name, chains, connectivity, unreached, plain, spare_problems):
        self.name = name
        self.chains = chains
        self.scan_flops = len(connectivity.scan_flops)
        self.synchronizers = len(connectivity.plain_flops) - len(plain)
        self.unreached = unreached
        self.plain = plain
        self.spares = len(connectivity.spares)
        self.spare_flops = sum(1 for cell, _, _ in connectivity.spares if SCAN_FLOP.match(cell))
        self.spare_problems = spare_problems
        self.used = connectivity.used
        self.idle = connectivity.idle_spares()

    @property
    def errors(self):
        found = [f"{self.name} chain {chain.index} {chain.error}" for chain in self.chains
                 if chain.error]
        if self.unreached:
            found.append(f"{self.name}: {len(self.unreached)} scan flops on no chain, "
                         f"first {self.unreached[0]}")
        if self.plain:
            found.append(f"{self.name}: {len(self.plain)} plain flops outside the synchronizers, "
                         f"first {self.plain[0][1]} ({self.plain[0][0]})")
        found += [f"{self.name}: {problem}" for problem in self.spare_problems]
        return found
