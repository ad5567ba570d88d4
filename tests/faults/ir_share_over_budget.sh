# deliberate test bug: the partition's sign-off report gives a drop of 2% on VDD
# Run from the project root with sh. The IR share check must fail on it, and pass the same reports within budget.

bad=${FAULT_OUT:-build/faults}/ir_share_over_budget
mkdir -p "$bad/good/pce_port" "$bad/good/pce_top" "$bad/over/pce_port" "$bad/missing/pce_port"

# Write sign-off reports with the drops of the ir check
report() {
    python3 - "$@" <<'PY'
import json
import sys

path, name, *drops = sys.argv[1:]
items = []
for pair in drops:
    net, value = pair.split("=")
    items.append({"name": f"drop/{net}", "status": "pass" if float(value) <= 1.5 else "fail",
                  "text": f"{float(value):.5g} % (at most 1.5), {float(value) * 10.8:.3g} mV at u_cell (10, 20)"})
check = {"status": "pass" if all(item["status"] == "pass" for item in items) else "fail", "items": items,
         "figures": {"ir_drop_pct": {"value": max([float(pair.split("=")[1]) for pair in drops] or [0]),
                                     "recorded": True, "scale": None}} if items else {}, "notes": []}
json.dump({"name": name, "verdict": "FAIL", "checks": {"ir": check}}, open(path, "w"), indent=1)
PY
}
report "$bad/good/pce_port/report.json" pce_port VDD=1.1 VSS=0.9
report "$bad/good/pce_top/report.json" pce_top VDD=1.3 VSS=1.2
report "$bad/over/pce_port/report.json" pce_port VDD=2.0 VSS=0.9
report "$bad/missing/pce_port/report.json" pce_port

# Run the check on each pair
status=0
for case in good over missing; do
    echo "fault: reports $case"
    python3 scripts/ir_share.py "$bad/$case/pce_port/report.json" "$bad/good/pce_top/report.json" > "$bad/$case.log"
    cat "$bad/$case.log"
done
if ! grep -qx 'IR SHARE PASS' "$bad/good.log"; then
    echo "fault: the IR share check fails reports within budget"
    status=1
fi
for case in over missing; do
    if grep -qx 'IR SHARE FAIL' "$bad/$case.log"; then
        echo "fault: the IR share check caught the $case drop"
    else
        echo "fault: the IR share check missed the $case drop"
        status=1
    fi
done
exit $status
