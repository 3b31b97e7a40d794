"""Usage: python3 scripts/check_clock_layers.py DEF TRUNKS

Sums the routed length of every trunk by layer, from the DEF's NETS section,
and fails when a trunk runs on a layer other than M6 and M7 for more than its
pin access allows. The trunks are the nets in TRUNKS and, where the DEF has
its components, the nets that the DEF's own clock trees show above the final
buffer level. A trunk that only one of the two names fails too.
"""
import re
import sys

TRUNK_LAYERS = {"M6", "M7"}
ACCESS_ALLOWANCE_UM = 3.0
CLOCK_PORTS = ("clk", "apb_pclk")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_connections(path):
    components = None
    connections = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(COMPONENTS|NETS) ", line)
            if match:
                section = match.group(1)
                if section == "COMPONENTS":
                    components = {}
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("END NETS"):
                break
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
                continue
            if section != "NETS":
                continue
            match = re.match(r"\s*- (\S+)(.*)", line)
            if match:
                net = match.group(1).replace("\\", "")
                connections[net] = []
                line = match.group(2)
            elif net is None:
                continue
            # Connections ( instance pin ) come first, up to the first property.
            head, plus, tail = line.partition("+")
            connections[net].extend((inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head))
            if plus:
                net = None
    return components, connections


def read_lengths(path, wanted):
    lengths = {}
    units = None
    net = None
    in_nets = False
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    lengths.setdefault(net, {})
                layer = None
                continue
            if net is None:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)(.*)", line)
            if match:
                layer = match.group(1)
                last = None
                rest = match.group(2)
            elif layer is None:
                # Connections ( instance pin ) before the first routing statement
                continue
            else:
                rest = line
            # A via moves the wire that follows it to the via's other layer.
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|\b(VIA\d\d)\w*", rest):
                x, y, via = token.groups()
                if via is not None:
                    lower, upper = "M" + via[3], "M" + via[4]
                    layer = upper if layer == lower else lower
                    continue
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[net][layer] = lengths[net].get(layer, 0) + step
                last = point
    if units is None:
        raise SystemExit("FAIL no UNITS DISTANCE MICRONS in " + path)
    return units, lengths


# Each tree is traced from its port through buffers, inverters and clock
# gates. A net above the final buffer level drives buffers, inverters and
# clock gates only, and no register or SRAM clock pin.
def tree_trunks(components, connections):
    pin_nets = {}
    port_nets = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = net
            else:
                pin_nets[(inst, pin)] = net
    trunks = set()
    ports = 0
    for port in CLOCK_PORTS:
        if port not in port_nets:
            continue
        ports += 1
        queue = [(port_nets[port], ("PIN", port))]
        seen = set()
        while queue:
            net, driver = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            loads = [item for item in connections[net] if item != driver and item[0] != "PIN"]
            trunk = bool(loads)
            for inst, pin in loads:
                master = components.get(inst, "")
                if re.match(r"(BUF|INV)", master) and pin == "A":
                    output = (inst, "Y")
                elif master.startswith("ICG") and pin == "CLK":
                    output = (inst, "GCLK")
                else:
                    trunk = False
                    continue
                if output in pin_nets:
                    queue.append((pin_nets[output], output))
            if trunk:
                trunks.add(net)
    return ports, trunks


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[2]) as handle:
        listed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not listed:
        raise SystemExit("FAIL no trunk nets listed in " + sys.argv[2])
    components, connections = read_connections(sys.argv[1])
    unlisted = set()
    untraced = set()
    if components is not None:
        ports, traced = tree_trunks(components, connections)
        if not ports:
            raise SystemExit("FAIL no clock port of %s in %s" % (", ".join(CLOCK_PORTS), sys.argv[1]))
        unlisted = traced - listed
        untraced = listed - traced
        for net in sorted(unlisted):
            print("FAIL trunk %s is above the final buffer level in the DEF but not in %s" % (net, sys.argv[2]))
        for net in sorted(untraced):
            print("FAIL trunk %s in %s is not above the final buffer level in the DEF" % (net, sys.argv[2]))
    wanted = listed | unlisted
    failed = 0
    units, lengths = read_lengths(sys.argv[1], wanted)
    total = {}
    for net in sorted(wanted):
        if net not in lengths or not lengths[net]:
            print("FAIL trunk %s has no routed wire" % net)
            failed += 1
            continue
        other = sum(v for k, v in lengths[net].items() if k not in TRUNK_LAYERS) / units
        for layer, value in lengths[net].items():
            total[layer] = total.get(layer, 0) + value / units
        if other > ACCESS_ALLOWANCE_UM:
            print("FAIL trunk %s has %.1f um below M6 (%s)" % (net, other, ", ".join(
                "%s %.1f" % (k, v / units) for k, v in sorted(lengths[net].items()))))
            failed += 1
    print("trunks: %d nets, %s" % (len(wanted), ", ".join("%s %.1f um" % (k, v) for k, v in sorted(total.items()))))
    if unlisted or untraced:
        raise SystemExit("check_clock_layers: %d trunks off M6 and M7, %d named by only one of the DEF and %s"
                         % (failed, len(unlisted) + len(untraced), sys.argv[2]))
    if failed:
        raise SystemExit("check_clock_layers: %d trunks off M6 and M7" % failed)
    print("check_clock_layers: pass")


main()
