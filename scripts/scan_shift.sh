#!/bin/sh
# Scan shift and capture check of the stitched netlists

port_results=${PCE_PORT_RESULTS:-build/flow/pce_port/results/ihp-sg13g2/pce_port/base}
top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
stage=${SCAN_SHIFT_STAGE:-3_place}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
    echo "scan: $1"
    echo "SCAN FAIL"
    exit 1
}

# Find the netlists and the models
for file in "$port_results/$stage.v" "$top_results/$stage.v" "$cells/sg13g2_stdcell.v" \
        "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
    [ -f "$file" ] || fail "missing $file"
done
for file in "$port_results/$stage.v" "$top_results/$stage.v"; do
    echo "scan: netlist $file ($(date -r "$file" '+%Y-%m-%d %H:%M'))"
done
rm -rf "$out"
mkdir -p "$out/port" "$out/top"

# Trace the chains and prepare the netlists
# Icarus orders the events of one time step freely, so a flop behind a clock
# gate can take the bit that its predecessor launched on the same edge. A
# 0.1 ns delay on the flop outputs keeps the two apart. Each flop wrapper also
# reports its reset pin while the testbench watches.
python3 - "$out" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$port_results" "$top_results" "$stage" <<'EOF'
import os
import re
import sys

out, kit, sram, port_results, top_results, stage = sys.argv[1:7]

# Read the pin directions of the kit's cells and the SRAM
def module_pins(text):
    pins = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.groups()
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
            for pin in names.split(","):
                directions[pin.strip()] = kind
        pins[name] = ([pin.strip() for pin in header.split(",")], directions, body)
    return pins

library = module_pins(open(kit).read())
library.update(module_pins(open(sram).read()))

# Read the structural Verilog that OpenROAD writes
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    return text.replace(" ", "")

