import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# LIBERTY
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'"[^"]*"|[{};]|[^\s{};"]+(?:\s*\([^)]*\))?|\s+', text)
    root = {"kind": "library", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    statement = []
    for match in tokens:
        token = match.group(0)
        if token.isspace():
            continue
        if token == "{":
            head = " ".join(statement)
            found = re.match(r"(\w+)\s*\((.*)\)$", head, flags=re.S)
            if not found:
                raise PatchError(f"liberty: cannot read group header '{head[:60]}'")
            group = {"kind": found.group(1), "args": found.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            line = " ".join(statement)
            if ":" in line:
                key, value = line.split(":", 1)
                stack[-1]["attributes"][key.strip()] = value.strip().strip('"')
            statement = []
        else:
            statement.append(token)
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_pins = set()
        self.data_pins = set()
        self.async_pins = set()


def read_liberty(path):
    with open(path) as file:
        root = liberty_groups(file.read())
    cells = {}
    for library in root["groups"]:
        cells["__fanout_limit__"] = float(library["attributes"].get("default_max_fanout", "inf"))
        for group in library["groups"]:
            if group["kind"] != "cell":
                continue
            cell = Cell(group["args"])
            if "clock_gating_integrated_cell" in group["attributes"]:
                cell.sequential = True
            for child in group["groups"]:
                if child["kind"] in ("latch", "statetable"):
                    cell.sequential = True
                if child["kind"] == "ff":
                    cell.sequential = True
                    attributes = child["attributes"]
                    cell.clock_pins |= set(re.findall(r"\w+", attributes.get("clocked_on", "")))
                    cell.data_pins |= set(re.findall(r"\w+", attributes.get("next_state", "")))
                    for key in ("clear", "preset"):
                        cell.async_pins |= set(re.findall(r"\w+", attributes.get(key, "")))
                if child["kind"] != "pin":
                    continue
                direction = child["attributes"].get("direction", "").strip('"')
                if direction == "input":
                    cell.inputs.append(child["args"])
                elif direction == "output":
                    cell.outputs[child["args"]] = child["attributes"].get("function")
            cells[cell.name] = cell
    if not cells:
        raise PatchError(f"liberty: no cells in {path}")
    return cells


# BOOLEAN FUNCTIONS
# A Liberty function becomes a Python function of a dict of pin values, where
# each value is a bit vector held in an int and mask holds every bit of it
def compile_function(text, cell_name):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PatchError(f"liberty: cannot read function '{text}' of {cell_name}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values, mask: inner(values, mask) ^ mask
        elif token == "(":
            node = expression()
            if take() != ")":
                raise PatchError(f"liberty: unbalanced function '{text}' of {cell_name}")
        elif token == "0":
            node = lambda values, mask: mask ^ mask
        elif token == "1":
            node = lambda values, mask: mask
        elif re.match(r"[A-Za-z_]", token):
            node = lambda values, mask, name=token: values[name]
        else:
            raise PatchError(f"liberty: unexpected '{token}' in function '{text}' of {cell_name}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values, mask: inner(values, mask) ^ mask)(node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = (lambda a, b: lambda values, mask: a(values, mask) & b(values, mask))(node, right)
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            right = product()
            node = (lambda a, b: lambda values, mask: a(values, mask) ^ b(values, mask))(node, right)
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            right = xor()
            node = (lambda a, b: lambda values, mask: a(values, mask) | b(values, mask))(node, right)
        return node

    function = expression()
    if position != len(tokens):
        raise PatchError(f"liberty: trailing text in function '{text}' of {cell_name}")
    return function


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def fail(self, message):
        raise PatchError(f"{self.path}: {message}")

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        skipped = re.sub(r"\s+", "", TOKEN.sub("", text))
        if skipped:
            self.fail(f"cannot read '{skipped[:40]}'")
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
        modules = [statement for statement in statements if statement[0] == "module"]
        if len(modules) != 1:
            self.fail(f"{len(modules)} modules, one flat module expected")
        self.buses = {}
        for statement in statements:
            keyword = statement[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif keyword == "assign":
                self.assignment(statement)
            else:
                self.instance(statement)

    def declaration(self, statement):
        words = statement[1:-1]
        width = None
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                self.fail(f"cannot read range in {' '.join(statement)}")
            high, low = int(words[1]), int(words[3])
            width = range(min(high, low), max(high, low) + 1)
            words = words[5:]
        names = [self.plain(word) for word in words if word != ","]
        for name in names:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in width]
            if width is not None:
                self.buses[name] = bits
            if statement[0] == "input":
                self.inputs.extend(bits)
            elif statement[0] == "output":
                self.outputs.extend(bits)
            elif statement[0] == "inout":
                self.fail(f"inout port {name}")

    @staticmethod
    def plain(word):
        return word[1:] if word.startswith("\\") else word

    def expression(self, words, context):
        if not words:
            return None
        if len(words) == 1 and re.match(r"\d+'[bB][01]$", words[0]):
            return "1'b1" if words[0].endswith("1") else "1'b0"
        if words[0] in ("{", "'") or "{" in words:
            self.fail(f"concatenation in {context} is not supported")
        name = self.plain(words[0])
        if len(words) == 1:
            if name in self.buses:
                self.fail(f"whole bus {name} in {context}")
            return name
        if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
            return f"{name}[{words[2]}]"
        self.fail(f"cannot read connection '{' '.join(words)}' in {context}")

    def assignment(self, statement):
        if "=" not in statement:
            self.fail(f"cannot read {' '.join(statement)}")
        split = statement.index("=")
        target = self.expression(statement[1:split], "assign")
        source = self.expression(statement[split + 1:-1], "assign")
        self.aliases[target] = source

    def instance(self, statement):
        master = statement[0]
        if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
            self.fail(f"cannot read statement beginning '{' '.join(statement[:6])}'")
        instance = Instance(self.plain(statement[1]), master)
        body = statement[3:-2]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                self.fail(f"instance {instance.name}: only named connections are read")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            words = body[position + 3:end]
            if words and words[0] == "{":
                # A bus pin of a block takes its bits most significant first
                if words[-1] != "}":
                    self.fail(f"cannot read connection of {instance.name}.{pin}")
                parts = [[]]
                for word in words[1:-1]:
                    if word == ",":
                        parts.append([])
                    else:
                        parts[-1].append(word)
                for bit, part in enumerate(reversed(parts)):
                    net = self.expression(part, f"{instance.name}.{pin}[{bit}]")
                    if net is not None:
                        instance.pins[f"{pin}[{bit}]"] = net
            else:
                net = self.expression(words, f"{instance.name}.{pin}")
                if net is not None:
                    instance.pins[pin] = net
            position = end + 1
        if instance.name in self.instances:
            self.fail(f"instance {instance.name} twice")
        self.instances[instance.name] = instance


# CONNECTIVITY
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
GENERATED = re.compile(r"^_\d+_$")
CONSTANTS = ("1'b0", "1'b1")


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


class Design:
    def __init__(self, netlist, cells, block_outputs, hand_names, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.root = {}
        for target, source in netlist.aliases.items():
            self.root[target] = source
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.hand = {}
        for name in netlist.inputs:
            self.drive(self.net(name), ("port", name))
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                for pin, net in instance.pins.items():
                    if pin in block_outputs[instance.master]:
                        self.drive(self.net(net), ("block", instance.name, pin))
                    else:
                        self.loads[self.net(net)].append((instance.name, pin))
                continue
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.drive(self.net(net), ("cell", instance.name, pin))
                elif pin in cell.inputs:
                    self.loads[self.net(net)].append((instance.name, pin))
                else:
                    netlist.fail(f"instance {instance.name}: {instance.master} has no signal pin {pin}")
            if cell.sequential and cell.clock_pins and not self.is_hand(instance.name, hand_names):
                base = register_base(instance.name)
                if base in self.registers:
                    netlist.fail(f"two registers named {base}")
                self.registers[base] = instance
            elif instance.name in hand_names:
                self.hand[instance.name] = instance

    @staticmethod
    def is_hand(name, hand_names):
        return name in hand_names

    def net(self, name):
        seen = set()
        while name in self.root:
            if name in seen:
                self.netlist.fail(f"assignments loop through {name}")
            seen.add(name)
            name = self.root[name]
        return name

    def drive(self, net, source):
        if net in CONSTANTS:
            self.netlist.fail(f"{source} drives a constant")
        if net in self.driver:
            self.netlist.fail(f"net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    # Leaves: ports, register and hand cell outputs, block outputs
    def leaf(self, net):
        if net in CONSTANTS:
            return None
        source = self.driver.get(net)
        if source is None:
            self.netlist.fail(f"net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1])
        if source[0] == "block":
            return ("block", source[1], source[2])
        instance = self.netlist.instances[source[1]]
        cell = self.cells[instance.master]
        if instance.name in self.hand:
            return ("hand", instance.name, source[2])
        if cell.sequential:
            return ("register", register_base(instance.name), source[2])
        return None


# A block's pin is an input where any instance of it, in either netlist,
# sits on a net that a cell or a port drives, and an output otherwise
def block_output_pins(netlists, cells):
    pins = defaultdict(set)
    loaded = defaultdict(set)
    for netlist in netlists:
        drivers = set(netlist.inputs)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is not None:
                drivers.update(net for pin, net in instance.pins.items() if pin in cell.outputs)
        for target, source in netlist.aliases.items():
            if source in drivers or source in CONSTANTS:
                drivers.add(target)
        for instance in netlist.instances.values():
            if instance.master in cells:
                continue
            for pin, net in instance.pins.items():
                pins[instance.master].add(pin)
                if net in CONSTANTS or net in drivers:
                    loaded[instance.master].add(pin)
    return {master: pins[master] - loaded[master] for master in pins}


# EVALUATION
# Cones are compared over every input pattern where they have at most
# EXHAUSTIVE_LEAVES leaves, and as decision diagrams where they have at most
# DIAGRAM_LEAVES. Larger cones are compared by random vectors, which only
# classify a cone as unchanged: the sign-off equivalence check proves the
# patched netlist afterwards. Cones whose leaves differ count as changed.
VECTOR_BITS = 4096
EXHAUSTIVE_LEAVES = 16
DIAGRAM_LEAVES = 96
DIAGRAM_NODES = 50000
SUPPORT_LEAVES = 2000
SUPPORT_SEARCH = 200000


def leaf_vector(leaf):
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = VECTOR_BITS // 4
    uniform = generator.getrandbits(2 * quarter)
    rare = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    common = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return uniform | rare << (2 * quarter) | common << (3 * quarter)


class DiagramFull(Exception):
    pass


# Reduced ordered decision diagrams, just enough to compare two cones
class Diagram:
    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise DiagramFull()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def apply(self, operator, first, second):
        if first > second:
            first, second = second, first
        if operator == "and":
            if first == 0:
                return 0
            if first == 1:
                return second
            if first == second:
                return first
        elif operator == "or":
            if first == 1 or second == 1:
                return 1
            if first == 0:
                return second
            if first == second:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
        key = (operator, first, second)
        found = self.cache.get(key)
        if found is not None:
            return found
        first_var = self.nodes[first][0]
        second_var = self.nodes[second][0]
        variable = min(first_var, second_var)
        first_low, first_high = (self.nodes[first][1], self.nodes[first][2]) if first_var == variable else (first, first)
        second_low, second_high = (self.nodes[second][1], self.nodes[second][2]) if second_var == variable else (second, second)
        found = self.node(variable, self.apply(operator, first_low, second_low), self.apply(operator, first_high, second_high))
        self.cache[key] = found
        return found


class DiagramValue:
    __slots__ = ("diagram", "index")

    def __init__(self, diagram, index):
        self.diagram = diagram
        self.index = index

    def __and__(self, other):
        return DiagramValue(self.diagram, self.diagram.apply("and", self.index, other.index))

    def __or__(self, other):
        return DiagramValue(self.diagram, self.diagram.apply("or", self.index, other.index))

    def __xor__(self, other):
        return DiagramValue(self.diagram, self.diagram.apply("xor", self.index, other.index))


class Evaluator:
    def __init__(self, design, functions):
        self.design = design
        self.functions = functions
        self.random_values = {}

    def inputs_of(self, net):
        source = self.design.driver[net]
        instance = self.design.netlist.instances[source[1]]
        cell = self.design.cells[instance.master]
        inputs = {}
        for pin in cell.inputs:
            if pin not in instance.pins:
                self.design.netlist.fail(f"input {instance.name}/{pin} is not connected")
            inputs[pin] = self.design.net(instance.pins[pin])
        return instance, inputs, source[2]

    # Value of a net: leaf_values maps leaves to vectors, cache holds nets done
    def value(self, net, leaf_values, cache, mask):
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in CONSTANTS:
                cache[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                cache[current] = leaf_values(leaf)
                stack.pop()
                continue
            instance, inputs, output = self.inputs_of(current)
            missing = [input_net for input_net in inputs.values() if input_net not in cache]
            if missing:
                if current in open_nets:
                    self.design.netlist.fail(f"combinational loop through {current}")
                open_nets.add(current)
                stack.extend(missing)
                continue
            open_nets.discard(current)
            function = self.functions[(instance.master, output)]
            cache[current] = function({pin: cache[input_net] for pin, input_net in inputs.items()}, mask)
            stack.pop()
        return cache[net]

    def random_value(self, net):
        return self.value(net, leaf_vector, self.random_values, (1 << VECTOR_BITS) - 1)

    # Leaves of a cone, or None where it has more than limit leaves
    def support(self, net, limit):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            if len(seen) > SUPPORT_SEARCH:
                return None
            leaf = self.design.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
                continue
            stack.extend(self.inputs_of(current)[1].values())
        return leaves


def exhaustive_patterns(leaves):
    count = len(leaves)
    size = 1 << count
    mask = (1 << size) - 1
    patterns = {}
    for index, leaf in enumerate(sorted(leaves)):
        block = 1 << index
        period = ((1 << block) - 1) << block
        pattern = 0
        step = 2 * block
        for start in range(0, size, step):
            pattern |= period << start
        patterns[leaf] = pattern & mask
    return patterns, mask


def same_function(first, first_net, second, second_net):
    """Compare two cones: (equal, how), how being random, exhaustive, diagram or support."""
    if first.random_value(first_net) != second.random_value(second_net):
        return False, "random"
    first_leaves = first.support(first_net, SUPPORT_LEAVES)
    second_leaves = second.support(second_net, SUPPORT_LEAVES)
    if first_leaves is None or second_leaves is None:
        return True, "random"
    leaves = first_leaves | second_leaves
    if len(leaves) <= EXHAUSTIVE_LEAVES:
        patterns, mask = exhaustive_patterns(leaves)
        equal = first.value(first_net, patterns.__getitem__, {}, mask) == \
            second.value(second_net, patterns.__getitem__, {}, mask)
        return equal, "exhaustive"
    if len(leaves) <= DIAGRAM_LEAVES:
        diagram = Diagram(DIAGRAM_NODES)
        variables = {}
        for index, leaf in enumerate(sorted(leaves)):
            variables[leaf] = DiagramValue(diagram, diagram.node(index, 0, 1))
        true = DiagramValue(diagram, 1)
        try:
            equal = first.value(first_net, variables.__getitem__, {}, true).index == \
                second.value(second_net, variables.__getitem__, {}, true).index
            return equal, "diagram"
        except DiagramFull:
            pass
    # Unproved cones that read different leaves are patched, which is safe
    if first_leaves != second_leaves:
        return False, "support"
    return True, "random"


# PATCH
class Patch:
    def __init__(self, start, new, start_eval, new_eval, start_names):
        self.start = start
        self.new = new
        self.start_eval = start_eval
        self.new_eval = new_eval
        self.start_names = start_names
        self.resolved = {}
        self.cells = []
        self.nets = []
        self.connects = []
        self.reconnects = []
        self.count = defaultdict(int)
        self.reused = 0
        self.index = None

    def fresh(self, stem):
        while True:
            self.count[stem] += 1
            name = f"{stem}{self.count[stem]}"
            if name not in self.start_names:
                return name

    def new_net(self, new_name):
        if new_name and not GENERATED.match(new_name) and new_name not in self.start_names and new_name not in CONSTANTS:
            name = new_name
        else:
            name = self.fresh("eco_net_")
        self.start_names.add(name)
        self.nets.append(name)
        return ("new", name)

    # An existing net of the start netlist with the same function, found by
    # its random vector and kept only where the cones compare exhaustively
    def existing_equal(self, net):
        if self.index is None:
            self.index = defaultdict(list)
            for start_net, source in self.start.driver.items():
                if source[0] == "cell":
                    instance = self.start.netlist.instances[source[1]]
                    cell = self.start.cells[instance.master]
                    # Tie cells stand beside their loads, so constants are made anew
                    if cell.inputs and not cell.sequential and start_net not in self.start.clock_nets:
                        self.index[self.start_eval.random_value(start_net)].append(start_net)
        candidates = self.index.get(self.new_eval.random_value(net), [])
        ranked = []
        for candidate in candidates:
            driver = self.start.netlist.instances[self.start.driver[candidate][1]]
            function = self.start.cells[driver.master].outputs[self.start.driver[candidate][2]]
            buffer = re.fullmatch(r"\(?\w+\)?", function or "") is not None
            ranked.append((buffer, not GENERATED.match(driver.name), candidate))
        added_loads = len(self.new.loads[net])
        for _, _, candidate in sorted(ranked):
            if self.loads[candidate] + added_loads > self.fanout_limit:
                continue
            leaves = self.start_eval.support(candidate, DIAGRAM_LEAVES)
            if leaves is None or any(not self.known_leaf(leaf) for leaf in leaves):
                continue
            equal, how = same_function(self.new_eval, net, self.start_eval, candidate)
            if equal and how in ("exhaustive", "diagram"):
                self.loads[candidate] += added_loads
                driver = self.start.driver[candidate]
                return ("at", driver[1], driver[2])
        return None

    def known_leaf(self, leaf):
        if leaf[0] == "register":
            return leaf[1] in self.new.registers
        if leaf[0] == "hand":
            return leaf[1] in self.new.hand
        if leaf[0] == "port":
            return leaf[1] in self.new.netlist.inputs
        return leaf[1] in self.new.netlist.instances

    def start_pin(self, instance_name, pin):
        instance = self.start.netlist.instances[instance_name]
        if pin not in instance.pins:
            reference = self.new_net(f"{instance_name}/{pin}")
            self.reconnects.append((instance_name, pin, reference))
            return reference
        return ("at", instance_name, pin)

    # A net of the new netlist as the patch reaches it
    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        if net in CONSTANTS:
            raise PatchError(f"constant {net} at a patched pin: tie cells are expected in the new netlist")
        leaf = self.new.leaf(net)
        reference = None
        if leaf is not None:
            if leaf[0] == "port":
                reference = ("port", leaf[1])
            elif leaf[0] == "register" and leaf[1] in self.start.registers and leaf[1] not in self.added:
                reference = self.start_pin(self.start.registers[leaf[1]].name, leaf[2])
            elif leaf[0] == "hand" and leaf[1] in self.start.hand:
                reference = self.start_pin(leaf[1], leaf[2])
            elif leaf[0] == "block" and leaf[1] in self.start.netlist.instances:
                reference = self.start_pin(leaf[1], leaf[2])
            elif leaf[0] in ("register", "hand"):
                reference = self.new_net(net)
            else:
                raise PatchError(f"leaf {leaf} of the new netlist has no match in the start netlist")
            self.resolved[net] = reference
            return reference
        reference = self.existing_equal(net)
        if reference is not None:
            self.reused += 1
            self.resolved[net] = reference
            return reference
        reference = self.new_net(net)
        self.resolved[net] = reference
        source = self.new.driver[net]
        instance = self.new.netlist.instances[source[1]]
        name = self.fresh("eco_")
        self.start_names.add(name)
        self.cells.append((name, instance.master, "gate"))
        self.connects.append((name, source[2], reference))
        for pin in self.new.cells[instance.master].inputs:
            self.connects.append((name, pin, self.resolve(self.new.net(instance.pins[pin]))))
        return reference


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the registers that a new netlist changes")
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        write_patch(arguments)
    except (PatchError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    return 0


def write_patch(arguments):
    cells = read_liberty(arguments.liberty)
    fanout_limit = cells.pop("__fanout_limit__")
    functions = {}
    for cell in cells.values():
        for pin, text in cell.outputs.items():
            if not cell.sequential:
                if text is None:
                    continue
                functions[(cell.name, pin)] = compile_function(text, cell.name)
    start_netlist = Netlist(arguments.start)
    new_netlist = Netlist(arguments.new)
    block_outputs = block_output_pins([start_netlist, new_netlist], cells)
    for netlist in (start_netlist, new_netlist):
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is not None and not cell.sequential and cell.outputs and any(
                    (instance.master, pin) not in functions for pin in cell.outputs):
                netlist.fail(f"{instance.master} of {instance.name} has an output without a function")

    # Hand cells keep their instance names from the RTL
    hand_names = set()
    for instance in new_netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None or GENERATED.match(instance.name):
            continue
        if cell.sequential and cell.clock_pins:
            continue
        if not cell.outputs:
            continue
        hand_names.add(instance.name)
    start = Design(start_netlist, cells, block_outputs, hand_names, "start")
    new = Design(new_netlist, cells, block_outputs, hand_names, "new")
    for design in (start, new):
        design.clock_nets = set()
        for register in design.registers.values():
            clock_pin = sorted(cells[register.master].clock_pins)[0]
            if clock_pin in register.pins:
                design.clock_nets.add(design.net(register.pins[clock_pin]))
    start_eval = Evaluator(start, functions)
    new_eval = Evaluator(new, functions)
    for name, instance in new.netlist.instances.items():
        if instance.master not in cells and name not in start.netlist.instances:
            raise PatchError(f"block or macro {name} of the new netlist is not in the start netlist")

    # REGISTERS
    added = sorted(set(new.registers) - set(start.registers))
    removed = sorted(set(start.registers) - set(new.registers))
    changed = []
    methods = defaultdict(int)
    clock_pin_of = {}
    for base in sorted(set(new.registers) & set(start.registers)):
        new_register = new.registers[base]
        start_register = start.registers[base]
        new_cell = cells[new_register.master]
        start_cell = cells[start_register.master]
        clock_pin = sorted(new_cell.clock_pins)[0]
        clock_pin_of[base] = clock_pin
        pins = sorted((new_cell.data_pins | new_cell.async_pins) & set(new_cell.inputs))
        if not set(pins) <= set(start_cell.inputs) or clock_pin not in start_cell.inputs:
            raise PatchError(f"register {base}: {start_register.master} lacks pins of {new_register.master}")
        equal, how = same_function(new_eval, new.net(new_register.pins[clock_pin]),
                                   start_eval, start.net(start_register.pins[clock_pin]))
        if not equal:
            raise PatchError(f"register {base}: its clock changed, which the patch does not cover")
        differing = []
        for pin in pins:
            equal, how = same_function(new_eval, new.net(new_register.pins[pin]),
                                       start_eval, start.net(start_register.pins[pin]))
            methods[(equal, how)] += 1
            if not equal:
                differing.append(pin)
        if differing:
            changed.append((base, differing))

    # HAND CELLS, BLOCKS AND PORTS
    # Scan ports and the partitions' scan pins belong to the chains that the
    # flow stitched after synthesis, so they are not compared
    changed_pins = []
    for name, instance in sorted(new.netlist.instances.items()):
        if name not in new.hand and instance.master in cells:
            continue
        if name not in start.netlist.instances:
            if name in new.hand:
                raise PatchError(f"hand cell {name} is new, which the patch does not cover")
            continue
        start_instance = start.netlist.instances[name]
        if start_instance.master != instance.master and not same_footprint(cells, start_instance.master, instance.master):
            raise PatchError(f"cell {name} is {start_instance.master} in the start netlist and {instance.master} in the new one")
        inputs = cells[instance.master].inputs if instance.master in cells else sorted(
            pin for pin in instance.pins if pin not in block_outputs[instance.master])
        for pin in inputs:
            if instance.master not in cells and pin.startswith("scan_"):
                continue
            if pin not in instance.pins:
                if pin in start_instance.pins:
                    raise PatchError(f"pin {name}/{pin} is connected only in the start netlist")
                continue
            if pin not in start_instance.pins:
                raise PatchError(f"pin {name}/{pin} is connected only in the new netlist")
            equal, how = same_function(new_eval, new.net(instance.pins[pin]), start_eval, start.net(start_instance.pins[pin]))
            methods[(equal, how)] += 1
            if not equal:
                changed_pins.append((name, pin))
    for port in new.netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if port not in start.netlist.outputs:
            raise PatchError(f"output {port} is not in the start netlist")
        new_net = new.net(port)
        start_net = start.net(port)
        if new_net in CONSTANTS or start_net in CONSTANTS:
            if new_net != start_net:
                raise PatchError(f"output {port} changed, which the patch does not cover")
            continue
        equal, how = same_function(new_eval, new_net, start_eval, start_net)
        if not equal:
            raise PatchError(f"output {port} changed, which the patch does not cover")

    # CONES
    start_names = set(start.netlist.instances) | set(start.driver) | set(start.loads)
    if any(name.startswith("eco_") for name in start.netlist.instances):
        raise PatchError("the start netlist already has cells named eco_*")
    patch = Patch(start, new, start_eval, new_eval, start_names)
    patch.added = set(added)
    for base in added:
        register = new.registers[base]
        if register.name in start_names:
            raise PatchError(f"new register {register.name} clashes with a name of the start netlist")
        start_names.add(register.name)
        patch.cells.append((register.name, register.master, "register"))
        for pin, text in cells[register.master].outputs.items():
            if pin in register.pins:
                patch.connects.append((register.name, pin, patch.resolve(new.net(register.pins[pin]))))

    # Clock and reset pins take the net at the same pin of an existing
    # register that sees the same function, closest in the hierarchy, on a
    # net that keeps within the library's fanout limit where one can
    changed_names = {start.registers[base].name for base, _ in changed}
    loads = defaultdict(int)
    for net, pins in start.loads.items():
        loads[net] = sum(1 for name, pin in pins if not (
            name in changed_names and pin in cells[start.netlist.instances[name].master].async_pins) and
            register_base(name) not in removed)

    patch.loads = loads
    patch.fanout_limit = fanout_limit

    def same_pin_net(new_instance, pin):
        net = new.net(new_instance.pins[pin])
        value = new_eval.random_value(net)
        candidates = {}
        for base, register in start.registers.items():
            if base in removed or pin not in register.pins or register.name in changed_names:
                continue
            start_net = start.net(register.pins[pin])
            if start_eval.random_value(start_net) != value:
                continue
            shared = len(commonprefix(base, register_base(new_instance.name)))
            if start_net not in candidates or candidates[start_net][0] < shared:
                candidates[start_net] = (shared, register.name)
        ranked = sorted(candidates.items(), key=lambda item: (loads[item[0]] >= fanout_limit, -item[1][0], loads[item[0]], item[0]))
        for start_net, (_, name) in ranked:
            equal, how = same_function(new_eval, net, start_eval, start_net)
            if not equal or how not in ("exhaustive", "diagram"):
                continue
            if loads[start_net] >= fanout_limit and pin in cells[new_instance.master].clock_pins:
                return sibling_leaf(start_net)
            loads[start_net] += 1
            return ("at", name, pin)
        return None

    # Where every leaf of the clock is full, a copy of the leaf's buffer on
    # the same parent net takes the new registers, so that they see the
    # same insertion delay
    siblings = {}

    def sibling_leaf(start_net):
        source = start.driver.get(start_net)
        if source is None or source[0] != "cell":
            raise PatchError(f"clock net {start_net} is full and has no buffer to copy")
        driver = start.netlist.instances[source[1]]
        cell = cells[driver.master]
        if len(cell.inputs) != 1 or re.fullmatch(r"\(?\w+\)?", cell.outputs[source[2]] or "") is None:
            raise PatchError(f"clock net {start_net} is full and its driver {driver.name} is not a buffer")
        key = driver.name
        if key not in siblings or siblings[key][1] >= fanout_limit:
            name = patch.fresh("eco_clock_")
            start_names.add(name)
            reference = patch.new_net("")
            patch.cells.append((name, driver.master, "clock"))
            patch.connects.append((name, source[2], reference))
            patch.connects.append((name, cell.inputs[0], ("at", driver.name, cell.inputs[0])))
            siblings[key] = [reference, 0]
        siblings[key][1] += 1
        return siblings[key][0]

    def connect_pin(new_instance, pin, target, records):
        cell = cells[new_instance.master]
        reference = None
        if pin in cell.clock_pins or pin in cell.async_pins:
            reference = same_pin_net(new_instance, pin)
            if reference is None and pin in cell.clock_pins:
                raise PatchError(f"no existing register has the clock of {new_instance.name}")
        if reference is None:
            reference = patch.resolve(new.net(new_instance.pins[pin]))
        records.append((target, pin, reference))

    for base in added:
        register = new.registers[base]
        for pin in cells[register.master].inputs:
            if pin not in register.pins:
                raise PatchError(f"new register {register.name}: pin {pin} is not connected")
            connect_pin(register, pin, register.name, patch.connects)
    for base, pins in changed:
        for pin in pins:
            connect_pin(new.registers[base], pin, start.registers[base].name, patch.reconnects)
    for name, pin in changed_pins:
        patch.reconnects.append((name, pin, patch.resolve(new.net(new.netlist.instances[name].pins[pin]))))

    write_records(arguments.out, patch, added, removed, changed, changed_pins, start, methods)
    print(f"eco_cones: {len(changed)} registers changed, {len(added)} new, {len(removed)} removed, "
          f"{len(changed_pins)} hand cell or block pins changed; {sum(1 for cell in patch.cells if cell[2] == 'gate')} "
          f"gates and {sum(1 for cell in patch.cells if cell[2] == 'clock')} clock buffers added, "
          f"{patch.reused} nets reused; patch in {arguments.out}")


# Cells that differ only in their drive, as the repairs resize them
def same_footprint(cells, first, second):
    if first not in cells or second not in cells:
        return False
    return sorted(cells[first].inputs) == sorted(cells[second].inputs) and \
        cells[first].outputs == cells[second].outputs and cells[first].sequential == cells[second].sequential


def commonprefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def reference_text(reference):
    if reference[0] == "new":
        return f"net {reference[1]}"
    if reference[0] == "port":
        return f"port {reference[1]}"
    return f"pin {reference[1]} {reference[2]}"


def write_records(path, patch, added, removed, changed, changed_pins, start, methods):
    gates = [cell for cell in patch.cells if cell[2] == "gate"]
    lines = [
        "# Functional patch of the start netlist, written by scripts/eco_cones.py",
        "# cell NAME MASTER: a cell to create",
        "# net NAME: a net to create",
        "# connect CELL PIN TARGET: a pin of a new cell",
        "# reconnect CELL PIN TARGET: a pin of an existing cell, taken off its net first",
        "# TARGET is 'net NAME' (a new net), 'pin CELL PIN' (the net at an existing pin) or 'port NAME'",
        "# remove CELL: an existing register to delete",
        f"summary registers_changed {len(changed)}",
        f"summary registers_new {len(added)}",
        f"summary registers_removed {len(removed)}",
        f"summary pins_changed {len(changed_pins)}",
        f"summary gates_added {len(gates)}",
        f"summary clock_buffers_added {sum(1 for cell in patch.cells if cell[2] == 'clock')}",
        f"summary cells_added {len(patch.cells)}",
        f"summary nets_added {len(patch.nets)}",
        f"summary nets_reused {patch.reused}",
        f"summary unchanged_exhaustive {methods[(True, 'exhaustive')]}",
        f"summary unchanged_diagram {methods[(True, 'diagram')]}",
        f"summary unchanged_random {methods[(True, 'random')]}",
        f"summary changed_random {methods[(False, 'random')]}",
        f"summary changed_support {methods[(False, 'support')]}",
        f"summary changed_exhaustive {methods[(False, 'exhaustive')]}",
        f"summary changed_diagram {methods[(False, 'diagram')]}",
    ]
    for base, pins in changed:
        lines.append(f"changed {start.registers[base].name} {' '.join(pins)}")
    for base in added:
        lines.append(f"added {patch.new.registers[base].name}")
    for base in removed:
        lines.append(f"removed {start.registers[base].name}")
    for name, pin in changed_pins:
        lines.append(f"changed_pin {name} {pin}")
    for name in patch.nets:
        lines.append(f"net {name}")
    for name, master, _ in patch.cells:
        lines.append(f"cell {name} {master}")
    for name, pin, reference in patch.connects:
        lines.append(f"connect {name} {pin} {reference_text(reference)}")
    for name, pin, reference in patch.reconnects:
        lines.append(f"reconnect {name} {pin} {reference_text(reference)}")
    for base in removed:
        lines.append(f"remove {start.registers[base].name}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
