#!/usr/bin/env python3
import re
import sys
from collections import defaultdict, deque

chains_path, plusargs_path = sys.argv[1:3]
netlist_paths = sys.argv[3:]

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
    name = re.sub(r"\s+", "", text)
    if re.fullmatch(r"\\[A-Za-z_]\w*", name):
        name = name[1:]
    return name


# modules with their port bits and instances
modules = {}
for path in netlist_paths:
    text = open(path).read()
    for module in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        name, body = module.groups()
        ports = {}
        buses = {}
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                               body, re.M):
            for declared in names.split(","):
                declared = net_name(declared)
                if msb:
                    step = -1 if int(msb) >= int(lsb) else 1
                    bits = [f"{declared}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
                    buses[declared] = bits
                else:
                    bits = [declared]
                if kind != "wire":
                    ports[declared] = bits
        instances = []
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.S | re.M):
            cell, instance, connections = match.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                bits = []
                for part in value.strip().strip("{}").split(","):
                    part = net_name(part)
                    select = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", part)
                    if select:
                        base, msb, lsb = select.group(1), int(select.group(2)), int(select.group(3))
                        step = -1 if msb >= lsb else 1
                        bits += [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
                    elif part in buses:
                        bits += buses[part]
                    elif part:
                        bits.append(part)
                pins[pin] = bits
            instances.append((cell, instance.lstrip("\\"), pins))
        modules[name] = (ports, instances)

used = {cell for _, instances in modules.values() for cell, _, _ in instances}
tops = [name for name in modules if name not in used]
if len(tops) != 1:
    sys.exit(f"trace: {len(tops)} top modules in {' '.join(netlist_paths)}")
top_ports = modules[tops[0]][0]

# The hierarchy is flattened, with the instance path and a slash in front of
# every inner name, so chains are traced through the partitions' ports.
cells = {}
pins = {}
loads = defaultdict(list)
drivers = {}


def flatten(module, prefix, bindings):
    for cell, instance, connections in modules[module][1]:
        nets = {pin: [bindings.get(bit, prefix + bit) if "'" not in bit else bit for bit in bits]
                for pin, bits in connections.items()}
        if cell in modules:
            inner = {}
            for port, bits in nets.items():
                port_bits = modules[cell][0].get(port)
                if port_bits is None or len(port_bits) != len(bits):
                    sys.exit(f"trace: {prefix}{instance}.{port} does not match the ports of {cell}")
                inner.update(zip(port_bits, bits))
            flatten(cell, f"{prefix}{instance}/", inner)
            continue
        name = prefix + instance
        cells[name] = cell
        pins[name] = {pin: bits[0] for pin, bits in nets.items() if len(bits) == 1}
        for pin, net in pins[name].items():
            if pin in ("Y", "QN", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))


flatten(tops[0], "", {})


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


# clock port of a flop, back through buffers, inverters and clock gates
def clock_port(instance):
    net = pins[instance].get("CLK")
    for _ in range(64):
        if net in top_ports:
            return net
        driver, _ = drivers.get(net, (None, None))
        if driver is None:
            break
        cell = cells[driver]
        if cell.startswith("ICG"):
            net = pins[driver].get("CLK")
        elif is_buffer(cell) or is_inverter(cell):
            net = pins[driver].get("A")
        else:
            break
    return "no clock port"


chain_count = len(top_ports.get("scan_in", []))
if sorted(listed) == list(range(chain_count)) and len(top_ports.get("scan_out", [])) == chain_count:
    print(f"PASS  trace: {chain_count} chains listed, one for each scan_in and scan_out bit")
else:
    print(f"FAIL  trace: chains {sorted(listed)} listed for {chain_count} scan_in and "
          f"{len(top_ports.get('scan_out', []))} scan_out bits")

plusargs = []
for chain in range(chain_count):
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

    # Each chain stays in one clock domain, because none has a lockup latch.
    clocks = sorted({clock_port(instance) for instance in order})
    if fault is None and (len(clocks) != 1 or clocks[0] not in top_ports):
        fault = f"flops on {' and '.join(clocks)}"
    if fault is None:
        print(f"PASS  trace chain {chain}: {len(order)} flops in the listed order on {clocks[0]}, "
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
