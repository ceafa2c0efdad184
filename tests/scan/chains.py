"""Traces every scan chain of a netlist from its scan_in port to its scan_out port.

usage: chains.py tile NETLIST
       chains.py top NETLIST TILE_NETLIST
"""
import re
import sys

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
comment_pattern = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
buffer_cell = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
inverter_cell = re.compile(r"sg13g2_inv_\d+$")
unscanned_cell = re.compile(r"sg13g2_(dfrbp|dlh|dll)")
declarations = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
chain_count = {"tile": 8, "top": 16}
tile_module = "djt_tile"


class NetlistError(Exception):
    pass


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    if not re.match(r"[A-Za-z_]", token):
        raise NetlistError(f"'{token}' is not a name")
    return token


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.outputs = set()
        self.instances = {}
        self.parents = {}

    def canonical(self, net):
        while net in self.parents:
            net = self.parents[net]
        return net

    def expression(self, statement, i):
        token = statement[i]
        if token == "{":
            i += 1
            if statement[i].isdigit() and statement[i + 1] == "{":
                count = int(statement[i])
                bits, i = self.expression(statement, i + 1)
                if statement[i] != "}":
                    raise NetlistError(f"unclosed replication in {self.name}")
                return bits * count, i + 1
            bits = []
            while True:
                part, i = self.expression(statement, i)
                bits += part
                if statement[i] == ",":
                    i += 1
                elif statement[i] == "}":
                    return bits, i + 1
                else:
                    raise NetlistError(f"unexpected '{statement[i]}' in a concatenation in {self.name}")
        if "'" in token and not token.startswith("\\"):
            width = int(token.split("'")[0] or 32)
            return [("'", None)] * width, i + 1
        name = identifier(token)
        i += 1
        if i < len(statement) and statement[i] == "[":
            msb = int(statement[i + 1])
            if statement[i + 2] == ":":
                lsb = int(statement[i + 3])
                return [(name, k) for k in span(msb, lsb)], i + 5
            return [(name, msb)], i + 3
        if name in self.ranges:
            return [(name, k) for k in span(*self.ranges[name])], i
        return [(name, None)], i

    def declare(self, statement):
        i = 1
        bounds = None
        if statement[i] == "[":
            bounds = (int(statement[i + 1]), int(statement[i + 3]))
            i += 5
        names = [identifier(token) for token in statement[i:] if token != ","]
        for name in names:
            if bounds:
                self.ranges[name] = bounds
            if statement[0] == "output":
                self.outputs.update([(name, k) for k in span(*bounds)] if bounds else [(name, None)])

    def assign(self, statement):
        equals = statement.index("=")
        left, _ = self.expression(statement[1:equals], 0)
        right, _ = self.expression(statement[equals + 1:], 0)
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {self.name}")
        for target, source in zip(left, right):
            if source[0] != "'" and self.canonical(source) != self.canonical(target):
                self.parents[self.canonical(source)] = self.canonical(target)

    def instance(self, statement):
        i = 1
        if statement[i] == "#":
            depth = 0
            i += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[i], 0)
                i += 1
                if depth == 0:
                    break
        name = identifier(statement[i])
        if statement[i + 1] != "(":
            raise NetlistError(f"instance {name} in {self.name} is not a plain instance")
        i += 2
        pins = {}
        while statement[i] != ")":
            if statement[i] != ".":
                raise NetlistError(f"instance {name} in {self.name} connects by position")
            pin = statement[i + 1]
            if statement[i + 2] != "(":
                raise NetlistError(f"pin {pin} of {name} in {self.name} is malformed")
            i += 3
            bits = []
            if statement[i] != ")":
                bits, i = self.expression(statement, i)
            if statement[i] != ")":
                raise NetlistError(f"pin {pin} of {name} in {self.name} is malformed")
            pins[pin] = bits
            i += 1
            if statement[i] == ",":
                i += 1
        self.instances[name] = (statement[0], pins)


def parse(path):
    text = comment_pattern.sub(" ", open(path).read())
    tokens = token_pattern.findall(text)
    modules = {}
    i = 0
    while i < len(tokens):
        if tokens[i] != "module":
            raise NetlistError(f"{path}: '{tokens[i]}' outside a module")
        module = Module(identifier(tokens[i + 1]))
        i = tokens.index(";", i) + 1
        statement = []
        while tokens[i] != "endmodule":
            if tokens[i] != ";":
                statement.append(tokens[i])
            elif statement[0] in declarations:
                module.declare(statement)
                statement = []
            elif statement[0] == "assign":
                module.assign(statement)
                statement = []
            else:
                module.instance(statement)
                statement = []
            i += 1
        modules[module.name] = module
        i += 1
    return modules


