import re

# Only the constraints as the timing run writes them are read, with every object in braces. The commands
# below set no input or output delay and are passed over, and any other command is an error.
PASSED = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay", "set_false_path",
          "set_timing_derate", "set_load", "set_driving_cell"}


class SdcError(Exception):
    pass


def words(text, where):
    found = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = 0
        while position < len(text):
            character = text[position]
            if character in "[{":
                depth += 1
            elif character in "]}":
                depth -= 1
                if depth < 0:
                    raise SdcError(f"{where}: unbalanced '{character}'")
            elif character.isspace() and depth == 0:
                break
            position += 1
        if depth:
            raise SdcError(f"{where}: unbalanced brackets")
        word = text[start:position]
        if word.startswith("{") and word.endswith("}"):
            word = word[1:-1]
        found.append(word)
    return found


def objects(word, kind, where):
    match = re.fullmatch(r"\[(get_\w+)\s+\{([^{}]*)\}\]", word)
    if not match or match.group(1) != kind:
        raise SdcError(f"{where}: expected [{kind} {{...}}], found '{word}'")
    return match.group(2).split()


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise SdcError(f"{where}: '{word}' is not a number") from None


def statements(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        start = index + 1
        text = lines[index]
        while text.endswith("\\"):
            index += 1
            if index == len(lines):
                raise SdcError(f"{path}:{start}: continued past the end of the file")
            text = text[:-1] + " " + lines[index]
        index += 1
        if text.strip() and not text.lstrip().startswith("#"):
            yield f"{path}:{start}", text


def read_sdc(path):
    clocks = {}
    delays = {}
    constants = {}
    for where, text in statements(path):
        command, *arguments = words(text, where)
        if command in PASSED:
            continue
        if command == "create_clock":
            options = dict(zip(arguments[0:-1:2], arguments[1:-1:2]))
            if len(arguments) != 5 or set(options) != {"-name", "-period"}:
                raise SdcError(f"{where}: unparsed create_clock")
            for port in objects(arguments[-1], "get_ports", where):
                clocks[port] = {"name": options["-name"], "period": number(options["-period"], where)}
        elif command in ("set_input_delay", "set_output_delay"):
            value = number(arguments[0], where)
            clock = reference = None
            bounds = []
            index = 1
            while index < len(arguments) - 1:
                option = arguments[index]
                if option == "-clock":
                    clock = objects(arguments[index + 1], "get_clocks", where)
                    index += 2
                elif option == "-reference_pin":
                    reference = objects(arguments[index + 1], "get_pins", where)
                    index += 2
                elif option in ("-min", "-max"):
                    bounds.append(option[1:])
                    index += 1
                elif option == "-add_delay":
                    index += 1
                else:
                    raise SdcError(f"{where}: {command} option '{option}' is not read")
            if not clock or len(clock) != 1:
                raise SdcError(f"{where}: {command} without exactly one clock")
            direction = "input" if command == "set_input_delay" else "output"
            for port in objects(arguments[-1], "get_ports", where):
                entry = delays.setdefault(port, {"direction": direction, "clocks": {}})
                if entry["direction"] != direction:
                    raise SdcError(f"{where}: {port} has both input and output delays")
                budget = entry["clocks"].setdefault(clock[0], {"reference": reference})
                for bound in bounds or ["min", "max"]:
                    budget[bound] = value
        elif command == "set_case_analysis":
            if len(arguments) != 2 or arguments[0] not in ("0", "1"):
                raise SdcError(f"{where}: unparsed set_case_analysis")
            for port in objects(arguments[1], "get_ports", where):
                constants[port] = int(arguments[0])
        else:
            raise SdcError(f"{where}: unparsed command '{command}'")
    return clocks, delays, constants