class Netlist:
    def __init__(self, path):
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
        match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not match:
            sys.exit("no module in %s" % path)
        self.name, _, body = match.groups()
        self.ports = {}
        self.widths = {}
        self.alias = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = net_name(name)
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                for left, right in zip(self.expand(assign.group(1)), self.expand(assign.group(2))):
                    self.join(left, right)
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                cell, name, connections = instance.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                    pins[pin] = self.expand(expression)
                self.instances[net_name(name)] = (cell, pins)

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.alias[first] = second

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # One net name for each bit, the most significant bit first
    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in re.findall(r"\\\S+\s*(?:\[[^]]*\])?|[^,{}\s]+(?:\s*\[[^]]*\])?", expression[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.match(r"(\d+)'([bhd])([0-9a-fA-F_]+)$", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return ["const%d" % (value >> index & 1) for index in range(width - 1, -1, -1)]
        name = net_name(expression)
        part = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
        if part:
            base, high, low = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (base, index) for index in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    # Pair each pin bit with its net, with the partition's buses split into bits
    def pin_nets(self, cell, pins):
        for pin, bits in pins.items():
            if len(bits) == 1 and not (cell in partitions and pin in partitions[cell].widths):
                yield pin, self.root(bits[0])
            else:
                high, low = partitions[cell].widths[pin] if cell in partitions else (len(bits) - 1, 0)
                step = -1 if high >= low else 1
                for index, bit in zip(range(high, low + step, step), bits):
                    yield "%s[%d]" % (pin, index), self.root(bit)

    def direction(self, cell, pin):
        if cell in partitions:
            return partitions[cell].ports.get(pin.split("[")[0], "input")
        if cell in library:
            return library[cell][1].get(pin.split("[")[0], "input")
        return "input"

    def connect(self):
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for name, (cell, pins) in self.instances.items():
            self.pins[name] = dict(self.pin_nets(cell, pins))
            for pin, net in self.pins[name].items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

partitions = {}
port = Netlist(os.path.join(port_results, stage + ".v"))
partitions[port.name] = port
port.connect()
top = Netlist(os.path.join(top_results, stage + ".v"))
top.connect()

def scan_flop(cell):
    return cell in library and "SCD" in library[cell][0] and "SCE" in library[cell][0]

def plain_flop(cell):
    return cell in library and re.search(r"\bihp_dff\w*\s", library[cell][2]) and not scan_flop(cell)

def buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)\w*$", cell) is not None

# The net in front of any buffers that drive this one
def source(netlist, net):
    while net in netlist.driver and buffer(netlist.instances[netlist.driver[net][0]][0]):
        net = netlist.pins[netlist.driver[net][0]]["A"]
    return net

# Follow buffers from a net to the scan inputs and scan outputs that it reaches
def reached(netlist, net, chains):
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index in range(chains):
            if net == netlist.root("scan_out[%d]" % index):
                found.append(("out", index))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name][0]
            if scan_flop(cell) and pin == "SCD":
                found.append(("flop", name))
            elif cell in partitions and pin.startswith("scan_in["):
                found.append(("port", name, int(pin[8:-1])))
            elif buffer(cell) and pin == "A":
                stack.append(netlist.pins[name]["X"])
            elif scan_out_gate(netlist, name, pin):
                stack.append(netlist.pins[name]["X"])
    return found

# The AND gate in front of a scan_out passes the chain when its other input
# comes from scan_mode
def scan_out_gate(netlist, name, pin):
    cell = netlist.instances[name][0]
    if not (cell.startswith("sg13g2_and2") and name.startswith("scan_out_gate") and pin in ("A", "B")):
        return False
    other = netlist.pins[name]["B" if pin == "A" else "A"]
    return source(netlist, other) == netlist.root("scan_mode")

def trace(netlist, chains, inner):
    results = {}
    on_chain = set()
    for index in range(chains):
        net = netlist.root("scan_in[%d]" % index)
        length = 0
        error = None
        while error is None:
            ends = reached(netlist, net, chains)
            if not ends:
                origin = source(netlist, netlist.root("scan_out[%d]" % index))
                driver = netlist.driver.get(origin)
                tied = driver and netlist.instances[driver[0]][0].startswith("sg13g2_tie")
                if length == 0 and (tied or origin.startswith("const")):
                    error = "not stitched, scan_out[%d] is tied" % index
                elif length == 0:
                    error = "scan_in[%d] reaches no scan flop" % index
                else:
                    error = "ends after %d flops at net %s, which reaches no scan input" % (length, net)
            elif len(ends) > 1:
                error = "forks after %d flops at net %s into %s" % (length, net, ends[:4])
            elif ends[0][0] == "out":
                if ends[0][1] != index:
                    error = "comes out on scan_out[%d]" % ends[0][1]
                elif length == 0:
                    error = "has no flops"
                break
            elif ends[0][0] == "flop":
                flop = ends[0][1]
                if flop in on_chain:
                    error = "runs into %s a second time" % flop
                    break
                on_chain.add(flop)
                length += 1
                net = netlist.pins[flop]["Q"]
            else:
                _, name, inner_index = ends[0]
                if (name, inner_index) in on_chain:
                    error = "enters %s chain %d a second time" % (name, inner_index)
                    break
                on_chain.add((name, inner_index))
                inner_length, inner_error = inner[inner_index]
                if inner_error:
                    error = "runs through %s chain %d, which %s" % (name, inner_index, inner_error)
                    break
                length += inner_length
                net = netlist.pins[name]["scan_out[%d]" % inner_index]
        results[index] = (length, error)
    return results, on_chain

# Check the flops, scan enables and chains of each level
problems = []
traced = {}
places = sorted(name for name, (cell, _) in top.instances.items() if cell in partitions)
print("scan: top places %s as %s" % (port.name, " ".join(places)))
if len(places) != 4:
    problems.append("top: %d partitions placed, not 4" % len(places))
for level, netlist, chains in (("port", port, 4), ("top", top, 20)):
    inner = traced.get("port")
    flops = [name for name, (cell, _) in netlist.instances.items() if scan_flop(cell)]
    plain = [name for name, (cell, _) in netlist.instances.items() if plain_flop(cell)]
    results, on_chain = trace(netlist, chains, inner)
    traced[level] = results
    if all(error and error.startswith("not stitched") for _, error in results.values()):
        print("scan: %s: the flow has not stitched the chains" % level)
        sys.exit(3)
    enable = netlist.root("scan_en")
    loose = []
    for name in flops:
        if source(netlist, netlist.pins[name].get("SCE")) != enable:
            loose.append(name)
    missed = [name for name in flops if name not in on_chain]
    print("scan: %s: %d scan flops, %d on chains, %d other flops" % (level, len(flops), len(on_chain & set(flops)), len(plain)))
    for label, names in (("flops that are not scan flops", plain), ("scan flops on no chain", missed),
                         ("scan flops whose SCE is not scan_en", loose)):
        if names:
            problems.append("%s: %d %s, such as %s" % (level, len(names), label, " ".join(names[:3])))
    if level == "top":
        unused = ["%s chain %d" % (name, index) for name in places for index in range(4) if (name, index) not in on_chain]
        if unused:
            problems.append("top: partition chains on no top chain: %s" % " ".join(unused))
    for index, (length, error) in sorted(results.items()):
        if error:
            problems.append("%s chain %d %s" % (level, index, error))
            print("scan: %s chain %d: trace %s" % (level, index, error))
        else:
            print("scan: %s chain %d: trace %d flops" % (level, index, length))

# Compare with the flow's own record of the chains
for level, results in (("port", port_results), ("top", top_results)):
    report = os.path.join(re.sub(r"(^|/)results(/|$)", r"\1reports\2", results), "scan_chains.txt")
    if not os.path.exists(report):
        print("scan: %s: no flow report %s to compare" % (level, report))
        continue
    agreed = 0
    for line in open(report):
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain":
            continue
        index, length = int(fields[1]), int(fields[3])
        found, error = traced[level].get(index, (0, "is not in the netlist"))
        if error:
            problems.append("%s chain %d: flow report says %d flops, the netlist chain %s" % (level, index, length, error))
        elif found != length:
            problems.append("%s chain %d: flow report says %d flops, the netlist has %d" % (level, index, length, found))
        else:
            agreed += 1
    print("scan: %s: the trace agrees with %s on %d chains" % (level, report, agreed))

# Write the testbench inputs
for level, chains in (("port", 4), ("top", 20)):
    results = traced[level]
    known = [length for length, error in results.values() if not error]
    flops = sum(1 for cell, _ in (port if level == "port" else top).instances.values() if scan_flop(cell))
    if level == "top":
        flops += 4 * sum(1 for cell, _ in port.instances.values() if scan_flop(cell))
    limit = max(known + [2 * flops // chains])
    with open(os.path.join(out, level, "chains.vh"), "w") as include:
        for index in range(chains):
            length, error = results[index]
            include.write("traced[%d] = %d;\n" % (index, -1 if error else length))
        include.write("shift_limit = %d;\n" % limit)

with open(os.path.join(out, "problems.txt"), "w") as record:
    for problem in problems:
        record.write(problem + "\n")

# Rename the flops and write their wrappers
sequential = {}
for name, (header, directions, body) in library.items():
    if name.startswith("sg13g2_") and re.search(r"\bihp_(dff|latch)\w*\s", body) and "GCLK" not in header:
        sequential[name] = [(pin, directions[pin]) for pin in header]
cell_line = re.compile(r"^(\s*)(sg13g2_\w+)(?=\s)", re.M)
used = set()

def rename(match):
    if match.group(2) not in sequential:
        return match.group(0)
    used.add(match.group(2))
    return match.group(1) + "delayed_" + match.group(2)

port_text = cell_line.sub(rename, open(os.path.join(port_results, stage + ".v")).read())
top_text = cell_line.sub(rename, open(os.path.join(top_results, stage + ".v")).read())
open(os.path.join(out, "port", "netlist.v"), "w").write(port_text)
open(os.path.join(out, "top", "netlist.v"), "w").write(top_text + "\n" + port_text)

with open(os.path.join(out, "delayed_cells.v"), "w") as wrappers:
    wrappers.write("`timescale 1ns/10ps\n")
    for name in sorted(used):
        pins = sequential[name]
        wrappers.write("module delayed_%s (%s);\n" % (name, ", ".join(pin for pin, _ in pins)))
        for pin, kind in pins:
            wrappers.write("    %s %s;\n" % (kind, pin))
        for pin, kind in pins:
            if kind == "output":
                wrappers.write("    wire raw_%s;\n    assign #0.1 %s = raw_%s;\n" % (pin, pin, pin))
        # Check the level once the watch has started at 1 ns, then every change
        # Icarus takes minutes to build a sensitivity list that names the testbench.
        for pin in ("RESET_B", "SET_B"):
            if (pin, "input") in pins:
                for event in ("initial #2", "always @(%s)" % pin):
                    wrappers.write("    %s\n" % event)
                    wrappers.write("        if (pce_scan_shift_tb.watch_resets && %s !== 1'b1) begin\n" % pin)
                    wrappers.write("            pce_scan_shift_tb.reset_events = pce_scan_shift_tb.reset_events + 1;\n")
                    wrappers.write("            if (pce_scan_shift_tb.reset_events <= 5)\n")
                    wrappers.write("                $display(\"scan: %s of %%m is %%b at %%0.2f ns\", %s, $realtime);\n" % (pin, pin))
                    wrappers.write("        end\n")
        connections = ", ".join(".%s(%s%s)" % (pin, "raw_" if kind == "output" else "", pin) for pin, kind in pins)
        wrappers.write("    %s model (%s);\nendmodule\n\n" % (name, connections))
EOF
case $? in
    0) ;;
    3) fail "the flow has not stitched the scan chains yet" ;;
    *) fail "netlist tracing failed" ;;
esac

# Simulate each level
for level in port top; do
    echo "scan: building the $level level"
    define=
    [ $level = port ] && define=-DPCE_SCAN_PORT
    if ! iverilog -g2012 -o "$out/$level/sim" -DFUNCTIONAL $define -I "$out/$level" -s pce_scan_shift_tb \
            tb/pce_scan_shift_tb.v "$out/delayed_cells.v" "$out/$level/netlist.v" \
            "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/$level/build.log" 2>&1; then
        grep -v -i "sorry: ifnone" "$out/$level/build.log" | head -20
        fail "build of the $level level failed, see $out/$level/build.log"
    fi
    echo "scan: running the $level level"
    level_start=$(date +%s)
    vvp -n "$out/$level/sim" | tee "$out/$level/log"
    echo "scan: $level level $(($(date +%s) - level_start)) s"
done

# Decide the verdict
verdict=PASS
for level in port top; do
    grep -q "^SCAN LEVEL PASS" "$out/$level/log" || verdict=FAIL
done
if [ -s "$out/problems.txt" ]; then
    sed 's/^/scan: /' "$out/problems.txt"
    verdict=FAIL
fi
echo "scan: $(($(date +%s) - start)) s"
echo "SCAN $verdict"
[ $verdict = PASS ]
