#!/usr/bin/env python3
"""Replace nets of one SPEF file by those of another.

Usage: merge_spef.py BASE.spef OVER.spef OUT.spef

BASE holds the nets that have global routes (the global-route estimate of
flow/route.tcl); OVER holds the nets that are already routed (the clock
nets, extracted). Each net of OVER replaces the net of the same name in
BASE, or is added where BASE has none (the router skips nets that have
wires), with its values scaled to BASE's units. OUT has BASE's header and
names written in full, without a name map. A missing unit line, a name
outside the name map, a net without its end or an unreadable line stops
the merge with an error.
"""

import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3,
         "PS": 1e-12, "NS": 1e-9}
TOKEN = re.compile(r"(?<![A-Za-z0-9_\]\\])\*(\d+)")


def fail(message):
    sys.exit(f"merge_spef.py: {message}")


def load(path):
    """Header lines, unit scale of C and R, and each net's lines in order."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header, names, nets, order = [], {}, {}, []
    index = 0
    # Header and port lines up to the first net; the name map is read apart.
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        if lines[index].startswith("*NAME_MAP"):
            index += 1
            while index < len(lines) and lines[index].strip() and not lines[index].startswith(("*D_NET", "*PORTS")):
                line = lines[index].strip()
                match = re.fullmatch(r"\*(\d+)\s+(\S+)", line)
                if not match:
                    fail(f"{path}:{index + 1}: unreadable name map line: {line}")
                names[match.group(1)] = match.group(2)
                index += 1
            continue
        header.append(lines[index])
        index += 1

    def expand(text, number):
        def name(match):
            if match.group(1) not in names:
                fail(f"{path}:{number}: *{match.group(1)} is not in the name map")
            return names[match.group(1)]
        return TOKEN.sub(name, text) if names else text

    current = None
    for number in range(index, len(lines)):
        line = lines[number]
        if line.startswith("*D_NET"):
            line = expand(line, number + 1)
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number + 1}: unreadable net line: {line}")
            current = fields[1]
            if current in nets:
                fail(f"{path}:{number + 1}: net {current} appears twice")
            nets[current] = [line]
            order.append(current)
        elif current is not None:
            nets[current].append(expand(line, number + 1))
            if line.startswith("*END"):
                current = None
        elif line.strip():
            fail(f"{path}:{number + 1}: line outside a net: {line}")
    if current is not None:
        fail(f"{path}: net {current} has no *END")

    def unit(key):
        for line in header:
            if line.startswith(key):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in UNITS:
                    fail(f"{path}: unreadable {key} line: {line}")
                return float(fields[1]) * UNITS[fields[2]]
        fail(f"{path}: no {key} line")

    header = [expand(line, 0) for line in header]
    return header, unit("*C_UNIT"), unit("*R_UNIT"), nets, order


def rescale(lines, c_scale, r_scale, path):
    out, section = [], None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * c_scale:.6g}"
            out.append(" ".join(fields))
            continue
        if line.startswith("*"):
            section = {"*CAP": "C", "*RES": "R"}.get(fields[0])
            out.append(line)
            continue
        if section and fields:
            if len(fields) not in (3, 4):
                fail(f"{path}: unreadable {section} line: {line}")
            try:
                value = float(fields[-1])
            except ValueError:
                fail(f"{path}: unreadable value in: {line}")
            fields[-1] = f"{value * (c_scale if section == 'C' else r_scale):.6g}"
            out.append(" ".join(fields))
            continue
        out.append(line)
    return out


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_spef.py BASE.spef OVER.spef OUT.spef")
    base_path, over_path, out_path = sys.argv[1:]
    header, base_c, base_r, base_nets, base_order = load(base_path)
    _, over_c, over_r, over_nets, over_order = load(over_path)
    if not over_nets:
        fail(f"{over_path}: no net")
    added = [name for name in over_order if name not in base_nets]
    c_scale, r_scale = over_c / base_c, over_r / base_r
    with open(out_path, "w") as out:
        out.write("\n".join(header).rstrip("\n") + "\n\n")
        for name in base_order:
            if name in over_nets:
                lines = rescale(over_nets[name], c_scale, r_scale, over_path)
            else:
                lines = base_nets[name]
            out.write("\n".join(lines) + "\n\n")
        for name in added:
            out.write("\n".join(rescale(over_nets[name], c_scale, r_scale, over_path)) + "\n\n")
    print(f"merge_spef.py: {len(base_order) + len(added)} nets, {len(over_order) - len(added)} replaced "
          f"and {len(added)} added from {over_path}")


if __name__ == "__main__":
    main()