class Tracer:
    def __init__(self, module, segments, problems):
        self.module = module
        self.segments = segments
        self.problems = problems
        self.pins = {}
        self.sinks = {}
        self.scan_flops = []
        self.unscanned = []
        self.partitions = []
        for name, (cell, connections) in module.instances.items():
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1 and cell not in segments:
                    pins[pin] = module.canonical(bits[0])
                else:
                    for k, bit in zip(range(len(bits) - 1, -1, -1), bits):
                        pins[f"{pin}[{k}]"] = module.canonical(bit)
            self.pins[name] = pins
            if cell in segments:
                self.partitions.append(name)
                followed = [f"scan_in[{k}]" for k in segments[cell]]
            elif "SCD" in pins:
                self.scan_flops.append(name)
                followed = ["SCD"]
            elif buffer_cell.match(cell) or inverter_cell.match(cell):
                followed = ["A"]
            else:
                if unscanned_cell.match(cell):
                    self.unscanned.append(name)
                continue
            for pin in followed:
                if pin in pins:
                    self.sinks.setdefault(pins[pin], []).append((name, pin))
        self.on_chain = set()
        self.used_segments = set()

    def follow(self, starts):
        found = []
        visited = set()
        stack = [(self.module.canonical(net), inverted) for net, inverted in starts]
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.module.outputs and net[0] == "scan_out":
                found.append(("port", net[1], inverted))
            for name, pin in self.sinks.get(net, ()):
                cell = self.module.instances[name][0]
                if cell in self.segments:
                    found.append(("segment", name, int(pin.split("[")[1][:-1]), inverted))
                elif pin == "SCD":
                    found.append(("flop", name, inverted))
                else:
                    inverting = bool(inverter_cell.match(cell))
                    output = self.pins[name].get("Y" if inverting else "X")
                    if output is not None:
                        stack.append((output, inverted != inverting))
        return found

    def walk(self, index):
        starts = [(("scan_in", index), False)]
        last = f"scan_in[{index}]"
        length = 0
        parts = []
        own = 0
        while True:
            found = self.follow(starts)
            if len(found) != 1:
                where = ", ".join(f"{step[0]} {step[1]}" for step in found)
                fault = f"forks to {where}" if found else "ends"
                self.problems.append(f"{self.module.name} chain {index} {fault} after {length} flops, at {last}")
                return None
            step = found[0]
            if step[0] == "port":
                if step[1] != index:
                    self.problems.append(f"{self.module.name} chain {index} leaves at scan_out[{step[1]}] after {length} flops")
                    return None
                if own and parts:
                    parts.append(f"{own} top flops")
                return length, step[2], parts
            if step[0] == "flop":
                name = step[1]
                if name in self.on_chain:
                    self.problems.append(f"{self.module.name} chain {index} meets {name} a second time")
                    return None
                self.on_chain.add(name)
                last = name
                length += 1
                own += 1
                pins = self.pins[name]
                starts = [(pins[pin], step[2] != (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
                continue
            name, k, inverted = step[1:]
            if (name, k) in self.used_segments:
                self.problems.append(f"{self.module.name} chain {index} meets segment {name}/{k} a second time")
                return None
            self.used_segments.add((name, k))
            last = f"{name}/{k}"
            if own:
                parts.append(f"{own} top flops")
                own = 0
            segment = self.segments[self.module.instances[name][0]][k]
            if segment is None:
                self.problems.append(f"{self.module.name} chain {index} enters {name}/{k}, whose segment is broken")
                return None
            segment_length, segment_inverted = segment
            length += segment_length
            parts.append(f"{name}/{k} ({segment_length})")
            starts = [(self.pins[name][f"scan_out[{k}]"], inverted != segment_inverted)]

    def check(self):
        flops = len(self.scan_flops)
        missed = [name for name in self.scan_flops if name not in self.on_chain]
        if missed:
            self.problems.append(f"{len(missed)} of {flops} scan flops in {self.module.name} are on no chain, {missed[0]} first")
        if self.unscanned:
            self.problems.append(f"{len(self.unscanned)} flops in {self.module.name} have no scan, {self.unscanned[0]} first")
        for name in self.partitions:
            for k in self.segments[self.module.instances[name][0]]:
                if (name, k) not in self.used_segments:
                    self.problems.append(f"segment {name}/{k} is on no chain")


def trace(module, segments, problems, count):
    if module.ranges.get("scan_in") != (count - 1, 0) or module.ranges.get("scan_out") != (count - 1, 0):
        raise NetlistError(f"{module.name} has no scan_in[{count - 1}:0] and scan_out[{count - 1}:0]")
    tracer = Tracer(module, segments, problems)
    chains = [tracer.walk(index) for index in range(count)]
    tracer.check()
    return chains, tracer


def main():
    level = sys.argv[1]
    problems = []
    try:
        if level not in chain_count:
            raise NetlistError(f"unknown level {level}")
        if level == "tile":
            module = parse(sys.argv[2]).get(tile_module)
            segments = {}
            partition_flops = 0
        else:
            tile = parse(sys.argv[3]).get(tile_module)
            if tile is None:
                raise NetlistError(f"{sys.argv[3]} holds no {tile_module}")
            tile_chains, tile_tracer = trace(tile, {}, problems, chain_count["tile"])
            segments = {tile_module: {k: chain and chain[:2] for k, chain in enumerate(tile_chains)}}
            module = parse(sys.argv[2]).get("edinara_djt")
            partition_flops = len(tile_tracer.scan_flops)
        if module is None:
            raise NetlistError(f"{sys.argv[2]} holds no {level} module")
        chains, tracer = trace(module, segments, problems, chain_count[level])
    except (NetlistError, OSError, IndexError, KeyError, ValueError) as error:
        print(f"problem: netlist not traced ({error})")
        return 1

    for index, chain in enumerate(chains):
        if chain:
            sense = ", inverted" if chain[1] else ""
            route = f": {', '.join(chain[2])}" if chain[2] else ""
            print(f"chain {index}: {chain[0]} flops{sense}{route}")
    for problem in problems:
        print(f"problem: {problem}")

    lengths = [chain[0] if chain else -1 for chain in chains]
    inverted = "".join("1" if chain and chain[1] else "0" for chain in reversed(chains))
    flops = len(tracer.scan_flops) + partition_flops * len(tracer.partitions)
    print(f"flops {flops}")
    print(f"lengths '{{{','.join(str(length) for length in lengths)}}}")
    print(f"inverted {len(chains)}'b{inverted}")
    return 1 if problems else 0


sys.exit(main())
