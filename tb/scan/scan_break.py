#!/usr/bin/env python3
# ============================================================================
# scan_break.py
# Slice netlist copy with one broken scan chain
# ============================================================================
# Usage: scan_break.py swap|tie NETLIST COPY

import re
import sys

INSTANCE = re.compile(
    r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
    re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(message):
    print(f"scan_break.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in KEYWORDS:
            continue
        pins = {}
        for pin in PIN.finditer(body):
            pins[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        instances.append({"kind": kind, "name": name, "pins": pins})
    return instances


# Chains as lists of flops, traced from each flop's SI back through buffers
# and inverters to the previous flop's QN or to a scan input port
def trace_chains(instances):
    drivers = {}
    for inst in instances:
        for pin, (net, _, _) in inst["pins"].items():
            if pin in OUTPUTS:
                drivers[net] = inst

    def origin(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not PASSING.match(driver["kind"]):
                return net, driver
            net = driver["pins"]["A"][0]
        fail(f"no end to the buffers before {net}")

    successor = {}
    heads = {}
    for flop in instances:
        if not flop["kind"].startswith("SDFH"):
            continue
        net, driver = origin(flop["pins"]["SI"][0])
        if driver is not None and driver["kind"].startswith("SDFH"):
            successor[driver["name"]] = flop
            continue
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            heads[int(port.group(1))] = flop

    chains = {}
    for index, flop in heads.items():
        chain = [flop]
        while chain[-1]["name"] in successor and len(chain) <= len(instances):
            chain.append(successor[chain[-1]["name"]])
        chains[index] = chain
    return chains


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "tie"):
        fail("usage: scan_break.py swap|tie NETLIST COPY")
    mode, source, copy = sys.argv[1:]
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {source}: {error}")

    chains = trace_chains(read_instances(text))
    edits = []

    # Two flops of chain 0 trade their scan inputs, which closes the stretch
    # between them into a loop and shortens the chain
    if mode == "swap":
        chain = chains.get(0, [])
        if len(chain) < 20:
            fail(f"chain 0 has {len(chain)} flops, too few to break")
        first = chain[len(chain) // 10]
        second = chain[len(chain) // 2]
        first_net, first_start, first_end = first["pins"]["SI"]
        second_net, second_start, second_end = second["pins"]["SI"]
        edits.append((first_start, first_end, second_net))
        edits.append((second_start, second_end, first_net))
        note = (f"SI of {first['name']} and {second['name']} swapped "
                f"(flops {len(chain) // 10} and {len(chain) // 2} of chain 0, {len(chain)} flops)")

    # One flop in the middle of chain 3 takes a constant scan input
    else:
        chain = chains.get(3, [])
        if len(chain) < 20:
            fail(f"chain 3 has {len(chain)} flops, too few to break")
        flop = chain[len(chain) // 2]
        _, start, end = flop["pins"]["SI"]
        edits.append((start, end, "1'b0"))
        note = (f"SI of {flop['name']} tied to 0 "
                f"(flop {len(chain) // 2} of chain 3, {len(chain)} flops)")

    # An escaped name keeps its closing space before the parenthesis
    for start, end, net in sorted(edits, reverse=True):
        if net.startswith("\\"):
            net += " "
        text = text[:start] + net + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"scan_break.py: {note}")


if __name__ == "__main__":
    main()
