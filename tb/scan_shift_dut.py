import argparse
import re
import sys

CONTROLS = {
    "clk_core": "clock",
    "clk_fabric": "clock",
    "rst_core_n": "1'b1",
    "rst_fabric_n": "1'b1",
    "test_mode": "1'b1",
    "scan_en": "1'b1",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
}


def top_ports(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"module {module} not found")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the design's module name")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="files that define the cells' models")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then those of its blocks")
    arguments = parser.parse_args()

    texts = [open(path).read() for path in arguments.netlists]
    ports = top_ports(texts[0], arguments.top)
    scan_width = f"[{arguments.chains - 1}:0]"
    for name in ("clk_core", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"{arguments.top} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if ports[name][1] != scan_width:
            sys.exit(f"{name} of {arguments.top} is {ports[name][1] or 'one bit'}, not {scan_width}")

    connections = []
    for name, (direction, _) in ports.items():
        if name in CONTROLS:
            connections.append(f"    .{name} ({CONTROLS[name]})")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")

    lines = [
        "module scan_shift_dut (",
        "  input  logic clock,",
        f"  input  logic {scan_width} scan_in,",
        f"  output logic {scan_width} scan_out",
        ");",
        "",
        f"  {arguments.top} netlist (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]

    # Every clock gate of the kit behaves as the one-drive model.
    gates = set()
    for text in texts:
        gates.update(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", text, re.M))
    for gate in sorted(gates - {"ICGx1_ASAP7_75t_R"}):
        lines += [
            f"module {gate} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);",
            "  ICGx1_ASAP7_75t_R base_gate (.GCLK (GCLK), .ENA (ENA), .SE (SE), .CLK (CLK));",
            "endmodule",
            "",
        ]

    # Cells without a model pass only if they connect to nothing, as taps, fillers and decaps do.
    defined = gates.copy()
    for path in arguments.models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    for text in texts:
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    missing = set()
    empty = set()
    for text in texts:
        for cell, pins in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if cell in defined or cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if pins.strip():
                missing.add(cell)
            elif cell not in empty:
                lines += [f"module {cell};", "endmodule", ""]
                empty.add(cell)
    if missing:
        sys.exit(f"no model for {', '.join(sorted(missing))}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
