#!/usr/bin/env python3
"""Traces every scan chain of a gate netlist from scan_in[i] to scan_out[i].

Writes the length and output inversion of each chain as a SystemVerilog
include for the shift testbench and exits non-zero when a chain forks, loops,
ends before its scan_out, or holds a flop of the wrong clock.
"""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("include", type=pathlib.Path)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--chain-zero-clock", default="apb_pclk")
parser.add_argument("--core-clock", default="clk")
parser.add_argument("--order", type=pathlib.Path, help="file for the flops of each chain, scan_in first")
args = parser.parse_args()

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# PARSE
source = args.netlist.read_text()
top = re.search(r"^module\s+(\w+)", source, re.M)
if top is None:
    sys.exit(f"scan_chains: no module in {args.netlist}")
body = source[top.end():source.find("endmodule", top.end())]

alias = {}


def canonical(net):
    while net in alias:
        net = alias[net]
    return net


for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\\\S+ |\S+?)\s*;", body, re.M):
    left, right = canonical(net_name(left)), canonical(net_name(right))
    if left != right:
        alias[left] = right

instances = {}
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
for master, name, connections in instance_pattern.findall(body):
    if master in {"input", "output", "wire", "inout", "assign", "module"}:
        continue
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
        value = value.strip()
        if value and not value.startswith("{") and not re.match(r"^\d+'", value):
            pins[pin] = canonical(net_name(value))
    instances[net_name(name)] = (master, pins)
if not instances:
    sys.exit(f"scan_chains: no instances parsed in {args.netlist}")

driver = {}
loads = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M))


# CLOCK SOURCES
def clock_port(net):
    inverted = False
    for _ in range(256):
        if net in ports:
            return net, inverted
        if net not in driver:
            return None, inverted
        name, _pin = driver[net]
        master, pins = instances[name]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif PASS_THROUGH.match(master):
            inverted ^= bool(INVERTING.match(master))
            net = pins.get("A")
        else:
            return None, inverted
        if net is None:
            return None, inverted
    return None, inverted


# CHAIN TRACING
def through_buffers(net):
    """Nets reached from a net through buffers and inverters, with their parity."""
    found = {net: 0}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            output = pins.get("Y")
            if PASS_THROUGH.match(master) and pin == "A" and output is not None and output not in found:
                found[output] = found[current] ^ bool(INVERTING.match(master))
                frontier.append(output)
    return found


def reach(net, end_net):
    """Scan inputs and the chain's end reached from a net through buffers and inverters."""
    scan_inputs, ends, others = [], [], []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, parity = frontier.pop()
        if current == end_net:
            ends.append(parity)
        elif current in scan_outputs:
            others.append(current)
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            output = pins.get("Y")
            if master.startswith("SDF") and pin == "SI":
                scan_inputs.append((name, parity))
            elif PASS_THROUGH.match(master) and pin == "A" and output is not None:
                if output not in seen:
                    seen.add(output)
                    frontier.append((output, parity ^ bool(INVERTING.match(master))))
            elif master.startswith("AND2") and output is not None:
                # The port buffer stands between the scan output gate and the pin.
                beyond = through_buffers(output)
                if end_net in beyond:
                    ends.append(parity ^ beyond[end_net])
                else:
                    others.extend(other for other in beyond if other in scan_outputs)
    return scan_inputs, ends, others


scan_outputs = {canonical(f"scan_out[{chain}]") for chain in range(args.chains)}
on_chain = {}
orders = []
results = []
failures = 0
for chain in range(args.chains):
    expected_clock = args.chain_zero_clock if chain == 0 else args.core_clock
    net = canonical(f"scan_in[{chain}]")
    end_net = canonical(f"scan_out[{chain}]")
    length = 0
    parity = 0
    order = []
    problem = None
    while problem is None:
        scan_inputs, ends, others = reach(net, end_net)
        if others:
            problem = f"reaches {others[0]} after {length} flops"
        elif len(scan_inputs) > 1:
            problem = f"forks to {len(scan_inputs)} scan inputs at {net} after {length} flops"
        elif scan_inputs and ends:
            problem = f"reaches scan_out[{chain}] and a scan input at {net} after {length} flops"
        elif ends:
            parity ^= ends[0]
            break
        elif not scan_inputs:
            problem = f"ends at {net} after {length} flops without reaching scan_out[{chain}]"
        else:
            flop, path_parity = scan_inputs[0]
            if flop in on_chain:
                problem = f"meets {flop} of chain {on_chain[flop]} again after {length} flops"
                break
            on_chain[flop] = chain
            order.append(flop)
            master, pins = instances[flop]
            clock, clock_inverted = clock_port(pins.get("CLK"))
            falling = clock_inverted ^ master.startswith("SDFL")
            if clock != expected_clock or falling:
                problem = f"flop {flop} at {length} runs on {clock or 'no port'}, not the rising {expected_clock}"
            parity ^= path_parity ^ 1
            length += 1
            net = pins.get("QN")
            if net is None:
                problem = f"flop {flop} has no QN net"
    if problem:
        failures += 1
        print(f"chain {chain:2d}  {expected_clock:8s}  FAIL  {problem}")
    results.append((chain, expected_clock, length, parity, problem))
    orders.append(order)

# COVERAGE
scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDF")]
off_chain = [name for name in scan_flops if name not in on_chain]
plain_flops = [name for name, (master, _) in instances.items() if re.match(r"^(DFF|DHL|DLL)", master)]
print(f"scan_chains: {len(scan_flops)} scan flops, {len(on_chain)} on chains, "
      f"{len(off_chain)} off chains, {len(plain_flops)} flops without scan")
if off_chain:
    failures += 1
    print(f"scan_chains: FAIL scan flops off every chain, first {off_chain[0]}")

# INCLUDE FOR THE TESTBENCH
# Icarus takes no unpacked array parameter, so the lengths come as a function.
cases = "".join(f"      {chain}: return {length};\n" for chain, _, length, _, _ in results)
inverted = "".join(str(parity) for _, _, _, parity, _ in reversed(results))
traced = "".join("0" if problem else "1" for _, _, _, _, problem in reversed(results))
args.include.parent.mkdir(parents=True, exist_ok=True)
args.include.write_text(
    f"localparam int CHAINS = {args.chains};\n"
    f"localparam logic [CHAINS-1:0] CHAIN_INVERTED = {args.chains}'b{inverted};\n"
    f"localparam logic [CHAINS-1:0] CHAIN_TRACED = {args.chains}'b{traced};\n"
    f"function automatic int chain_length(int chain);\n"
    f"    case (chain)\n{cases}      default: return 0;\n    endcase\n"
    f"endfunction\n")
if args.order:
    args.order.write_text("".join(f"{chain} {position} {flop}\n" for chain, order in enumerate(orders)
                                  for position, flop in enumerate(order)))
for chain, clock, length, parity, problem in results:
    if not problem:
        print(f"chain {chain:2d}  {clock:8s}  {length:5d} flops  {'inverted' if parity else 'true'}")
sys.exit(1 if failures else 0)
