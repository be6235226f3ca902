#!/usr/bin/env python3
import re
import sys

netlist_path, chains_path, output_path = sys.argv[1:4]
faults = [fault.split() for fault in sys.argv[4:]]

order = {}
with open(chains_path) as chains_file:
    chains_file.readline()
    for line in chains_file:
        chain, position, instance = line.split()
        order[(int(chain), int(position))] = instance.replace("\\", "")

lines = open(netlist_path).read().split("\n")
headers = {}
for number, line in enumerate(lines):
    match = re.match(r"\s*\w+\s+\\?(\S+)\s+\(", line)
    if match:
        headers[match.group(1)] = number


def flop(chain, position):
    instance = order.get((int(chain), int(position)))
    if instance not in headers:
        sys.exit(f"break_netlist: no flop at chain {chain} position {position}")
    return instance, headers[instance]


def connection(chain, position, pin):
    instance, number = flop(chain, position)
    while f".{pin}(" not in lines[number]:
        if lines[number].rstrip().endswith(");"):
            sys.exit(f"break_netlist: {instance} has no {pin} pin")
        number += 1
    return number, re.search(rf"\.{pin}\(([^)]*)\)", lines[number]).group(1)


for kind, *arguments in faults:
    chain = arguments[0]
    if kind == "exchange":
        # the flops between the two leave the chain as a loop of their own
        first, first_net = connection(chain, arguments[1], "SI")
        second, second_net = connection(chain, arguments[2], "SI")
        lines[first] = lines[first].replace(f".SI({first_net})", f".SI({second_net})")
        lines[second] = lines[second].replace(f".SI({second_net})", f".SI({first_net})")
    elif kind == "swap":
        # same length, other order
        first_name, first = flop(chain, arguments[1])
        second_name, second = flop(chain, arguments[2])
        lines[first] = lines[first].replace(first_name, second_name, 1)
        lines[second] = lines[second].replace(second_name, first_name, 1)
    elif kind == "clock":
        number, net = connection(chain, arguments[1], "CLK")
        lines[number] = lines[number].replace(f".CLK({net})", f".CLK({arguments[2]})")
    elif kind == "cut":
        number, net = connection(chain, arguments[1], "SI")
        lines[number] = lines[number].replace(f".SI({net})", ".SI()")
    else:
        sys.exit(f"break_netlist: unknown fault {kind}")

with open(output_path, "w") as output:
    output.write("\n".join(lines))
