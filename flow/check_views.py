#!/usr/bin/env python3
"""Check a hand-off timing model (Liberty) for the arcs that the chip needs.

Each input named with --inputs must have a setup and a hold check against a
clock, and each output named with --outputs a clock-to-output arc. A name
without an index stands for the port or for every bit of the bus. The check
fails on a missing file, on text it cannot parse, on a missing cell or port,
and on a missing arc.

    check_views.py VIEW.lib --cell tcc --inputs ring_in ring_shift --outputs ring_out
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class ParseError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ParseError(f"unexpected text {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise ParseError(f"unexpected text {text[position:].strip()[:40]!r}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    """Returns the top group as (kind, args, attributes, subgroups)."""
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError("unexpected end of file")
        word = stream[index]
        if expected is not None and word != expected:
            raise ParseError(f"expected {expected!r}, found {word!r}")
        index += 1
        return word

    def group_body(kind, args):
        attributes = {}
        groups = []
        while stream[index] != "}" if index < len(stream) else False:
            name = take()
            following = take()
            if following == ":":
                value = []
                while stream[index] != ";":
                    value.append(unquote(take()))
                take(";")
                attributes[name] = " ".join(value)
            elif following == "(":
                inner = []
                while stream[index] != ")":
                    word = take()
                    if word != ",":
                        inner.append(unquote(word))
                take(")")
                if index < len(stream) and stream[index] == "{":
                    take("{")
                    groups.append(group_body(name, inner))
                    take("}")
                elif index < len(stream) and stream[index] == ";":
                    take(";")
                else:
                    # a complex attribute may end without a semicolon
                    pass
            else:
                raise ParseError(f"expected ':' or '(' after {name!r}, found {following!r}")
        return (kind, args, attributes, groups)

    kind = take()
    take("(")
    args = []
    while stream[index] != ")":
        word = take()
        if word != ",":
            args.append(unquote(word))
    take(")")
    take("{")
    top = group_body(kind, args)
    take("}")
    if index != len(stream):
        raise ParseError(f"text after the library group: {stream[index]!r}")
    return top


def timing_types(group):
    return {sub[2].get("timing_type", "combinational") for sub in group[3] if sub[0] == "timing"}


def port_arcs(cell):
    """Maps each port and bus bit of a cell to the set of its timing types."""
    arcs = {}
    for sub in cell[3]:
        if sub[0] == "pin":
            for name in sub[1]:
                arcs.setdefault(name, set()).update(timing_types(sub))
        elif sub[0] == "bus":
            name = sub[1][0]
            bus_types = timing_types(sub)
            arcs.setdefault(name, set()).update(bus_types)
            for pin in sub[3]:
                if pin[0] == "pin":
                    for bit in pin[1]:
                        arcs.setdefault(bit, set()).update(bus_types | timing_types(pin))
                        arcs[name].update(timing_types(pin))
    return arcs


def members(arcs, name):
    """The port itself, or every bit of a bus written without an index."""
    bits = sorted(port for port in arcs if re.fullmatch(re.escape(name) + r"\[\d+\]", port))
    if bits:
        return bits
    return [name] if name in arcs else []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="Liberty file")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--inputs", nargs="*", default=[], help="ports that need setup and hold checks")
    parser.add_argument("--outputs", nargs="*", default=[], help="ports that need a clock-to-output arc")
    options = parser.parse_args()

    try:
        with open(options.view) as handle:
            library = parse(handle.read())
    except (OSError, ParseError) as error:
        print(f"check_views: FAIL {options.view}: {error}")
        return 1

    cells = [sub for sub in library[3] if sub[0] == "cell" and sub[1] and sub[1][0] == options.cell]
    if library[0] != "library" or len(cells) != 1:
        print(f"check_views: FAIL {options.view}: no single cell {options.cell} in a library group")
        return 1
    arcs = port_arcs(cells[0])

    failures = 0
    wanted = [(name, "input") for name in options.inputs] + [(name, "output") for name in options.outputs]
    for name, kind in wanted:
        ports = members(arcs, name)
        if not ports:
            print(f"FAIL {name}: no such port in the view")
            failures += 1
            continue
        missing = []
        for port in ports:
            types = arcs[port]
            if kind == "input":
                for check in ("setup", "hold"):
                    if not any(t.startswith(check + "_") for t in types):
                        missing.append(f"{port} {check}")
            elif not types & {"rising_edge", "falling_edge"}:
                missing.append(f"{port} clock-to-output")
        found = sorted(set().union(*(arcs[port] for port in ports)))
        label = f"{name} ({len(ports)} bits)" if len(ports) > 1 or ports[0] != name else name
        if missing:
            failures += 1
            print(f"FAIL {label}: no {', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''};"
                  f" arcs: {' '.join(found) or 'none'}")
        else:
            print(f"pass {label}: {' '.join(found)}")

    print(f"check_views: {options.view}: {len(wanted)} ports, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
