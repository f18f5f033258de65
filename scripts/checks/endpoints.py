import gzip
import re
from collections import defaultdict

from netlist import NetlistError, Parser

# cell views

GROUP = re.compile(r"^\s*(cell|pin|pg_pin|bus|bundle|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(area|direction|function|clock|clocked_on|enable|clock_gating_integrated_cell|"
                       r"clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_out_pin)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.size = None
        self.lef_class = None
        self.lef_pins = {}
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.gate_outputs = set()
        self.sequential = False
        self.clock_gate = False
        self.liberty = False
        self.kind = None


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, cells):
    stack = []
    with opened(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            opens = line.count("{")
            if match:
                kind, name = match.group(1), match.group(2).strip()
                cell = next((entry[1] for entry in stack if entry[0] == "cell"), None)
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell.liberty = True
                    stack.append(("cell", cell))
                elif kind in ("pin", "bus") and cell is not None:
                    stack.append((kind, (cell, name)))
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = cell.sequential or kind in ("ff", "latch")
                    stack.append((kind, cell))
                else:
                    stack.append((kind, None))
                opens -= 1
            stack.extend(("other", None) for _ in range(opens))
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, owner = stack[-1]
                if kind == "cell" and key == "area":
                    owner.area = float(value)
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    owner.clock_gate = True
                elif kind in ("pin", "bus"):
                    cell, pin = owner
                    if key == "direction" and kind == "pin":
                        cell.directions.setdefault(pin, value)
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.enable_pins.add(pin)
                    elif key == "clock_gate_out_pin" and value == "true":
                        cell.gate_outputs.add(pin)
                elif kind in ("ff", "latch") and key in ("clocked_on", "enable"):
                    owner.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()


def read_lef(path, cells):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell.lef_class = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cell.size = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                cell.lef_pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                cell.lef_pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                cell.lef_pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None


def normal(function):
    return re.sub(r"[\s()]", "", function)


def classify(cells):
    for cell in cells.values():
        lef_pins = cell.lef_pins
        for pin, view in lef_pins.items():
            if view["use"] in ("POWER", "GROUND") or view["direction"] is None:
                continue
            cell.directions.setdefault(pin, view["direction"])
        signal = {pin for pin, view in lef_pins.items() if view["use"] not in ("POWER", "GROUND")}
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if cell.lef_class and cell.lef_class.startswith("BLOCK"):
            cell.kind = "macro"
        elif not cell.liberty:
            cell.kind = "physical" if cell.lef_class and not signal else None
        elif cell.clock_gate:
            cell.kind = "clock_gate"
        elif cell.sequential:
            cell.kind = "register"
        elif not inputs and not outputs:
            cell.kind = "physical"
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
            function = normal(cell.functions[outputs[0]])
            if function == inputs[0]:
                cell.kind = "buffer"
            elif function == "!" + inputs[0]:
                cell.kind = "inverter"
            else:
                cell.kind = "logic"
        elif outputs and all(pin in cell.functions for pin in outputs):
            cell.kind = "logic"
        else:
            cell.kind = None
    return cells


def read_views(liberty, lef):
    cells = {}
    for path in liberty:
        read_liberty(path, cells)
    for path in lef:
        read_lef(path, cells)
    return classify(cells)


# netlists

EMPTY = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


class Design:
    def __init__(self):
        self.cells = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []


def read_modules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    # Fill and tap cells have no connections and make up most of a routed netlist, so they are left out of
    # the parse. Their cell types are kept, since every type must still be known.
    empty = {match.group(1) for match in EMPTY.finditer(text)}
    text = EMPTY.sub("", text)
    modules = {}
    try:
        parser = Parser(text)
        while parser.peek() is not None:
            token = parser.peek()
            if token == "module":
                module = parser.module()
                modules[module.name] = module
            elif token.startswith("`") or token == "timescale":
                parser.take()
            else:
                raise NetlistError(f"unexpected '{token}' outside a module")
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules, empty


def pin_bits(cell, pin, bits):
    if len(bits) == 1 and pin in cell.directions:
        return [(pin, bits[0])]
    return [(f"{pin}[{index}]", bit) for index, bit in enumerate(reversed(bits))]


def read_design(path, views, top=None):
    modules, empty = read_modules(path)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    if top is None:
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise NetlistError(f"{path}: cannot tell the top module among {' '.join(sorted(roots)) or 'none'}")
        top = roots[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    design = Design()
    design.top = top
    design.cells = views

    unknown = sorted({name for name in list(used) + list(empty)
                      if name not in modules and (name not in views or views[name].kind is None)})
    if unknown:
        raise NetlistError(f"{path}: no view classifies {' '.join(unknown[:10])}")

    module = modules[top]
    for port in module.ports:
        for bit in module.bits(port):
            if module.directions.get(port) == "input":
                design.inputs.append(bit)
                design.drivers[bit] = ("port", bit)
            elif module.directions.get(port) == "output":
                design.outputs.append(bit)
                design.loads[bit].append(("port", bit))

    def expand(module, prefix, nets):
        for cell_name, name, pins in module.instances:
            path_name = prefix + name
            if cell_name in modules:
                child = modules[cell_name]
                inner = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {cell_name} has no port {pin} ({path_name})")
                    for local, bit in zip(child.bits(pin), bits):
                        inner[local] = nets.get(bit, bit) if bit.startswith("1'b") else nets.get(bit, prefix + bit)
                expand(child, path_name + "/", inner)
                continue
            cell = views[cell_name]
            connections = {}
            for pin, bits in pins.items():
                for pin_bit, bit in pin_bits(cell, pin, bits):
                    direction = cell.directions.get(pin_bit, cell.directions.get(pin))
                    if direction is None:
                        raise NetlistError(f"{path}: {cell_name} has no pin {pin_bit} ({path_name})")
                    if bit.startswith("1'b"):
                        connections[pin_bit] = bit
                        continue
                    net = nets.get(bit, prefix + bit)
                    connections[pin_bit] = net
                    if direction == "output":
                        design.drivers[net] = (path_name, pin_bit)
                    else:
                        design.loads[net].append((path_name, pin_bit))
            design.instances[path_name] = (cell_name, connections)

    expand(module, "", {})
    return design


# clock network

def clock_nets(design, clocks):
    reach = {}
    frontier = [bit for bit in design.inputs if bit in clocks]
    missing = sorted(set(clocks) - set(design.inputs))
    if missing:
        raise NetlistError(f"no clock port {' '.join(missing)}")
    sinks = set()
    parents = defaultdict(set)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            cell_name, connections = design.instances[instance]
            cell = design.cells[cell_name]
            outputs = []
            if cell.kind in ("buffer", "inverter"):
                outputs = [net_of for pin_of, net_of in connections.items() if cell.directions.get(pin_of) == "output"]
            elif cell.kind == "clock_gate" and pin in cell.clock_pins:
                outputs = [connections[pin_of] for pin_of in cell.gate_outputs if pin_of in connections]
            elif cell.kind in ("register", "macro") and pin.split("[")[0] in cell.clock_pins:
                sinks.add(net)
            for following in outputs:
                if following.startswith("1'b"):
                    continue
                parents[following].add(net)
                if following not in seen:
                    seen.add(following)
                    frontier.append(following)

    # only nets that lead to a clock pin belong to the network
    network = set()
    frontier = list(sinks)
    while frontier:
        net = frontier.pop()
        if net in network:
            continue
        network.add(net)
        frontier.extend(parents.get(net, ()))
    return network


def input_net(design, instance):
    cell_name, connections = design.instances[instance]
    cell = design.cells[cell_name]
    nets = [net for pin, net in connections.items() if cell.directions.get(pin) == "input"]
    return nets[0] if nets else None


def output_nets(design, instance):
    cell_name, connections = design.instances[instance]
    cell = design.cells[cell_name]
    return [net for pin, net in connections.items() if cell.directions.get(pin) == "output" and not net.startswith("1'b")]


# endpoint slack tables
# Rows as sign-off's timing table writes them: slack, side (max or min), check role, 1 when the endpoint is
# a port, slack in ns, endpoint, startpoint. Other row kinds of that table are passed over.

SIDES = {"max": "setup", "min": "hold"}
CLASSES = ("scan link", "macro input", "partition pin", "clock-gate enable", "port", "flop to flop")
MACRO = re.compile(r"(^|/)u_ram$")
PARTITION = re.compile(r"^u_part\d+$")


class SlackError(Exception):
    pass


class SlackTable:
    def __init__(self, path):
        self.path = path
        self.ends = {"setup": {}, "hold": {}}
        self.macro_pins = set()
        self.copies = {}


def read_slack(path):
    table = SlackTable(path)
    rows = 0
    try:
        handle = open(path)
    except OSError as error:
        raise SlackError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) == 2:
                table.macro_pins.add(fields[1])
                continue
            if fields[0] != "slack":
                if not re.fullmatch(r"[a-z_]+", fields[0]):
                    raise SlackError(f"{path} line {number}: not a timing table row")
                continue
            if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1") or not fields[5]:
                raise SlackError(f"{path} line {number}: slack row not in the timing table's layout")
            try:
                slack = float(fields[4])
            except ValueError:
                raise SlackError(f"{path} line {number}: slack '{fields[4]}' is not a number")
            side = SIDES[fields[1]]
            row = (slack, fields[2], fields[3] == "1", fields[6])
            known = table.ends[side].get(fields[5])
            if known is None or slack < known[0]:
                table.ends[side][fields[5]] = row
            rows += 1
    if not rows:
        raise SlackError(f"{path}: no slack rows")
    return table


def endpoint_class(endpoint, row, macro_pins=()):
    _, role, is_port, startpoint = row
    instance, _, pin = endpoint.rpartition("/")
    if is_port or role.startswith("output") or "/" not in startpoint:
        return "port"
    if PARTITION.match(instance):
        return "partition pin"
    if endpoint in macro_pins or MACRO.search(instance):
        return "macro input"
    if pin == "SI":
        return "scan link"
    if pin == "ENA":
        return "clock-gate enable"
    return "flop to flop"
