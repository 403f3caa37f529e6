"""Flat gate netlists, cell functions from Liberty, and bit-parallel simulation."""

import fnmatch
import gzip
import hashlib
import os
import random
import re
import subprocess

# LIBERTY

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted=None):
    """Cell name -> {'pins': {pin: direction}, 'functions': {pin: expr}, 'next_state': expr or None,
    'state': (IQ, IQN) or None, 'clock': pin or None}."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if (wanted is not None and name not in wanted) or name in cells:
                continue
            body = braced(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "next_state": None, "state": None, "clock": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = braced(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "internal"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own_level(pin_body))
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = braced(body, flop.end() - 1)
                cell["state"] = (flop.group(1), flop.group(2))
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["clock"] = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
            cells.setdefault(name, cell)
    return cells


def braced(text, start):
    """The text inside the brace at start."""
    depth = 0
    for brace in BRACES.finditer(text, start):
        if brace.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[start + 1:brace.start()]
    raise ValueError("unbalanced braces in Liberty")


BRACES = re.compile(r"[{}]")


def own_level(body):
    """A pin body without its nested groups, so that a timing group's 'function' is not taken."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)

# BOOLEAN EXPRESSIONS
# Liberty syntax: ! and postfix ' for not, * & or juxtaposition for and, + | for or, ^ for xor.

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced expression: " + text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    node = parse_or()
    if position[0] != len(tokens):
        raise ValueError("unparsed expression: " + text)
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def expression_variables(node, out=None):
    out = set() if out is None else out
    if node[0] == "var":
        out.add(node[1])
    elif node[0] in ("not", "and", "or", "xor"):
        for child in node[1:]:
            expression_variables(child, out)
    return out

