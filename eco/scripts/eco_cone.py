#!/usr/bin/env python3
# ============================================================================
# eco_cone.py
# Fan-in cones of the ECO's changed endpoints in the resynthesized slice
# ============================================================================
"""Reads the flat netlist that synthesis gives for the patched RTL and
writes, as JSON, the combinational fan-in of each named target net back to
the registers, macros, ports and constants that bound it.

Each cell of a cone is listed with its master and connections. Each net at
the cone's edge is listed with what drives it there: a register or macro
output pin (instance and pin), a port, or a constant. The ECO script builds
the cones as new cells in the frozen database and joins their edge nets to
the nets that the same instance pins drive there.

Usage: eco_cone.py NETLIST LEF... --target NET... --out FILE.json
"""

import argparse
import json
import os
import re
import subprocess
import tempfile
import sys


def fail(message):
    print(f"eco_cone: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files, {master: {pin: dir}}"""
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        master = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master is not None and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and master is not None and pin is not None:
                directions[master][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not directions:
        fail("no macro read from the LEF files")
    return directions


TOKEN = re.compile(r"\[\d+:\d+\]|\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{}(),.;]")


def tokens(text):
    # Comments and attributes carry nothing here
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    out = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f"unexpected text in the netlist: {gap.strip()[:60]!r}")
        out.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        fail("unexpected text at the end of the netlist")
    return out


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def parse_netlist(path):
    """Ports, vector widths and instances of a flat structural netlist"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    words = tokens(text)
    modules = [i for i, word in enumerate(words) if word == "module"]
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    i = modules[0] + 2
    ports = {}
    vectors = {}
    instances = {}
    declarations = {"input", "output", "inout", "wire"}
    while i < len(words) and words[i] != ";":
        i += 1
    i += 1
    while i < len(words):
        word = words[i]
        if word == "endmodule":
            break
        if word == "assign":
            fail("assign statements are not read: the netlist must be written without them")
        if word in declarations:
            kind = word
            j = i + 1
            bits = None
            if re.fullmatch(r"\[\d+:\d+\]", words[j]):
                high, low = (int(x) for x in words[j][1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
                j += 1
            while words[j] != ";":
                if words[j] != ",":
                    name = net_name(words[j])
                    if kind != "wire":
                        if bits is None:
                            ports[name] = kind
                        else:
                            for bit in bits:
                                ports[f"{name}[{bit}]"] = kind
                j += 1
            i = j + 1
            continue
        # An instance: MASTER NAME ( .PIN(NET), ... );
        master = word
        name = net_name(words[i + 1])
        if words[i + 2] != "(":
            fail(f"cannot read the instance after {master}")
        j = i + 3
        pins = {}
        while words[j] != ")":
            if words[j] == ",":
                j += 1
                continue
            if words[j] != ".":
                fail(f"instance {name}: expected a named connection")
            pin = words[j + 1]
            if words[j + 2] != "(":
                fail(f"instance {name}: expected ( after .{pin}")
            j += 3
            nets = []
            if words[j] == "{":
                j += 1
                while words[j] != "}":
                    if words[j] != ",":
                        nets.append(net_name(words[j]))
                    j += 1
                j += 1
            elif words[j] != ")":
                nets.append(net_name(words[j]))
                j += 1
            if words[j] != ")":
                fail(f"instance {name}: expected ) after .{pin}")
            j += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                # {msb, ..., lsb}
                for k, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - k}]"] = net
        if words[j + 1] != ";":
            fail(f"instance {name}: expected ;")
        instances[name] = (master, pins)
        i = j + 2
    return ports, instances


def pin_direction(directions, master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    pins = directions.get(master)
    if pins is None:
        fail(f"no LEF view of {master}")
    if pin in pins:
        return pins[pin]
    if base in pins:
        return pins[base]
    fail(f"{master} has no pin {pin} in its LEF view")


def sequential(master):
    return bool(re.match(r"(DFF|SDF|DLL|DHL|ICG|fakeregfile)", master))


def function_class(master):
    """The logic function of a kit cell: its master without drive and flavor"""
    m = re.fullmatch(r"([A-Za-z0-9]+?)x\d+(?:p\d+)?f?_ASAP7_75t_(?:R|L|SL)", master)
    if m:
        return m.group(1)
    m = re.fullmatch(r"(HB\d)xp\d+_ASAP7_75t_(?:R|L|SL)", master)
    if m:
        return "BUF"
    return master


def transparent(master):
    return function_class(master) in {"BUF"}


# Cells whose inputs all commute, and, for the others, pins that commute
# within their letter group (A1 A2 of an AO21, say). Layout's repair swaps
# such pins.
SYMMETRIC = re.compile(r"(AND|OR|NAND|NOR|XOR|XNOR)\d$|MAJ$")


def canonical(function, inputs):
    if SYMMETRIC.match(function):
        return ("all",) + tuple(sorted(signature for _, signature in inputs))
    groups = {}
    for pin, signature in inputs:
        groups.setdefault(re.sub(r"\d+$", "", pin), []).append(signature)
    return tuple((group, tuple(sorted(signatures))) for group, signatures in sorted(groups.items()))


class Signatures:
    """Structural signature of every net of a netlist: the function class and
    pin names of its driving cell over its inputs' signatures, down to
    register and macro output pins, ports and constants. Buffers are
    transparent, since layout adds and removes them."""

    def __init__(self, instances, driver, directions, ports):
        self.instances = instances
        self.driver = driver
        self.directions = directions
        self.ports = ports
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        # Iterative post-order walk, since cones run deep
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            key = self.leaf(current)
            if key is not None:
                self.memo[current] = key
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = sorted((p, n) for p, n in pins.items()
                            if pin_direction(self.directions, master, p) == "input")
            if not expanded:
                stack.append((current, True))
                for _, n in inputs:
                    if n not in self.memo:
                        stack.append((n, False))
                continue
            if transparent(master):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                self.memo[current] = hash((function_class(master), pin,
                                           canonical(function_class(master),
                                                     [(p, self.memo[n]) for p, n in inputs])))
        return self.memo[net]

    def leaf(self, net):
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-F]+", net):
            return hash(("const", net))
        if net not in self.driver:
            return hash(("port", net))
        name, pin = self.driver[net]
        master, _ = self.instances[name]
        if sequential(master):
            return hash(("reg", name, pin))
        return None


def read_liberty_functions(paths):
    """Output pin functions of the combinational cells, {master: {pin: expr}}"""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as channel:
                cell = None
                pin = None
                for line in channel:
                    m = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if m:
                        cell = m.group(1)
                        pin = None
                        continue
                    m = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if m:
                        pin = m.group(1)
                        continue
                    m = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if m and cell is not None and pin is not None:
                        functions.setdefault(cell, {})[pin] = m.group(1)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    if not functions:
        fail("no cell function read from the Liberty files")
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over pin values"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|]+", expression):
        fail(f"cannot read the function {text!r}")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return compile(expression, text, "eval")


class Simulation:
    """Values of every net under the same random patterns at the edges:
    register and macro output pins by instance and pin name, ports by name.
    Bit k of a value is the net's value in pattern k."""

    def __init__(self, instances, driver, directions, functions, patterns, seed):
        self.instances = instances
        self.driver = driver
        self.directions = directions
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.memo = {}
        self.compiled = {}

    def edge_value(self, key):
        import random
        return random.Random(f"{self.seed}:{key}").getrandbits(self.patterns)

    def value(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if re.fullmatch(r"\d+'[bhd][0-9a-fA-F]+", current):
                self.memo[current] = self.mask if current.split("'")[1][1:].strip("0") else 0
                continue
            if current not in self.driver:
                self.memo[current] = self.edge_value(("port", current))
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if sequential(master):
                self.memo[current] = self.edge_value(("reg", name, pin))
                continue
            inputs = {p: n for p, n in pins.items()
                      if pin_direction(self.directions, master, p) == "input"}
            if not expanded:
                stack.append((current, True))
                for n in inputs.values():
                    if n not in self.memo:
                        stack.append((n, False))
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"no function for {master}/{pin}")
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(self.compiled[key], {}, {"v": values}) & self.mask
        return self.memo[net]

    def lively(self, net):
        ones = bin(self.value(net)).count("1")
        return 0.1 * self.patterns < ones < 0.9 * self.patterns


class Proof:
    """Proves a match by value: the patched net and the frozen net as one
    miter over their cones down to the shared edges (register and macro
    output pins by instance and pin name, ports, constants), written as
    BLIF and decided by ABC's SAT solver. Only UNSATISFIABLE, that is no
    input on which the two nets differ, proves the match; a difference or
    an undecided run rejects it."""

    def __init__(self, sides, directions, functions, abc, workdir, conflicts):
        self.sides = sides          # {"p": (instances, driver), "f": (...)}
        self.directions = directions
        self.functions = functions
        self.abc = abc
        self.workdir = workdir
        self.conflicts = conflicts
        self.tables = {}
        self.runs = 0
        self.results = {}

    def table(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.tables:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"no function for {master}/{pin}")
            code = compile_function(function)
            rows = []
            for bits in range(1 << len(inputs)):
                values = {name: (-1 if bits >> (len(inputs) - 1 - k) & 1 else 0)
                          for k, name in enumerate(inputs)}
                if eval(code, {}, {"v": values}) & 1:
                    rows.append(format(bits, f"0{len(inputs)}b") if inputs else "")
            self.tables[key] = rows
        return self.tables[key]

    def cone(self, side, net, names, gates, edges):
        instances, driver = self.sides[side]
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in names:
                continue
            if re.fullmatch(r"\d+'[bhd][0-9a-fA-F]+", current):
                signal = f"n{len(names)}"
                names[(side, current)] = signal
                gates.append((signal, [], [""] if current.split("'")[1][1:].strip("0") else []))
                continue
            if current not in driver:
                key = ("port", current)
            else:
                name, pin = driver[current]
                master, pins = instances[name]
                key = ("reg", name, pin) if sequential(master) else None
            if key is not None:
                if key not in edges:
                    edges[key] = f"e{len(edges)}"
                names[(side, current)] = edges[key]
                continue
            inputs = sorted((p, n) for p, n in pins.items()
                            if pin_direction(self.directions, master, p) == "input")
            missing = [n for _, n in inputs if (side, n) not in names]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            signal = f"n{len(names)}"
            names[(side, current)] = signal
            gates.append((signal, [names[(side, n)] for _, n in inputs],
                          self.table(master, pin, [p for p, _ in inputs])))

    def equal(self, patched_net, frozen_net):
        key = (patched_net, frozen_net)
        if key in self.results:
            return self.results[key]
        names, gates, edges = {}, [], {}
        self.cone("p", patched_net, names, gates, edges)
        self.cone("f", frozen_net, names, gates, edges)
        lines = [".model miter", ".inputs " + " ".join(edges.values()) if edges else ".inputs",
                 ".outputs miter"]
        for signal, inputs, rows in gates:
            lines.append(".names " + " ".join(inputs + [signal]))
            lines.extend(f"{row} 1".strip() for row in rows)
        lines.append(f".names {names[('p', patched_net)]} {names[('f', frozen_net)]} miter")
        lines += ["10 1", "01 1", ".end"]
        path = os.path.join(self.workdir, "miter.blif")
        with open(path, "w") as channel:
            channel.write("\n".join(lines) + "\n")
        try:
            run = subprocess.run([self.abc, "-c", f"read_blif {path}; strash; sat -C {self.conflicts}"],
                                 capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"ABC did not run on {patched_net} and {frozen_net}: {error}")
        self.runs += 1
        verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", run.stdout, re.M)
        if run.returncode != 0 or len(verdicts) != 1:
            fail(f"ABC gave no verdict on {patched_net} and {frozen_net}: {run.stdout[-400:]}{run.stderr[-400:]}")
        self.results[key] = verdicts[0]
        return verdicts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--target", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", help="the frozen design's netlist, whose equal nets the cones reuse")
    parser.add_argument("--liberty", nargs="*", default=[],
                        help="Liberty files whose functions simulate both netlists, so that nets equal under random patterns are reused too")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--abc", default="yosys-abc",
                        help="ABC, whose SAT solver proves each match by value before the cone uses it")
    parser.add_argument("--conflicts", type=int, default=1000000,
                        help="conflict limit of each proof; an undecided proof rejects the match")
    args = parser.parse_args()

    directions = read_lef_directions(args.lefs)
    ports, instances = parse_netlist(args.netlist)

    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "output":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # A target is a net, or INSTANCE:PIN for the net on an input pin
    target_nets = {}
    for target in args.target:
        if ":" in target:
            name, pin = target.rsplit(":", 1)
            if name not in instances or pin not in instances[name][1]:
                fail(f"target {target}: no such instance pin")
            net = instances[name][1][pin]
        else:
            net = target
        if net not in driver:
            fail(f"target {target} (net {net}) has no driving cell")
        target_nets[target] = net

    # Nets of the frozen netlist by signature, for reuse
    reuse = {}
    patched_signatures = None
    if args.frozen:
        frozen_ports, frozen_instances = parse_netlist(args.frozen)
        frozen_driver = {}
        for name, (master, pins) in frozen_instances.items():
            for pin, net in pins.items():
                if pin_direction(directions, master, pin) == "output":
                    frozen_driver[net] = (name, pin)
        frozen_signatures = Signatures(frozen_instances, frozen_driver, directions, frozen_ports)
        for net, (name, pin) in frozen_driver.items():
            master = frozen_instances[name][0]
            if sequential(master) or transparent(master):
                continue
            reuse.setdefault(frozen_signatures.of(net), []).append(
                {"net": net, "instance": name, "pin": pin, "function": function_class(master)})
        patched_signatures = Signatures(instances, driver, directions, ports)
        simulated = {}
        if args.liberty:
            functions = read_liberty_functions(args.liberty)
            frozen_simulation = Simulation(frozen_instances, frozen_driver, directions, functions,
                                           args.patterns, "eco")
            for net, (name, pin) in frozen_driver.items():
                master = frozen_instances[name][0]
                if sequential(master):
                    continue
                if frozen_simulation.lively(net):
                    simulated.setdefault(frozen_simulation.value(net), []).append(
                        {"net": net, "instance": name, "pin": pin, "function": function_class(master)})
            patched_simulation = Simulation(instances, driver, directions, functions,
                                            args.patterns, "eco")
            workdir = tempfile.mkdtemp(prefix="eco_cone_")
            proof = Proof({"p": (instances, driver), "f": (frozen_instances, frozen_driver)},
                          directions, functions, args.abc, workdir, args.conflicts)
    rejected = {}
    refuted = []

    cone = set()
    edges = {}
    stack = list(target_nets.values())
    seen = set()
    targets = set(target_nets.values())
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if patched_signatures is not None and net not in targets and net in driver \
                and not sequential(instances[driver[net][0]][0]):
            found = reuse.get(patched_signatures.of(net))
            if found:
                edges[net] = {"kind": "net", "by": "structure", "frozen": found}
                continue
            if simulated and patched_simulation.lively(net):
                found = simulated.get(patched_simulation.value(net))
                if found:
                    # Equal values under random patterns only nominate a
                    # match; each frozen net is used only once proved equal
                    proved = []
                    for candidate in found:
                        verdict = proof.equal(net, candidate["net"])
                        rejected[verdict] = rejected.get(verdict, 0) + (verdict != "UNSATISFIABLE")
                        if verdict == "UNSATISFIABLE":
                            proved.append(candidate)
                        else:
                            refuted.append(f"{net} {candidate['net']} {verdict}")
                    if proved:
                        edges[net] = {"kind": "net", "by": "simulation, proved", "frozen": proved}
                        continue
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-F]+", net):
            edges[net] = {"kind": "constant", "value": int(net.split("'")[1][1:], 16 if "'h" in net else 2 if "'b" in net else 10)}
            continue
        if net not in driver:
            if ports.get(net) == "input":
                edges[net] = {"kind": "port", "port": net}
                continue
            fail(f"net {net} in a cone has no driver")
        name, pin = driver[net]
        master, pins = instances[name]
        if sequential(master):
            edges[net] = {"kind": "pin", "instance": name, "pin": pin, "master": master}
            continue
        cone.add(name)
        for other_pin, other_net in pins.items():
            if pin_direction(directions, master, other_pin) == "input":
                stack.append(other_net)

    # Endpoints of each target: the input pins its net reaches, through
    # buffers, in the resynthesized netlist
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "input":
                loads.setdefault(net, []).append((name, pin))

    def endpoints(net):
        found = []
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if transparent(master):
                for other_pin, other_net in pins.items():
                    if pin_direction(directions, master, other_pin) == "output":
                        found.extend(endpoints(other_net))
            else:
                found.append(f"{name}:{pin}")
        if ports.get(net) == "output":
            found.append(f"port:{net}")
        return found

    target_loads = {target: sorted(endpoints(net)) for target, net in target_nets.items()}

    cells = []
    for name in sorted(cone):
        master, pins = instances[name]
        cells.append({"name": name, "master": master,
                      "pins": {pin: net for pin, net in sorted(pins.items())},
                      "outputs": sorted(p for p in pins if pin_direction(directions, master, p) == "output")})
    result = {
        "netlist": args.netlist,
        "targets": target_nets,
        "target_loads": target_loads,
        "cells": cells,
        "edges": {net: edges[net] for net in sorted(edges)},
        "refuted": refuted,
    }
    with open(args.out, "w") as channel:
        json.dump(result, channel, indent=1)
    kinds = {}
    for edge in edges.values():
        kinds[edge["kind"]] = kinds.get(edge["kind"], 0) + 1
    print(f"eco_cone: {len(args.target)} targets, {len(cells)} cone cells, "
          f"{len(edges)} edge nets ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}); "
          f"matches by value refuted: {len(refuted)} "
          f"({', '.join(f'{k} {v}' for k, v in sorted(rejected.items()) if v) or 'none'})")


if __name__ == "__main__":
    main()
