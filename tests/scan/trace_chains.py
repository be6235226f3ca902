#!/usr/bin/env python3
import re
import sys
from collections import defaultdict, deque

netlist_path, chains_path, plusargs_path = sys.argv[1:4]

# listed chains
listed = defaultdict(list)
with open(chains_path) as chains_file:
    header = chains_file.readline().split()
    if header != ["chain", "order", "instance"]:
        sys.exit(f"{chains_path}: unexpected header {header}")
    for line in chains_file:
        chain, order, instance = line.split()
        if int(order) != len(listed[int(chain)]):
            sys.exit(f"{chains_path}: chain {chain} skips to position {order}")
        listed[int(chain)].append(instance.replace("\\", ""))


def net_name(text):
    return re.sub(r"\s+", "", text)


# instances and the loads of every net
cells = {}
pins = {}
loads = defaultdict(list)
text = open(netlist_path).read()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.S | re.M):
    cell, instance, body = match.groups()
    instance = instance.lstrip("\\")
    cells[instance] = cell
    pins[instance] = {}
    for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body):
        net = net_name(net)
        pins[instance][pin] = net
        if pin not in ("Y", "QN", "GCLK"):
            loads[net].append((instance, pin))


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


# scan inputs and scan_out ports reached from a net through buffers and inverters
def endpoints(start, port):
    found = []
    pending = deque([(start, 0, 0)])
    seen = {start}
    while pending:
        net, inverters, buffers = pending.popleft()
        if net == port:
            found.append((None, inverters, buffers))
        for instance, pin in loads[net]:
            cell = cells[instance]
            if cell.startswith("SDFH") and pin == "SI":
                found.append((instance, inverters, buffers))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                output = pins[instance].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    pending.append((output, inverters + is_inverter(cell), buffers + is_buffer(cell)))
    return found


plusargs = []
for chain in range(4):
    expected = listed.get(chain, [])
    port = f"scan_out[{chain}]"
    order = []
    inverters = 0
    buffers = 0
    net = f"scan_in[{chain}]"
    fault = None
    while fault is None:
        reached = endpoints(net, port)
        if len(reached) != 1:
            where = f"after {order[-1]}" if order else f"from scan_in[{chain}]"
            fault = f"{len(reached)} scan inputs or ports reached {where}"
            break
        instance, path_inverters, path_buffers = reached[0]
        inverters += path_inverters
        buffers += path_buffers
        if instance is None:
            break
        if instance in order:
            fault = f"{instance} is reached twice"
            break
        order.append(instance)
        net = pins[instance].get("QN")
        if net is None:
            fault = f"{instance} has no QN net"

    if fault is None and order != expected:
        first = next((index for index, (seen, listed_instance) in enumerate(zip(order, expected)) if seen != listed_instance),
                     min(len(order), len(expected)))
        fault = f"{len(order)} flops, leaving the listed order at position {first}"
    if fault is None:
        print(f"PASS  trace chain {chain}: {len(order)} flops in the listed order, "
              f"{buffers} buffers and {inverters} inverters on the path")
    else:
        print(f"FAIL  trace chain {chain}: {fault}")
        inverters = 0

    # each flop inverts, and so does each inverter between flops
    plusargs.append(f"+length{chain}={len(expected)}")
    plusargs.append(f"+inverted{chain}={(len(expected) + inverters) % 2}")

# every scan flop on a chain
scan_flops = {instance for instance, cell in cells.items() if cell.startswith("SDFH")}
on_chains = {instance for members in listed.values() for instance in members}
if scan_flops == on_chains and len(on_chains) == sum(len(members) for members in listed.values()):
    print(f"PASS  trace: all {len(scan_flops)} scan flops are listed once")
else:
    print(f"FAIL  trace: {len(scan_flops - on_chains)} scan flops off the list, "
          f"{len(on_chains - scan_flops)} listed flops not in the netlist")

# scan_en on the SE pin of every scan flop and clock gate, through buffers only
enabled = set()
pending = deque(["scan_en"])
seen = {"scan_en"}
while pending:
    net = pending.popleft()
    for instance, pin in loads[net]:
        cell = cells[instance]
        if pin == "SE":
            enabled.add(instance)
        elif pin == "A" and is_buffer(cell):
            output = pins[instance].get("Y")
            if output and output not in seen:
                seen.add(output)
                pending.append(output)
gates = {instance for instance, cell in cells.items() if cell.startswith("ICG")}
if scan_flops | gates <= enabled:
    print(f"PASS  trace: scan_en reaches SE of all {len(scan_flops)} scan flops and {len(gates)} clock gates")
else:
    print(f"FAIL  trace: {len(scan_flops - enabled)} scan flops and {len(gates - enabled)} clock gates "
          f"without scan_en on SE")

with open(plusargs_path, "w") as output:
    output.write(" ".join(plusargs) + "\n")
