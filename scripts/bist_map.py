#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BEGIN = ".. the table below is written by scripts/bist_map.py from the RTL"
END = ".. end of the written table"


class MapError(Exception):
    pass


def read(name):
    path = ROOT / "rtl" / name
    if not path.is_file():
        raise MapError(f"no file {path}")
    return path.read_text()


def instances(text, module):
    return re.findall(r"^\s*%s\s+(u_\w+)\s*\((.*?)\n\s*\);" % module, text, re.M | re.S)


def bit_of(text, address_name, signal):
    match = re.search(r"%s:\s*read_value\s*=\s*\{([^}]*)\};" % address_name, text)
    if not match:
        raise MapError(f"no read of {address_name}")
    items = [item.strip() for item in match.group(1).split(",")]
    if signal not in items:
        raise MapError(f"{signal} is not read at {address_name}")
    lower = items[items.index(signal) + 1:]
    if any(not re.fullmatch(r"\w+", item) for item in lower):
        raise MapError(f"bits below {signal} at {address_name} are not single signals")
    return len(lower)


def wrapper_size(module):
    text = read(f"{module}.sv")
    macro = re.search(r"^\s*(fakeram\w+)\s+u_ram\s*\(", text, re.M)
    address = re.search(r"input\s+logic\s+\[(\d+):0\]\s+addr\s*,", text)
    data = re.search(r"input\s+logic\s+\[(\d+):0\]\s+wd\s*,", text)
    if not (macro and address and data):
        raise MapError(f"{module}: macro, addr or wd not found")
    return macro.group(1), 2 ** (int(address.group(1)) + 1), int(data.group(1)) + 1


def engine_offsets():
    text = read("bist_engine.sv")
    offsets = {}
    for offset, group in re.findall(r"fail_q\[macro(?:\s*\+\s*(\d+))?\]\s*<=\s*(wide|deep)_check_q", text):
        offsets[group] = int(offset or 0)
    if set(offsets) != {"wide", "deep"}:
        raise MapError("bist_engine: fail bits of the wide and deep macros not found")
    return offsets


def partition_macros():
    offsets = engine_offsets()
    text = read("fcb_part.sv")
    if not re.search(r"\.node_id\s*\(\s*\{1'b0,\s*part_id\}\s*\)", text):
        raise MapError("fcb_part: the ring node number is not part_id")
    macros = []
    for wrapper in ("mem_64x256", "mem_256x64"):
        macro, words, bits = wrapper_size(wrapper)
        for name, body in instances(text, wrapper):
            read_port = re.search(r"\.rd_q\s*\(\s*(wide|deep)_rd\[(\d+)\]\s*\)", body)
            if not read_port:
                raise MapError(f"fcb_part: {name} has no MBIST read connection")
            index = offsets[read_port.group(1)] + int(read_port.group(2))
            macros.append((index, name, wrapper, macro, words, bits))
    macros.sort()
    if [macro[0] for macro in macros] != list(range(7)):
        raise MapError(f"fcb_part: macro indices {[macro[0] for macro in macros]}, expected 0 to 6")
    return macros


def partitions():
    found = []
    for name, body in instances(read("fcb_top.sv"), "fcb_part"):
        part_id = re.search(r"\.part_id\s*\(\s*3'd(\d)\s*\)", body)
        if not part_id:
            raise MapError(f"fcb_top: {name} has no constant part_id")
        found.append((int(part_id.group(1)), name))
    found.sort()
    if [node for node, _ in found] != list(range(8)):
        raise MapError(f"fcb_top: partition numbers {[node for node, _ in found]}, expected 0 to 7")
    return found


def table():
    node_regs = read("ring_regs.sv")
    master_regs = read("master_regs.sv")
    done_bit = bit_of(node_regs, "ADDR_STATUS", "bist_done")
    all_done_bit = bit_of(master_regs, "ADDR_BIST_STATUS", "bist_done")
    if not re.search(r"ADDR_FAIL_MACRO:\s*read_value\s*=\s*\{9'd0,\s*fail_macro\};", node_regs):
        raise MapError("ring_regs: BIST_FAIL_MACRO does not read fail_macro from bit 0")
    if not re.search(r"ADDR_FAIL_PARTS:\s*read_value\s*=\s*\{.*,\s*fail_parts\};", master_regs):
        raise MapError("master_regs: BIST_FAIL_PARTS does not read fail_parts from bit 0")

    lines = [
        ".. list-table:: Macros of the strip",
        "   :header-rows: 1",
        "",
        "   * - Node",
        "     - Instance",
        "     - Wrapper",
        "     - Macro",
        "     - Words x bits",
        "     - Index",
        "     - Done",
        "     - Fail",
    ]
    macros = partition_macros()
    for node, part in partitions():
        for index, name, wrapper, macro, words, bits in macros:
            lines += [
                f"   * - {node}",
                f"     - ``{part}.{name}.u_ram``",
                f"     - ``{wrapper}``",
                f"     - ``{macro}``",
                f"     - {words} x {bits}",
                f"     - {index}",
                f"     - ``STATUS`` bit {done_bit} at node {node}, ``BIST_STATUS`` bit {all_done_bit} at node 8",
                f"     - ``BIST_FAIL_MACRO`` bit {index} at node {node}, ``BIST_FAIL_PARTS`` bit {node} at node 8",
            ]
    return "\n".join(lines) + "\n"


def write(path, text):
    document = path.read_text()
    begin = document.find(BEGIN + "\n")
    end = document.find(END + "\n")
    if begin < 0 or end < begin:
        raise MapError(f"{path}: the marker comments are missing or out of order")
    start = begin + len(BEGIN) + 1
    path.write_text(document[:start] + "\n" + text + "\n" + document[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", type=Path, help="document whose written table is replaced")
    arguments = parser.parse_args()
    try:
        text = table()
        if arguments.write:
            write(arguments.write, text)
        else:
            sys.stdout.write(text)
    except (MapError, OSError) as error:
        sys.exit(f"bist_map: {error}")


if __name__ == "__main__":
    main()
