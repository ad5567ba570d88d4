#!/usr/bin/env python3
"""File lists for the flow."""
import glob
import json
import os
import re
import sys

root, level = sys.argv[1], sys.argv[2]
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.M)


def listed(name):
    path = os.path.join(root, "designs", name + ".json")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return [os.path.join(root, f) for f in json.load(handle)["files"]]


def reachable(top, stop):
    """Files of the modules under top, from the RTL folder, not entering stop."""
    files = {}
    for path in sorted(glob.glob(os.path.join(root, "rtl", "*.sv"))):
        with open(path) as handle:
            text = handle.read()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            files[name] = (path, [m[0] for m in instance.findall(text)])
    order = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        if name not in files or files[name][0] in order:
            continue
        order.append(files[name][0])
        if name != stop:
            pending += files[name][1]
    return order


port = listed("pce_port") or reachable("pce_port", None)
if level == "port":
    files = port
else:
    # The top takes the partition from the Liberty view of the placed
    # partition, so it reads none of the partition's own files, only the
    # wrappers that the top uses itself.
    own = reachable("pce_top", "pce_port")
    own.remove(os.path.join(root, "rtl", "pce_port.sv"))
    top = listed("pce_top") or own
    files = [f for f in top if f in own or f not in port]
missing = [f for f in files if not os.path.exists(f)]
if missing:
    sys.stderr.write("design_files: missing " + " ".join(missing) + "\n")
    sys.exit(1)
print(" ".join(dict.fromkeys(files)))
