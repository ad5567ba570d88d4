#!/bin/sh
# Four-state reset check of the joined netlist

port_results=${PCE_PORT_RESULTS:-build/flow/pce_port/results/ihp-sg13g2/pce_port/base}
top_results=${PCE_TOP_RESULTS:-build/flow/pce_top/results/ihp-sg13g2/pce_top/base}
stage=${XCHECK_STAGE:-3_place}
out=${XCHECK_OUT:-build/xcheck}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
    echo "xcheck: $1"
    echo "XCHECK FAIL"
    exit 1
}

# Find the netlists and models
for file in "$top_results/$stage.v" "$port_results/$stage.v" "$cells/sg13g2_stdcell.v" \
        "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
    [ -f "$file" ] || fail "missing $file"
done
for file in "$top_results/$stage.v" "$port_results/$stage.v"; do
    echo "xcheck: netlist $file ($(date -r "$file" '+%Y-%m-%d %H:%M'))"
done
rm -rf "$out"
mkdir -p "$out"

# Join the levels with a delay on every flop output
# Icarus orders the events of one time step freely, so a flop behind a clock
# gate can take the value that an ungated flop launched on the same edge. A
# 0.1 ns delay on the flop outputs keeps the two apart.
echo "xcheck: joining the top and the partition netlists"
python3 - "$out" "$cells/sg13g2_stdcell.v" "$top_results/$stage.v" "$port_results/$stage.v" <<'EOF' || fail "netlist preparation failed"
import re
import sys

out, kit, top, port = sys.argv[1:5]

# Find the kit's flops and latches
sequential = {}
for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", open(kit).read(), re.S):
    name, header, body = match.groups()
    if not re.search(r"\bihp_(dff|latch)\w*\s", body) or "GCLK" in header:
        continue
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        for pin in names.split(","):
            directions[pin.strip()] = kind
    sequential[name] = [(pin.strip(), directions[pin.strip()]) for pin in header.split(",")]

# Rename the flops of both netlists
cell_line = re.compile(r"^(\s*)(sg13g2_\w+)(?=\s)", re.M)
used = set()

def rename(match):
    if match.group(2) not in sequential:
        return match.group(0)
    used.add(match.group(2))
    return match.group(1) + "delayed_" + match.group(2)

text = {}
for level, path in (("top", top), ("port", port)):
    text[level] = cell_line.sub(rename, open(path).read())
if not re.search(r"^\s*module\s+pce_port\b", text["port"], re.M):
    sys.exit("the partition netlist has no module pce_port")
instances = re.findall(r"^\s*pce_port\s+(\S+)", text["top"], re.M)
print("xcheck: top places pce_port as %s" % " ".join(instances))
if len(instances) != 4:
    sys.exit("the top places %d partitions, not 4" % len(instances))
with open(out + "/netlist.v", "w") as joined:
    joined.write(text["top"] + "\n" + text["port"])

# Write the wrappers
with open(out + "/delayed_cells.v", "w") as wrappers:
    wrappers.write("`timescale 1ns/10ps\n")
    for name in sorted(used):
        pins = sequential[name]
        wrappers.write("module delayed_%s (%s);\n" % (name, ", ".join(pin for pin, _ in pins)))
        for pin, kind in pins:
            wrappers.write("    %s %s;\n" % (kind, pin))
        for pin, kind in pins:
            if kind == "output":
                wrappers.write("    wire raw_%s;\n    assign #0.1 %s = raw_%s;\n" % (pin, pin, pin))
        connections = ", ".join(".%s(%s%s)" % (pin, "raw_" if kind == "output" else "", pin) for pin, kind in pins)
        wrappers.write("    %s model (%s);\nendmodule\n\n" % (name, connections))
print("xcheck: delayed outputs on %s" % " ".join(sorted(used)))
EOF

# Build the simulation
echo "xcheck: building"
if ! iverilog -g2012 -o "$out/sim" -DFUNCTIONAL -s pce_xcheck_tb \
        tb/pce_xcheck_tb.v "$out/delayed_cells.v" "$out/netlist.v" \
        "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
    grep -v -i "sorry: ifnone" "$out/build.log" | head -20
    fail "build failed, see $out/build.log"
fi

# Run it
echo "xcheck: running"
vvp -n "$out/sim" | tee "$out/log"
echo "xcheck: $(($(date +%s) - start)) s"
if ! grep -q "^XCHECK PASS" "$out/log"; then
    grep -q "^XCHECK FAIL" "$out/log" || echo "XCHECK FAIL: the simulation ended without a verdict"
    exit 1
fi
