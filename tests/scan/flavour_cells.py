#!/usr/bin/env python3
import re
import sys

output_path = sys.argv[1]
separator = sys.argv.index("--")
netlist_paths = sys.argv[2:separator]
model_paths = sys.argv[separator + 1:]

# the kit's R cells and their ports in order, with directions
models = {}
for path in model_paths:
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        models[name] = [(port.strip(), directions[port.strip()]) for port in ports.split(",")]

used = set()
for path in netlist_paths:
    used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", open(path).read(), re.M))

missing = sorted(f"{name}_ASAP7_75t_{flavour}" for name, flavour in used if name not in models)
if missing:
    sys.exit("no R model for " + " ".join(missing))

# The kit ships Verilog for the R flavour only, so each L and SL cell becomes
# a module around its R twin.
with open(output_path, "w") as output:
    output.write("`timescale 1ns/10ps\n")
    for name, flavour in sorted(used):
        ports = models[name]
        output.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(port for port, _ in ports)});\n")
        for port, direction in ports:
            output.write(f"  {direction} {port};\n")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        output.write(f"  {name}_ASAP7_75t_R twin ({connections});\nendmodule\n")
print(f"flavour_cells: {len(used)} L and SL cells mapped to the kit's R models")
