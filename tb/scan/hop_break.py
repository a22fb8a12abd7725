#!/usr/bin/env python3
# ============================================================================
# hop_break.py
# Slice netlist copy whose scan input reaches a flop
# ============================================================================
# Usage: hop_break.py enable|data NETLIST COPY

import re
import sys

from scan_break import PASSING, read_instances


def fail(message):
    print(f"hop_break.py: {message}", file=sys.stderr)
    sys.exit(1)


# Scan input port behind a net, through buffers and inverters
def scan_port(net, drivers):
    for _ in range(64):
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return int(port.group(1))
        driver = drivers.get(net)
        if driver is None or not PASSING.match(driver["kind"]) or "A" not in driver["pins"]:
            return None
        net = driver["pins"]["A"][0]
    fail(f"no end to the repeaters before {net}")


# First flop of each chain, found from its SI back to the scan input port
def chain_heads(cells):
    drivers = {}
    for cell in cells:
        for pin in ("Y", "Q", "QN"):
            if pin in cell["pins"]:
                drivers[cell["pins"][pin][0]] = cell
    heads = {}
    for cell in cells:
        if cell["kind"].startswith("SDFH") and "SI" in cell["pins"]:
            port = scan_port(cell["pins"]["SI"][0], drivers)
            if port is not None:
                heads.setdefault(port, []).append(cell)
    return heads


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("enable", "data"):
        fail("usage: hop_break.py enable|data NETLIST COPY")
    mode, source, copy = sys.argv[1:]
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {source}: {error}")

    cells = read_instances(text)
    heads = chain_heads(cells)

    # The first flop of chain 2 takes SE at 1, so scan_in[2] reaches its
    # state whatever scan_en is
    if mode == "enable":
        flops = heads.get(2, [])
        if len(flops) != 1:
            fail(f"scan_in[2] reaches {len(flops)} SDFH SI pins, expected 1")
        flop = flops[0]
        if "SE" not in flop["pins"]:
            fail(f"{flop['name']} has no SE connection")
        _, start, end = flop["pins"]["SE"]
        edit = (start, end, "1'b1")
        note = f"SE of {flop['name'].strip()} tied to 1 (first flop of chain 2)"

    # The D pin of the first flop in the file that heads no chain moves to
    # scan_in[5]
    else:
        head_names = {flop["name"] for flops in heads.values() for flop in flops}
        flop = next((cell for cell in cells
                     if re.match(r"^(DFFH|SDFH)", cell["kind"])
                     and cell["name"] not in head_names and "D" in cell["pins"]), None)
        if flop is None:
            fail("no flop with a D pin outside the chain heads")
        net, start, end = flop["pins"]["D"]
        edit = (start, end, "scan_in[5]")
        note = f"D of {flop['name'].strip()} moved from {net} to scan_in[5]"

    start, end, net = edit
    text = text[:start] + net + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"hop_break.py: {note}")


if __name__ == "__main__":
    main()
