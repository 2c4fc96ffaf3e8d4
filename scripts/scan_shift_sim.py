#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_PORT = re.compile(r"^(ring_)?clk(_div\d+)?$")


# NETLIST
def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = []
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
            continue
        current.append(char)
    return statements


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return re.sub(r"\s+", "", token)


def split_bits(expression, width):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part, None))
        return bits
    if width and width > 1 and re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        return ["%s[%d]" % (expression, bit) for bit in range(width - 1, -1, -1)]
    return [net_name(expression)]


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def parse_connections(body):
    connections = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        escaped = False
        while depth:
            char = body[index]
            if escaped:
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        connections[match.group(1)] = body[match.end():index - 1].strip()
        position = index
    return connections


def parse_netlist(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in split_statements(open(path).read()):
            if not statement:
                continue
            while statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head == "module":
                name = statement.split()[1].split("(")[0]
                module = {"name": name, "ports": {}, "order": [], "instances": []}
                modules[name] = module
                continue
            if module is None:
                continue
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                high = int(match.group(3)) if match.group(2) else None
                low = int(match.group(4)) if match.group(2) else None
                for name in match.group(5).split(","):
                    name = net_name(name)
                    module["ports"][name] = (match.group(1), high, low)
                    module["order"].append(name)
                continue
            if head in ("wire", "assign", "supply0", "supply1"):
                if head == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module["instances"].append({"cell": "assign", "name": "assign " + net_name(left),
                                                "pins": {"A": right.strip(), "Y": left.strip()}})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match:
                module["instances"].append({"cell": match.group(1), "name": net_name(match.group(2)),
                                            "pins": parse_connections(match.group(3))})
    return modules


def port_width(port):
    direction, high, low = port
    return 1 if high is None else abs(high - low) + 1


def port_bits(name, port):
    direction, high, low = port
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


# CONNECTIVITY
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.outputs = {}
        for name, module in modules.items():
            loads = {}
            for instance in module["instances"]:
                nets = {}
                child = modules.get(instance["cell"])
                for pin, expression in instance["pins"].items():
                    if child and pin in child["ports"]:
                        port = child["ports"][pin]
                        bits = split_bits(expression, port_width(port))
                        for bit_name, net in zip(port_bits(pin, port), bits):
                            nets[bit_name] = net
                            if port[0] == "input":
                                loads.setdefault(net, []).append((instance, bit_name))
                    else:
                        for net in split_bits(expression, None):
                            nets[pin] = net
                            if pin not in CELL_OUTPUTS:
                                loads.setdefault(net, []).append((instance, pin))
                instance["nets"] = nets
            self.loads[name] = loads

    def output_ports(self, module):
        if module not in self.outputs:
            self.outputs[module] = set()
            for name, port in self.modules[module]["ports"].items():
                if port[0] == "output":
                    self.outputs[module].update(port_bits(name, port))
        return self.outputs[module]

    def reach(self, module, net, stack):
        """Scan inputs and top ports the net reaches through buffers, inverters and
        hierarchy, as (kind, module, instance, stack, inversions)."""
        found = []
        pending = [(module, net, stack, 0)]
        seen = set()
        while pending:
            module, net, stack, inversions = pending.pop()
            key = (module, net, tuple(name for name, _ in stack))
            if key in seen:
                continue
            seen.add(key)
            if net in self.output_ports(module):
                if stack:
                    parent, instance = stack[-1]
                    outer = instance["nets"].get(net)
                    if outer:
                        pending.append((parent, outer, stack[:-1], inversions))
                else:
                    found.append(("port", module, net, stack, inversions))
            for instance, pin in self.loads[module].get(net, []):
                cell = instance["cell"]
                if cell in self.modules:
                    pending.append((cell, pin, stack + [(module, instance)], inversions))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", module, instance, stack, inversions))
                elif cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
                    output = instance["nets"].get("Y")
                    if output:
                        pending.append((module, output, stack, inversions + (1 if INVERTER.match(cell) else 0)))
        return found

    def scan_flops(self, module=None, prefix=""):
        module = module or self.top
        flops = []
        for instance in self.modules[module]["instances"]:
            if instance["cell"] in self.modules:
                flops.extend(self.scan_flops(instance["cell"], prefix + instance["name"] + "/"))
            elif SCAN_FLOP.match(instance["cell"]):
                flops.append(prefix + instance["name"])
        return flops


def path_of(stack, instance):
    return "".join(entry[1]["name"] + "/" for entry in stack) + instance["name"]


def trace(design, in_port, out_port, chain):
    """The chain from scan input bit to its end: flops in order, the end reached, forks,
    and the inverters passed besides the flops."""
    flops = []
    forks = []
    inverters = 0
    own = True
    seen = set()
    module, net, stack = design.top, "%s[%d]" % (in_port, chain), []
    end = "no net"
    while True:
        found = design.reach(module, net, stack)
        scan_inputs = [entry for entry in found if entry[0] == "flop"]
        ports = [entry for entry in found if entry[0] == "port"]
        if len(scan_inputs) > 1:
            forks.append(net)
        if not scan_inputs:
            if ports:
                end = ports[0][2]
                inverters += ports[0][4]
            else:
                end = "dangling at %s" % net
            break
        kind, module, instance, stack, inversions = scan_inputs[0]
        name = path_of(stack, instance)
        if name in seen:
            end = "loop at %s" % name
            break
        seen.add(name)
        flops.append(name)
        own = own and not stack
        inverters += inversions
        net = instance["nets"].get("QN")
        if net is None:
            end = "no QN net at %s" % name
            break
    return {"chain": chain, "flops": flops, "end": end, "forks": forks, "inverters": inverters, "own": own}


# DAMAGE
# Bad inputs for the check itself, made on the text of the design's netlist,
# in the first three chains of over 200 flops that lie wholly in it: the
# lane's 0 to 2, the top's 32 to 34. The enable damage leaves the trace
# intact, so only the simulation sees it.
def damage(path, kind, design, in_port):
    text = open(path).read()
    width = port_width(design.modules[design.top]["ports"][in_port])
    traces = [trace(design, in_port, None, chain) for chain in range(width)]
    own = [chain for chain in traces if chain["own"] and len(chain["flops"]) > 200][:3]
    if len(own) < 3:
        raise SystemExit("scan_shift_sim: fewer than three chains of the design's own flops to damage")
    numbers = [chain["chain"] for chain in own]
    chains = [chain["flops"] for chain in own]

    def pattern(victim, pin):
        return re.compile(r"(\s%s\s*\([^;]*?\.%s\()([^)]*)(\))" % (re.escape(escape(victim)), pin), re.S)

    def pin_net(victim, pin):
        return pattern(victim, pin).search(text).group(2)

    def set_pin(victim, pin, net):
        nonlocal text
        text, count = pattern(victim, pin).subn(lambda match: match.group(1) + net + match.group(3), text)
        if count != 1:
            raise SystemExit("scan_shift_sim: %s pin %s found %d times" % (victim, pin, count))

    if kind == "cut":
        victim = chains[0][len(chains[0]) // 2]
        set_pin(victim, "SI", "1'b0")
        note = "SI of %s (chain %d, flop %d) tied low" % (victim, numbers[0], len(chains[0]) // 2 + 1)
    elif kind == "swap":
        first, second = chains[0][10], chains[1][200]
        first_net, second_net = pin_net(first, "SI"), pin_net(second, "SI")
        set_pin(first, "SI", second_net)
        set_pin(second, "SI", first_net)
        note = "SI nets of %s (chain %d, flop 11) and %s (chain %d, flop 201) swapped" % (
            first, numbers[0], second, numbers[1])
    else:
        victim = chains[2][len(chains[2]) // 2]
        set_pin(victim, "SE", "1'b0")
        note = "SE of %s (chain %d, flop %d) tied low" % (victim, numbers[2], len(chains[2]) // 2 + 1)
    open(path, "w").write(text)
    return note


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# BENCH FILES
def write_bench(design, chains, include_dir):
    top = design.modules[design.top]
    lines = []
    for name in top["order"]:
        direction, high, low = top["ports"][name]
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name == "scan_en":
            value = "1'b1"
        elif name == "test_mode":
            value = "1'b1"
        elif direction == "output":
            value = ""
        elif CLOCK_PORT.match(name):
            value = "clk"
        elif name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append("    .%s(%s)" % (name, value))
    with open("%s/scan_shift_dut.svh" % include_dir, "w") as out:
        out.write("  %s dut (\n%s\n  );\n" % (design.top, ",\n".join(lines)))

    with open("%s/scan_shift_chains.svh" % include_dir, "w") as out:
        out.write("  localparam int CHAINS = %d;\n" % len(chains))
        out.write("  localparam int LONGEST = %d;\n\n" % max(len(chain["flops"]) for chain in chains))
        for function, value in (("chain_length", lambda chain: len(chain["flops"])),
                                ("chain_inverts", lambda chain: (len(chain["flops"]) + chain["inverters"]) % 2)):
            out.write("  function automatic int %s(input int chain);\n    case (chain)\n" % function)
            for chain in chains:
                out.write("      %d: return %d;\n" % (chain["chain"], value(chain)))
            out.write("      default: return -1;\n    endcase\n  endfunction\n\n")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--include-dir", required=True)
    parser.add_argument("--balanced", action="append", default=[],
                        help="FIRST:LAST, chains whose lengths may differ by one at most")
    parser.add_argument("--damage", choices=["cut", "swap", "enable"])
    args = parser.parse_args()

    modules = parse_netlist(args.netlists)
    if args.top not in modules:
        raise SystemExit("scan_shift_sim: no module %s in the netlist" % args.top)
    design = Design(modules, args.top)
    if args.damage:
        note = damage(args.netlists[0], args.damage, design, "scan_in")
        print("scan_shift: damaged netlist, %s" % note)
        modules = parse_netlist(args.netlists)
        design = Design(modules, args.top)

    ports = modules[args.top]["ports"]
    chains = [trace(design, "scan_in", "scan_out", chain) for chain in range(port_width(ports["scan_in"]))]
    all_flops = design.scan_flops()

    misses = []
    on_chain = {}
    for chain in chains:
        for flop in chain["flops"]:
            on_chain[flop] = on_chain.get(flop, 0) + 1
        own = "scan_out[%d]" % chain["chain"]
        print("scan_shift: chain %d traced, %d flops, %d inverters between, ends at %s%s" % (
            chain["chain"], len(chain["flops"]), chain["inverters"], chain["end"],
            ", forks at %s" % " ".join(chain["forks"][:3]) if chain["forks"] else ""))
        if chain["end"] != own or chain["forks"]:
            misses.append("chain %d does not run cleanly to %s" % (chain["chain"], own))
    twice = [flop for flop, count in on_chain.items() if count > 1]
    missing = [flop for flop in all_flops if flop not in on_chain]
    print("scan_shift: %d scan flops, %d on chains, %d on two, %d on none" % (
        len(all_flops), len(on_chain), len(twice), len(missing)))
    if twice or missing:
        misses.append("%d flops on two chains, %d on none (%s)" % (len(twice), len(missing), " ".join(missing[:3])))
    for group in args.balanced:
        first, last = (int(value) for value in group.split(":"))
        lengths = [len(chain["flops"]) for chain in chains[first:last + 1]]
        if max(lengths) - min(lengths) > 1:
            misses.append("chains %d to %d are not balanced: %s" % (first, last, ", ".join(map(str, lengths))))

    write_bench(design, chains, args.include_dir)
    with open("%s/chains.json" % args.include_dir, "w") as out:
        json.dump(chains, out, indent=1)
    for miss in misses:
        print("scan_shift: trace: %s" % miss)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
