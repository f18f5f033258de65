class LefError(Exception):
    pass


def statement(fields, length, where, line):
    if len(fields) != length or fields[-1] != ";":
        raise LefError(f"{where}: unparsed line '{line}'")
    return fields[1:-1]


def read_macro(path, name):
    macro = None
    pins = {}
    state = ["library"]
    pin = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            current = state[-1]
            if current == "library":
                if keyword == "VERSION":
                    statement(fields, 3, where, line)
                elif keyword in ("BUSBITCHARS", "DIVIDERCHAR"):
                    statement(fields, 3, where, line)
                elif keyword == "UNITS" and len(fields) == 1:
                    state.append("units")
                elif keyword == "MACRO" and len(fields) == 2:
                    if fields[1] == name:
                        macro = {"name": name, "size": None, "origin": (0.0, 0.0), "class": None}
                    state.append(("macro", fields[1]))
                elif fields == ["END", "LIBRARY"]:
                    state.pop()
                else:
                    raise LefError(f"{where}: unparsed line '{line}'")
            elif current == "units":
                if keyword == "DATABASE":
                    statement(fields, 4, where, line)
                elif fields == ["END", "UNITS"]:
                    state.pop()
                else:
                    raise LefError(f"{where}: unparsed line '{line}'")
            elif isinstance(current, tuple) and current[0] == "macro":
                ours = current[1] == name
                if keyword in ("FOREIGN", "SYMMETRY", "SITE"):
                    pass
                elif keyword == "CLASS":
                    if ours:
                        macro["class"] = " ".join(fields[1:-1])
                elif keyword == "SIZE":
                    width, by, height = statement(fields, 5, where, line)
                    if by != "BY":
                        raise LefError(f"{where}: unparsed line '{line}'")
                    if ours:
                        macro["size"] = (float(width), float(height))
                elif keyword == "ORIGIN":
                    x, y = statement(fields, 4, where, line)
                    if ours:
                        macro["origin"] = (float(x), float(y))
                elif keyword == "PIN" and len(fields) == 2:
                    pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    if ours:
                        if pin["name"] in pins:
                            raise LefError(f"{where}: pin {pin['name']} given twice")
                        pins[pin["name"]] = pin
                    state.append("pin")
                elif keyword == "OBS" and len(fields) == 1:
                    state.append("obs")
                    layer = None
                elif fields == ["END", current[1]]:
                    state.pop()
                else:
                    raise LefError(f"{where}: unparsed line '{line}'")
            elif current == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = statement(fields, 3, where, line)[0]
                elif keyword == "USE":
                    pin["use"] = statement(fields, 3, where, line)[0]
                elif keyword == "SHAPE":
                    statement(fields, 3, where, line)
                elif keyword == "PORT" and len(fields) == 1:
                    state.append("port")
                    layer = None
                elif fields == ["END", pin["name"]]:
                    state.pop()
                else:
                    raise LefError(f"{where}: unparsed line '{line}'")
            elif current in ("port", "obs"):
                if keyword == "LAYER":
                    layer = statement(fields, 3, where, line)[0]
                elif keyword == "RECT":
                    corners = statement(fields, 6, where, line)
                    if current == "port":
                        if layer is None:
                            raise LefError(f"{where}: shape before a layer")
                        pin["shapes"].append((layer, tuple(float(value) for value in corners)))
                elif fields == ["END"]:
                    state.pop()
                else:
                    raise LefError(f"{where}: unparsed line '{line}'")
    if state:
        raise LefError(f"{path}: ends inside {state[-1]}")
    if macro is None:
        raise LefError(f"{path}: no macro {name}")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {name} has no size")
    macro["pins"] = pins
    return macro
