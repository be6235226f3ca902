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
flops = set()
for path in netlist_paths:
    text = open(path).read()
    used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", text, re.M))
    flops |= set(re.findall(r"^\s*(SDFH\w+)_ASAP7_75t_(R|L|SL)\s", text, re.M))

missing = sorted(f"{name}_ASAP7_75t_{flavour}" for name, flavour in used if name not in models)
if missing:
    sys.exit("no R model for " + " ".join(missing))

# The kit's models have no delay, so behind a clock tree a flop's new output
# can reach the next flop in the same time step as its clock edge, and a
# chain then skips a bit. Each scan flop's output gets 10 ps, through a copy
# of the kit's models in which the scan flops are renamed and wrapped.
models_path = output_path.replace(".v", "_models.v")
with open(models_path, "w") as output:
    for path in model_paths:
        output.write(re.sub(r"^module\s+(SDFH\w+_ASAP7_75t_R)\b", r"module \1_model", open(path).read(), flags=re.M))

with open(output_path, "w") as output:
    output.write("`timescale 1ns/10ps\n")
    for name, flavour in sorted(flops):
        ports = models[name]
        output.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(port for port, _ in ports)});\n")
        for port, direction in ports:
            output.write(f"  {direction} {port};\n")
        output.write("  wire model_QN;\n")
        connections = ", ".join(f".{port}({'model_QN' if port == 'QN' else port})" for port, _ in ports)
        output.write(f"  {name}_ASAP7_75t_R_model model ({connections});\n")
        output.write("  assign #0.01 QN = model_QN;\nendmodule\n")

    # The kit ships Verilog for the R flavour only, so each other L and SL
    # cell becomes a module around its R twin.
    for name, flavour in sorted(used):
        if name.startswith("SDFH"):
            continue
        ports = models[name]
        output.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(port for port, _ in ports)});\n")
        for port, direction in ports:
            output.write(f"  {direction} {port};\n")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        output.write(f"  {name}_ASAP7_75t_R twin ({connections});\nendmodule\n")
print(f"flavour_cells: {len(used)} L and SL cells mapped to the kit's R models, {len(flops)} scan flop cells with a 10 ps output delay")