# VERILOG

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One flat module: ports, instances and the nets that join them. Bus bits are nets named 'bus[i]'."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        text = open_text(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared = words[1]
                width = re.match(r"\s*\[(\d+):(\d+)\]\s*", declared)
                if width:
                    declared = declared[width.end():]
                names = [unescape(n) for n in split_names(declared)]
                bits = []
                for name in names:
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        step = -1 if high >= low else 1
                        bits += ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
                    else:
                        bits.append(name)
                if keyword == "input":
                    self.inputs += bits
                elif keyword == "output":
                    self.outputs += bits
                elif keyword == "inout":
                    raise ValueError("inout ports are not handled: " + statement[:80])
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError("unparsed statement: " + statement[:120])
                instance = Instance(unescape(match.group(2)), match.group(1))
                for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
                    connection = pin.group(2).strip()
                    if not connection:
                        continue
                    bits = connection_bits(connection)
                    if len(bits) == 1 and not connection.startswith("{") and ":" not in connection:
                        instance.pins[pin.group(1)] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            instance.pins["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = bit
                self.instances[instance.name] = instance

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def split_names(text):
    names = []
    for part in re.findall(r"\\\S+|[^\s,]+", text):
        if part != ",":
            names.append(part.rstrip(","))
    return names


def connection_bits(text):
    """The nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^\s,{}]+(?:\s*\[[^\]]*\])?", text[1:text.rindex("}")]):
            bits += connection_bits(part)
        return bits
    match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (match.group(1), i) for i in range(high, low + step, step)]
    return [net_name(text)]


def read_lef_directions(paths):
    """(macro, pin bit) -> direction from LEF macros."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1].replace("\\", "")
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return "1'b" + text[-1]
    if text.startswith("\\"):
        return unescape(text)
    match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", text)
    if match:
        return "%s[%s]" % (match.group(1), match.group(2))
    if text.startswith("{"):
        raise ValueError("concatenations are not handled: " + text[:80])
    return text

# SIMULATION

def biased_bits(key, width, salt, level):
    """Values of a cut point that stays at level in 15 of 16 vectors."""
    seed = int.from_bytes(hashlib.md5((salt + "/bias/" + key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    rare = generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width)
    return rare ^ ((1 << width) - 1) if level else rare


def seeded_bits(key, levels, block, salt):
    """Blocks of vectors near chosen vectors: each block repeats one vector's level with 1 bit in 16 flipped."""
    seed = int.from_bytes(hashlib.md5((salt + "/seeded/" + key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    ones = (1 << block) - 1
    value = 0
    for index, level in enumerate(levels):
        flips = generator.getrandbits(block) & generator.getrandbits(block) & generator.getrandbits(block) & generator.getrandbits(block)
        value |= ((ones if level else 0) ^ flips) << (index * block)
    return value


def key_bits(key, width, salt):
    """Random values of one cut point. A third of the vectors is uniform, a third mostly 0 and a third mostly 1,
    so that equal words (a context compare) meet often enough to be seen."""
    seed = int.from_bytes(hashlib.md5((salt + "/" + key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = width // 4
    uniform = generator.getrandbits(quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return uniform | (low << quarter) | (high << (2 * quarter)) | (grouped_bits(key, width - 3 * quarter, salt) << (3 * quarter))


def grouped_bits(key, width, salt, block=64):
    """Blocks in which every bit of one bus (a name without its indices) leans the same way, low, high or
    neither, drawn afresh for each block, so that conditions on several buses with mixed levels meet."""
    group = re.sub(r"\[\d+\]", "", key)
    own = random.Random(int.from_bytes(hashlib.md5((salt + "/grouped/" + key).encode()).digest()[:8], "little"))
    value = 0
    for index in range(width // block):
        lean = int.from_bytes(hashlib.md5(("%s/lean/%s/%d" % (salt, group, index)).encode()).digest()[:1], "little") % 3
        bits = own.getrandbits(block)
        if lean == 0:
            bits &= own.getrandbits(block) & own.getrandbits(block)
        elif lean == 1:
            bits |= own.getrandbits(block) | own.getrandbits(block)
        value |= bits << (index * block)
    return value


class Model:
    """A netlist with its cells classed, and values of every net for one set of random cut points."""

    def __init__(self, netlist, cells, held=None, width=16384, salt="eco", biased=None, seeds=None, block=128):
        self.netlist = netlist
        self.biased = biased or []
        self.seeds = seeds or []
        self.block = block
        self.base_width = width
        width = width + len(self.seeds) * block
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.salt = salt
        self.held = held or {}
        self.drivers = {}
        self.loads = {}
        self.kind = {}
        self.parsed = {}
        self.classify()

    def classify(self):
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                kind = "macro"
            elif instance.cell.startswith("ICG"):
                kind = "gate"
            elif cell["state"]:
                kind = "flop"
            elif cell["functions"]:
                kind = "logic"
            elif not any(d in ("input", "output") for d in cell["pins"].values()):
                kind = "physical"
            else:
                kind = "macro"
            self.kind[instance.name] = kind
            for pin, net in instance.pins.items():
                net = self.netlist.resolve(net)
                instance.pins[pin] = net
                direction = self.direction(instance, pin)
                if direction == "output":
                    if net in self.drivers:
                        raise ValueError("net %s has two drivers" % net)
                    self.drivers[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def direction(self, instance, pin):
        cell = self.cells.get(instance.cell)
        if cell is None:
            return self.macro_directions.get((instance.cell, pin), "input")
        return cell["pins"].get(pin, "internal")

    macro_directions = {}

    def expression(self, text):
        if text not in self.parsed:
            self.parsed[text] = parse_expression(text)
        return self.parsed[text]

    def base_bits(self, key, width, salt):
        name = key.split(":", 1)[1]
        for pattern, level in self.biased:
            if fnmatch.fnmatchcase(name, pattern):
                return biased_bits(key, width, salt, level)
        return key_bits(key, width, salt)

    def cut_bits(self, key):
        base = self.base_bits(key, self.base_width, self.salt)
        if self.seeds:
            # A seed is a vector of this set (a position) or of another set (salt, width, position).
            levels = []
            others = {}
            for seed in self.seeds:
                if isinstance(seed, int):
                    levels.append((base >> seed) & 1)
                elif isinstance(seed, dict):
                    # A counterexample gives some cut points; the others keep a random level.
                    if key in seed:
                        levels.append(seed[key])
                    else:
                        levels.append((base >> (seed["#"] % self.base_width)) & 1)
                else:
                    salt, width, position = seed
                    if (salt, width) not in others:
                        others[(salt, width)] = self.base_bits(key, width, salt)
                    levels.append((others[(salt, width)] >> position) & 1)
            base |= seeded_bits(key, levels, self.block, self.salt) << self.base_width
        return base

    def sources(self):
        """Values of the cut points: inputs, flop states and macro outputs."""
        values = {"1'b0": 0, "1'b1": self.mask}
        for port in self.netlist.inputs:
            net = self.netlist.resolve(port)
            if port in self.held:
                values[net] = self.mask if self.held[port] else 0
            else:
                values[net] = self.cut_bits("port:" + port)
        self.states = {}
        for instance in self.netlist.instances.values():
            kind = self.kind[instance.name]
            if kind == "flop":
                state = self.cut_bits("flop:" + instance.name)
                self.states[instance.name] = state
                cell = self.cells[instance.cell]
                iq, iqn = cell["state"]
                for pin, text in cell["functions"].items():
                    if pin in instance.pins:
                        values[instance.pins[pin]] = evaluate(self.expression(text), {iq: state, iqn: state ^ self.mask}, self.mask)
            elif kind == "macro":
                for pin, net in instance.pins.items():
                    if self.direction(instance, pin) == "output":
                        values[net] = self.cut_bits("macro:%s/%s" % (instance.name, pin))
        return values

    def order(self):
        """Logic instances in topological order."""
        pending = {}
        ready = []
        users = {}
        for instance in self.netlist.instances.values():
            if self.kind[instance.name] != "logic":
                continue
            inputs = [net for pin, net in instance.pins.items() if self.direction(instance, pin) == "input"]
            waiting = 0
            for net in inputs:
                driver = self.drivers.get(net)
                if driver and self.kind[driver[0]] == "logic":
                    waiting += 1
                    users.setdefault(driver[0], []).append(instance.name)
            pending[instance.name] = waiting
            if waiting == 0:
                ready.append(instance.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError("combinational loop among %d cells" % (len(pending) - len(order)))
        return order

    def simulate(self):
        self.values = self.sources()
        self.topological = self.order()
        for name in self.topological:
            self.evaluate_instance(self.netlist.instances[name], self.values)
        return self.values

    def evaluate_instance(self, instance, values):
        cell = self.cells[instance.cell]
        pins = {}
        for pin, net in instance.pins.items():
            if self.direction(instance, pin) == "input":
                pins[pin] = values.get(net, 0) if net in values else self.undriven(net, values)
        for pin, text in cell["functions"].items():
            if pin in instance.pins:
                values[instance.pins[pin]] = evaluate(self.expression(text), pins, self.mask)

    def undriven(self, net, values):
        # A net that no cell or port drives reads 0, as the equivalence check takes it.
        values[net] = 0
        return 0

    def endpoints(self, values=None):
        """End point name -> value: flop next states, clock gate enables, macro inputs and outputs."""
        values = self.values if values is None else values
        ends = {}
        for instance in self.netlist.instances.values():
            kind = self.kind[instance.name]
            if kind == "flop":
                cell = self.cells[instance.cell]
                pins = {pin: values.get(net, 0) for pin, net in instance.pins.items()
                        if self.direction(instance, pin) == "input"}
                for pin in expression_variables(self.expression(cell["next_state"])):
                    pins.setdefault(pin, 0)
                ends["flop:" + instance.name] = evaluate(self.expression(cell["next_state"]), pins, self.mask)
            elif kind == "gate":
                ends["gate:" + instance.name] = values.get(instance.pins.get("ENA"), 0) | values.get(instance.pins.get("SE"), 0)
            elif kind == "macro":
                for pin, net in instance.pins.items():
                    if self.direction(instance, pin) == "input" and not self.is_clock_pin(instance, pin):
                        ends["macro:%s/%s" % (instance.name, pin)] = values.get(net, 0)
        for port in self.netlist.outputs:
            ends["port:" + port] = values.get(self.netlist.resolve(port), 0)
        return ends

    def is_clock_pin(self, instance, pin):
        return pin.lower() in ("clk", "clock")


# PROOFS
# Two nets, each in its own netlist, are proved equal by a SAT check of their cones, cut at registers, SRAMs
# and inputs that both netlists name alike. The solver is a command that takes a CNF file and a proof file and
# exits 20 for no solution (the nets are equal) and 10 with one.

class Prover:
    def __init__(self, command, limit=6000, folder="/tmp"):
        self.command = command
        self.limit = limit
        self.folder = folder
        self.cache = {}
        self.virtual = {}
        self.renamed = {}
        self.proofs = 0
        self.keys = {}
        self.counterexample = None

    def define(self, net, support, terms):
        """A net of the frozen side that a sum of products over other frozen nets gives."""
        self.virtual[net] = (support, terms)

    def rename(self, net, variable):
        """A frozen-side net that stands for a cut point of the other side (a new register's state)."""
        self.renamed[net] = variable

    def cone(self, model, net, prefix, lines, names, inputs, virtual):
        stack = [net]
        count = 0
        while stack:
            current = stack.pop()
            if (prefix, current) in names:
                continue
            name = "%s%d" % (prefix, len(names))
            names[(prefix, current)] = name
            count += 1
            if count > self.limit:
                return False
            if virtual and current in self.renamed:
                variable = self.renamed[current]
                inputs.add(variable)
                lines.append(".names %s %s\n1 1" % (variable, name))
                continue
            if virtual and current in self.virtual:
                support, terms = self.virtual[current]
                lines.append(("virtual", name, support, terms))
                stack.extend(support)
                continue
            if current in ("1'b0", "1'b1"):
                lines.append(".names %s" % name + ("\n1" if current == "1'b1" else ""))
                continue
            driver = model.drivers.get(current)
            if driver is None:
                variable = "P_" + re.sub(r"\W", "_", current)
                self.keys[variable] = "port:" + current
                if current not in [model.netlist.resolve(p) for p in model.netlist.inputs]:
                    variable = "U_%s_%s" % (prefix, re.sub(r"\W", "_", current))
                if current in model.netlist.inputs and current in model.held:
                    lines.append(".names %s" % name + ("\n1" if model.held[current] else ""))
                    continue
                inputs.add(variable)
                lines.append(".names %s %s\n1 1" % (variable, name))
                continue
            instance = model.netlist.instances[driver[0]]
            kind = model.kind[instance.name]
            if kind == "logic":
                cell = model.cells[instance.cell]
                expression = model.expression(cell["functions"][driver[1]])
                pins = sorted(netlists_variables(expression))
                lines.append(("cell", name, [instance.pins[p] for p in pins], pins, expression))
                stack.extend(instance.pins[p] for p in pins)
            elif kind == "flop":
                cell = model.cells[instance.cell]
                iq, iqn = cell["state"]
                variable = "S_" + re.sub(r"\W", "_", instance.name)
                self.keys[variable] = "flop:" + instance.name
                inputs.add(variable)
                function = evaluate(model.expression(cell["functions"][driver[1]]), {iq: 1, iqn: 0}, 1)
                lines.append(".names %s %s\n%d 1" % (variable, name, function))
            else:
                variable = "M_%s_%s" % (re.sub(r"\W", "_", instance.name), re.sub(r"\W", "_", driver[1]))
                self.keys[variable] = "macro:%s/%s" % (instance.name, driver[1])
                if kind == "gate":
                    variable = "U_%s_%s" % (prefix, variable)
                inputs.add(variable)
                lines.append(".names %s %s\n1 1" % (variable, name))
        return True

    def equal(self, model_a, net_a, model_b, net_b, invert=False):
        key = (id(model_a), net_a, id(model_b), net_b, invert)
        if key in self.cache:
            return self.cache[key]
        lines, names, inputs = [], {}, set()
        if not self.cone(model_a, net_a, "a", lines, names, inputs, False) or \
                not self.cone(model_b, net_b, "b", lines, names, inputs, True):
            self.cache[key] = False
            return False
        # CNF of the miter: every node's table as clauses, and the miter's output asserted.
        numbers = {}

        def number(name):
            if name not in numbers:
                numbers[name] = len(numbers) + 1
            return numbers[name]

        clauses = []

        def table(sources, output, function):
            out = number(output)
            ids = [number(source) for source in sources]
            for row in range(1 << len(ids)):
                levels = [(row >> index) & 1 for index in range(len(ids))]
                clause = [-ident if level else ident for ident, level in zip(ids, levels)]
                clause.append(out if function(levels) else -out)
                clauses.append(clause)

        for line in lines:
            if isinstance(line, str):
                words = line.split("\n")[0].split()[1:]
                rows = line.split("\n")[1:]
                sources, output = words[:-1], words[-1]
                ones = {row.split()[0] if sources else "" for row in rows if row.endswith("1")}
                table(sources, output, lambda levels, ones=ones: "".join(map(str, levels)) in ones)
            elif line[0] == "cell":
                _, name, nets, pins, expression = line
                sources = [names[(name[0], net)] for net in nets]
                table(sources, name, lambda levels, pins=pins, expression=expression:
                      evaluate(expression, dict(zip(pins, levels)), 1))
            else:
                _, name, support, terms = line
                sources = [names[("b", net)] for net in support]
                table(sources, name, lambda levels, terms=terms:
                      any(all(levels[i] == v for i, v in term.items()) for term in terms))
        a, b = names[("a", net_a)], names[("b", net_b)]
        table([a, b], "miter", lambda levels: (levels[0] == levels[1]) if invert else (levels[0] != levels[1]))
        clauses.append([number("miter")])
        path = os.path.join(self.folder, "eco_miter_%d.cnf" % os.getpid())
        with open(path, "w") as out:
            out.write("p cnf %d %d\n" % (len(numbers), len(clauses)))
            for clause in clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
        command = self.command.format(cnf=path, proof=path + ".proof")
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=600)
        if result.returncode not in (10, 20):
            raise RuntimeError("the SAT check gave no answer (%d): %s" % (result.returncode, result.stdout[-300:] + result.stderr[-300:]))
        proved = result.returncode == 20
        self.counterexample = None
        if not proved:
            # The values of the cut points under which the two nets differ, for the mapping's next vectors.
            true = set()
            for line in result.stdout.splitlines():
                if line.startswith("v "):
                    true |= {int(word) for word in line.split()[1:] if int(word) > 0}
            values = {}
            for variable, key in self.keys.items():
                if variable in numbers:
                    values[key] = 1 if numbers[variable] in true else 0
            self.counterexample = values
        self.proofs += 1
        self.cache[key] = proved
        return proved


def netlists_variables(expression):
    return expression_variables(expression)
