#!/usr/bin/env python3
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
TECH_VIA = re.compile(r"^VIA(\d)(\d)$")


def via_layers(lines):
    layers = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside or not line.strip().startswith("- "):
            continue
        name = line.split()[1]
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
        if found:
            layers[name] = (found.group(1), found.group(2))
            continue
        metals = sorted(set(re.findall(r"\+ RECT (M\d)", line)))
        if len(metals) == 2:
            layers[name] = tuple(metals)
    return layers


def other_layer(via, layer, layers):
    match = TECH_VIA.match(via)
    pair = (f"M{match.group(1)}", f"M{match.group(2)}") if match else layers.get(via)
    if pair is None or layer not in pair:
        raise ValueError(f"via {via} does not connect {layer}")
    return pair[1] if layer == pair[0] else pair[0]


def point_text(point):
    x, y, extension = point
    return f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )"


# KLayout's DEF reader joins the points of a routing statement into one path
# and gives it only the extensions of its end points. Where the router ends a
# wire with a short stub of extension 0, the segment before the stub loses
# its square end, and route-08's GDS missed 28 such pieces of M2. Each
# segment and each via therefore gets a statement of its own.
def split_statement(text, layers):
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    layer = tokens[0]
    position = 1
    taper = ""
    if position < len(tokens) and tokens[position] == "TAPER":
        taper = " TAPER"
        position += 1
    statements = []
    previous = None
    patch = False
    for token in tokens[position:]:
        if patch:
            if not re.fullmatch(r"\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", token):
                raise ValueError(f"RECT without its four offsets in: {text}")
            statements.append(f"{layer}{taper} ( {previous[0]} {previous[1]} ) RECT {token}")
            patch = False
            continue
        if token == "RECT" and previous is not None:
            patch = True
            continue
        point = POINT.fullmatch(token)
        if point:
            x, y, extension = point.groups()
            if previous is None and (x == "*" or y == "*"):
                raise ValueError(f"first point repeats a coordinate: {text}")
            x = previous[0] if x == "*" else x
            y = previous[1] if y == "*" else y
            current = (x, y, extension)
            if previous is not None:
                statements.append(f"{layer}{taper} {point_text(previous)} {point_text(current)}")
            previous = current
        elif re.fullmatch(r"[A-Za-z][\w.$\[\]]*", token) and previous is not None:
            statements.append(f"{layer}{taper} ( {previous[0]} {previous[1]} ) {token}")
            layer = other_layer(token, layer, layers)
            previous = (previous[0], previous[1], None)
        else:
            raise ValueError(f"unexpected token {token!r} in: {text}")
    if patch:
        raise ValueError(f"RECT without its four offsets in: {text}")
    if not statements:
        statements.append(text.strip())
    return statements


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_stream.py IN.def OUT.def")
    with open(sys.argv[1]) as source:
        lines = source.read().splitlines()
    layers = via_layers(lines)
    # The writer wraps long routing statements onto lines of their own.
    joined = []
    inside = False
    routing = False
    for line in lines:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        word = line.split()[0] if line.split() else ""
        if inside and routing and word not in ("-", "+", "NEW"):
            joined[-1] += " " + line.strip()
        else:
            joined.append(line)
            routing = inside and (word == "NEW" or line.lstrip().startswith("+ ROUTED"))
        if joined[-1].rstrip().endswith(";"):
            routing = False

    output = []
    inside = False
    split = 0
    for line in joined:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        routed = re.match(r"^(\s*)(\+ ROUTED|NEW)\s+(.*?)(\s*;)?\s*$", line) if inside else None
        if not routed:
            output.append(line)
            continue
        indent, keyword, body, end = routed.groups()
        statements = split_statement(body, layers)
        split += len(statements) - 1
        for index, statement in enumerate(statements):
            word = keyword if index == 0 else "NEW"
            close = end if (end and index == len(statements) - 1) else ""
            output.append(f"{indent}{word} {statement}{close}")
    with open(sys.argv[2], "w") as target:
        target.write("\n".join(output) + "\n")
    print(f"def_stream: {split} statements added by splitting")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"def_stream: {error}")
