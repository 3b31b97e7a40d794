#!/usr/bin/env python3
"""Builds a simulation library from the kit's standard-cell and macro Verilog.

The kit describes the RVT cells only, so every cell is written once for each
flavour that the netlist uses. Specify blocks go, since Icarus rejects some
of their paths, and the timing checks' delayed copies of the inputs are
tied to the inputs themselves. A flop's output is delayed by 10 ps, because
with zero delay a flop behind a clock gate or a buffer samples its neighbour's new
value in the same time step and the chain skips a stage.
"""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kit", type=pathlib.Path, help="folder of the kit's stdcell Verilog")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--macros", type=pathlib.Path, nargs="*", default=[])
parser.add_argument("--flavours", default="L,SL")
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
args = parser.parse_args()

# The physical-only cells (taps, fillers, decaps) come as empty modules.
sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v")) + sorted(args.kit.glob("empty.v"))
groups = {re.match(r"asap7sc7p5t_([A-Z]+)_|(empty)", path.name).group(1) or "empty" for path in sources}
missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE", "empty"} - groups
if missing:
    sys.exit(f"sim_cells: no kit models for {', '.join(sorted(missing))} in {args.kit}")
for path in args.macros:
    if not path.is_file():
        sys.exit(f"sim_cells: no macro model {path}")


def tie_delayed(declaration):
    names = re.findall(r"delayed_(\w+)", declaration.group(2))
    return declaration.group(1) + "wire " + ", ".join(
        f"delayed_{name}" if "__" in name else f"delayed_{name} = {name}" for name in names) + ";"


def untimed(text):
    text, blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    text, tied = re.subn(r"^(\s*)wire (delayed_\w+(?:, delayed_\w+)*);", tie_delayed, text, flags=re.M)
    return text, blocks


# TWO-STATE SEQUENTIAL MODELS
BEHAVIOUR = [
    (r"SDFH", "output reg QN; input D, SE, SI, CLK;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFL", "output reg QN; input D, SE, SI, CLK;\n  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFASRHQN", "output reg QN; input D, RESETN, SETN, CLK;\n"
                   "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                   "    if (!SETN) QN <= 1'b0; else if (!RESETN) QN <= 1'b1; else QN <= ~D;"),
    (r"DFFHQN", "output reg QN; input D, CLK;\n  always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQN", "output reg QN; input D, CLK;\n  always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQ", "output reg Q; input D, CLK;\n  always @(posedge CLK) Q <= D;"),
    (r"DFFLQ", "output reg Q; input D, CLK;\n  always @(negedge CLK) Q <= D;"),
    (r"DHL", "output reg Q; input D, CLK;\n  always_latch if (CLK) Q = D;"),
    (r"DLL", "output reg Q; input D, CLK;\n  always_latch if (!CLK) Q = D;"),
    (r"ICG", "output GCLK; input ENA, SE, CLK;\n  reg open;\n"
             "  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
]


def two_state(module):
    name, ports = module.group(1), module.group(2)
    for prefix, body in BEHAVIOUR:
        if name.startswith(prefix):
            return f"module {name}_ASAP7_75t_R ({ports});\n  {body}\nendmodule"
    sys.exit(f"sim_cells: no two-state model for {name}")


if args.simulator == "verilator":
    texts = []
    for path in sources:
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", path.read_text(), flags=re.M | re.S)
        if "_SEQ_" in path.name:
            text = re.sub(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);.*?^endmodule\b", two_state, text,
                          flags=re.M | re.S)
        texts.append(text)
    cells, blocks = untimed("\n".join(texts))
    delayed = 0
else:
    cells, blocks = untimed("\n".join(path.read_text() for path in sources))

    # SEQUENTIAL OUTPUTS
    cells, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", cells,
                             flags=re.M)
    if delayed == 0:
        sys.exit("sim_cells: no flop output found in the SEQ models")

# FLAVOURS
modules = re.findall(r"^module (\w+)_ASAP7_75t_R\b", cells, re.M)
copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells) for flavour in args.flavours.split(",")]

# MACROS
for path in args.macros:
    macro, macro_blocks = untimed(path.read_text())
    copies.append(macro)
    blocks += macro_blocks

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(copies))
print(f"sim_cells: {len(modules)} cells in flavours {args.flavours}, {len(args.macros)} macros, "
      f"{blocks} specify blocks dropped, {delayed} flop outputs delayed")
