#!/usr/bin/env python3
"""Core reset decode check of the register file"""

import re
import sys

# Flops and submodule inputs that may see core_in_reset before a clk_cfg copy
ALLOWED = {("core_reset_seen$_DFF_P_", "D"), ("u_core_reset_cfg_sync", "data_in")}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def fail(message):
    print(f"RESET DECODE FAIL: {message}")
    sys.exit(1)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/zgemm_tile/1_synth.v"
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    print(f"reset decode: reading {path}")

    # Take the register file's module
    modules = dict(re.findall(r"\nmodule\s+(\S+)\s*\((.*?)\nendmodule", text, re.S))
    names = [name for name in modules if re.fullmatch(r"\\?(\$paramod.*)?cfg_regs\S*", name)]
    if len(names) != 1:
        fail(f"expected one cfg_regs module, found {names}")
    body = modules[names[0]]

    # Read its cells and their pin connections
    cells = []
    for match in re.finditer(r"\n\s*(\\?\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        kind, name, pins = match.groups()
        if kind in ("wire", "input", "output", "assign", "reg"):
            continue
        cells.append((kind, name.lstrip("\\"), dict(re.findall(r"\.(\w+)\(([^()]*?)\)", pins))))
    sources = [pins.get("reset_n_out", "").strip() for kind, name, pins in cells if name == "u_core_reset_sync"]
    if len(sources) != 1 or not sources[0]:
        fail("no u_core_reset_sync with a reset_n_out net")
    print(f"reset decode: {len(cells)} cells, core_in_reset from net {sources[0]}")

    # Follow the reset synchronizer's output through logic to every flop or submodule
    loads = {}
    for cell in cells:
        for pin, net in cell[2].items():
            loads.setdefault(net.strip(), []).append((cell, pin))
    reached = set()
    seen = set()
    frontier = [sources[0]]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for (kind, name, pins), pin in loads.get(net, []):
            if pin in OUTPUTS or pin in ("reset_n_out", "data_out"):
                continue
            if not kind.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) or "DFF" in kind or kind.startswith("SDF"):
                reached.add((name, pin))
                continue
            frontier.extend(net.strip() for out, net in pins.items() if out in OUTPUTS)
    for name, pin in sorted(reached):
        print(f"reset decode: core_in_reset reaches {name}/{pin}")
    if not reached:
        fail("core_in_reset reaches nothing, so the netlist was not understood")
    extra = sorted(reached - ALLOWED)
    if extra:
        fail(f"{len(extra)} clk_cfg inputs sample core_in_reset directly, first {extra[0][0]}/{extra[0][1]}")
    print("RESET DECODE PASS")


if __name__ == "__main__":
    main()
