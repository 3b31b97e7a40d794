#!/usr/bin/env python3
"""Writes a damaged copy of a gate netlist from the edits of a case file.

The flops are named by chain and position in the order that scan_chains.py
traced. A line that starts with "says" holds the words that the failing check
must print, and every other line is one edit:

    cut CHAIN POSITION          the flop's scan input is tied to 0
    swap CHAIN POSITION CHAIN POSITION
                                the two flops exchange scan input and output
    hold CHAIN POSITION         the flop's scan enable is tied to 0
    ungate CHAIN                the scan enable input of the output gate is tied to 1
"""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("order", type=pathlib.Path)
parser.add_argument("case", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
args = parser.parse_args()

text = args.netlist.read_text()
flops = {}
for line in args.order.read_text().splitlines():
    chain, position, name = line.split(" ", 2)
    flops[(int(chain), int(position))] = name


def instance_span(name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"netlist_case: no instance {name}")
    return match.start(), match.end()


def pin_of(name, pin):
    start, end = instance_span(name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"netlist_case: {name} has no pin {pin}")
    return match.group(1)


def set_pin(name, pin, value):
    global text
    start, end = instance_span(name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"netlist_case: {name} has no pin {pin}")
    text = text[:start] + block + text[end:]


def flop(chain, position):
    key = (int(chain), int(position))
    if key not in flops:
        sys.exit(f"netlist_case: chain {chain} has no flop at {position}")
    return flops[key]


def output_gate(chain):
    # The port buffer, where there is one, stands between the gate and the pin.
    net = f"scan_out[{chain}]"
    for _ in range(8):
        match = re.search(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\([^;]*?\.Y\(" + re.escape(net) + r"\)\);",
                          text, re.M | re.S)
        if match is None:
            break
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        if master.startswith("AND2"):
            return name
        if not master.startswith("BUF"):
            break
        net = pin_of(name, "A").strip()
    sys.exit(f"netlist_case: no AND2 drives scan_out[{chain}]")


def from_scan_enable(net):
    # Repair can buffer the enable ahead of the gate under a new net name.
    for _ in range(16):
        if "scan_en" in net:
            return True
        match = re.search(r"^\s*(BUF\w*)\s+(\\\S+ |\w+)\s*\([^;]*?\.Y\(" + re.escape(net) + r"\)\);",
                          text, re.M | re.S)
        if match is None:
            return False
        net = pin_of(match.group(2).strip().lstrip("\\"), "A").strip()
    return False


edits = 0
for line in args.case.read_text().splitlines():
    words = line.split("#", 1)[0].split()
    if not words or words[0] == "says":
        continue
    if words[0] == "cut" and len(words) == 3:
        set_pin(flop(*words[1:]), "SI", "1'b0")
    elif words[0] == "hold" and len(words) == 3:
        set_pin(flop(*words[1:]), "SE", "1'b0")
    elif words[0] == "swap" and len(words) == 5:
        first, second = flop(*words[1:3]), flop(*words[3:5])
        nets = {name: (pin_of(name, "SI"), pin_of(name, "QN")) for name in (first, second)}
        for name, other in ((first, second), (second, first)):
            set_pin(name, "SI", nets[other][0])
            set_pin(name, "QN", nets[other][1])
    elif words[0] == "ungate" and len(words) == 2:
        gate = output_gate(words[1])
        enable = [pin for pin in ("A", "B") if from_scan_enable(pin_of(gate, pin).strip())]
        if len(enable) != 1:
            sys.exit(f"netlist_case: the gate of scan_out[{words[1]}] has no single scan_en input")
        set_pin(gate, enable[0], "1'b1")
    else:
        sys.exit(f"netlist_case: cannot read '{line}' in {args.case}")
    edits += 1
    print(f"netlist_case: {args.case.name}: {' '.join(words)}")

if edits == 0:
    sys.exit(f"netlist_case: no edit in {args.case}")
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
