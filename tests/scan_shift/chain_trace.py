"""Scan chain trace"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.chains = {}

    def loads_of(self, module):
        """Input pins of each net, as (instance, pin) lists"""
        if module.name not in self.loads:
            found = {}
            for name, (master, pins) in module.instances.items():
                child = self.modules.get(master)
                for pin, bits in pins.items():
                    if child is not None:
                        if child.ports.get(pin) != "input":
                            continue
                        for key, bit in zip(child.bits(pin), bits):
                            found.setdefault(module.root(bit), []).append((name, key))
                    elif pin in ("A", "SI") and bits:
                        found.setdefault(module.root(bits[0]), []).append((name, pin))
            self.loads[module.name] = found
        return self.loads[module.name]

    def output_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        child = self.modules.get(master)
        if child is None:
            bits = pins.get(pin)
        else:
            name, index = re.match(r"(\w+)\[(\d+)\]", pin).groups()
            keys = child.bits(name)
            bits = pins.get(name)
            bits = [bits[keys.index(pin)]] if bits and pin in keys else None
        if not bits:
            raise TraceError(f"{module.name}: {instance} has nothing on {pin}")
        return module.root(bits[0])

    def next_stage(self, module, net):
        """The one chain element that a net reaches through buffers and
        inverters, with the number of inverters on the way"""
        loads = self.loads_of(module)
        outputs = {module.root(bit): bit for port, kind in module.ports.items()
                   if kind == "output" and port == "scan_out" for bit in module.bits(port)}
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], inverted))
            for instance, pin in loads.get(current, []):
                master = module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverted))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    todo.append((self.output_net(module, instance, "Y"),
                                 inverted + bool(INVERTER.match(master))))
        return found

    def chain(self, module_name, index):
        """Flops and inverting stages from scan_in[index] to scan_out[index]"""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        if "scan_in" not in module.ports or f"scan_in[{index}]" not in module.bits("scan_in"):
            raise TraceError(f"{module_name} has no port scan_in[{index}]")
        net = module.root(f"scan_in[{index}]")
        flops = 0
        inversions = 0
        visited = set()
        where = f"scan_in[{index}]"
        while True:
            stages = self.next_stage(module, net)
            if not stages:
                raise TraceError(f"{module_name} chain {index} is cut after {flops} flops, at {where}: "
                                 f"no scan input or scan output follows")
            if len(stages) > 1:
                names = ", ".join(str(stage[1]) for stage in stages[:3])
                raise TraceError(f"{module_name} chain {index} forks after {flops} flops, at {where}: {names}")
            kind, target, inverted = stages[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise TraceError(f"{module_name} chain {index} ends on {target} after {flops} flops")
                break
            if target in visited:
                raise TraceError(f"{module_name} chain {index} loops back to {target}")
            visited.add(target)
            if kind == "flop":
                flops += 1
                inversions += 1
                net = self.output_net(module, target, "QN")
                where = target
            else:
                instance, pin = target
                child = module.instances[instance][0]
                child_index = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                inner_flops, inner_inversions = self.chain(child, child_index)
                flops += inner_flops
                inversions += inner_inversions
                net = self.output_net(module, instance, f"scan_out[{child_index}]")
                where = f"{instance}/scan_out[{child_index}]"
        self.chains[key] = (flops, inversions)
        return flops, inversions


def count_scan_flops(modules, top):
    count = 0
    for master, _ in modules[top].instances.values():
        if master in modules:
            count += count_scan_flops(modules, master)
        elif SCAN_FLOP.match(master):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True, help="simulator arguments file to write")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read the netlists
    for path in options.netlists:
        print(f"scan trace: reading {path}", flush=True)
    try:
        modules = netlist.read(options.netlists)
    except netlist.NetlistError as error:
        print(f"scan trace: FAIL: {error}")
        return 1
    if options.top not in modules:
        print(f"scan trace: FAIL: no module {options.top} in the netlists")
        return 1

    # Follow each chain from its input to its output
    tracer = Tracer(modules)
    results = []
    failures = 0
    for index in range(options.chains):
        try:
            flops, inversions = tracer.chain(options.top, index)
        except TraceError as error:
            print(f"scan trace: chain {index}: FAIL: {error}")
            failures += 1
            continue
        results.append((index, flops, inversions % 2))
        print(f"scan trace: chain {index}: {flops} flops, {inversions} inverting stages, "
              f"output {'inverted' if inversions % 2 else 'true'}")

    # Hand the expected lengths and polarities to the testbench
    with open(options.plusargs, "w") as stream:
        stream.write(f"+chains={options.chains}\n")
        for index, flops, inverted in results:
            stream.write(f"+length{index}={flops}\n+inverted{index}={inverted}\n")
    # Every scan flop must sit in one of the chains
    total = sum(flops for _, flops, _ in results)
    present = count_scan_flops(modules, options.top)
    print(f"scan trace: {len(results)} of {options.chains} chains traced, {total} of {present} scan flops chained")
    if not failures and total != present:
        print(f"scan trace: FAIL: {present - total} scan flops lie outside the chains")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
