#!/usr/bin/env python3
"""Choose the hold cells that the timing ECO removes (flow/eco.tcl).

Reads eco_probe.tcl's tables, one per corner and mode (slow, typical and fast; func, capture and shift), each
written in a session with that corner alone. A hold cell is a candidate when its output's setup slack at the
slow corner, in func or capture mode, is below SETUP_LIMIT_PS. Candidates are taken greedily, worst setup first.
One is removed only if, at every corner and in every mode, the hold slack through it and through every removed
cell above or below it in the same buffer tree stays above HOLD_MARGIN_PS after the removed cells' delays (the
larger of their rising and falling early delays at that corner) are taken off. Every path through a removed
cell passes that cell, so its check covers all removed cells of the tree on any path through it; a path that
also crosses removed cells of another tree, behind a logic gate, is not counted, which the margin and the
sign-off's hold check cover.

A hold cell is also kept when a net at its output or below it in its buffer tree has a load over SLEW_LIMIT_PS at
the slow corner: eco.tcl's repair_design buffers such a net, which takes its wire delay off the paths that the
probes timed. In r18 the cell between fab_tx_data[423] and its port buffer was removed with 164 ps of hold
slack at FF, of which about 200 ps was the wire delay of the port buffer's 78 fF net (661 ps of slew at the
register's D pin); repair_design then buffered that net, and sign-off found -34.6 ps at FF and -28.7 ps at SS.

Endpoints whose hold slack at some corner and mode is below HOLD_LIST_PS (the tables' "endpoint:" rows) are
listed in OUT_HOLD with their worst slack; eco.tcl puts a delay cell in front of each. Up to r20 only misses below
0 ps were listed, and the ECO's full reroute moved fast-corner hold by up to 10 ps: r20's sign-off found -9.1 ps at
FF on an entry register whose probe had read +0.3 ps, and -8.5 ps on a scan link that the probes had not listed.

Register and macro inputs differ there: rows marked "macro" in their second field (macro data inputs, which
eco_probe.tcl writes below 40 ps) are listed below MACRO_HOLD_LIST_PS. r26's sign-off found ten register-file
data inputs up to 17.6 ps below hold at FF that the probes had read at 10 ps or more.

A cell refused for hold can still go when its delay is moved down onto the endpoints that need it. With
--candidates, the cells refused for hold are written there, and eco_loads.tcl then writes, one session per corner
and functional or capture mode, every endpoint below each of them with its hold slack through the cell and its own
setup slack at the slow corner. In shift mode a path search through one pin did not end in 15 minutes, so there
the cell's own worst hold, less the removed delay, must keep the margin. With --loads and --pads, such a cell is
removed when that holds and each endpoint below it whose hold would fall under HOLD_MARGIN_PS can take enough
delay cells (PAD_CELL, at most MAX_PADS) to come back above it, counting
PAD_HOLD_PS each at every corner, while its setup slack at the slow corner, less PAD_SETUP_PS for each, stays
above PAD_SETUP_GUARD_PS. The setup slack is the endpoint's worst over every path, also the one through the
removed cell, so the check is pessimistic. The endpoints and their delay cell counts go to OUT_PADS, and such an
endpoint is left out of OUT_HOLD. On r31's database the tightest fast-corner hold below fab_tx_data[310]'s root
hold cells was 52.7 ps (entry_data[1846]) while the loads that missed setup had 106.7 ps, so one shared cell
held them all back.

usage: eco_select.py TABLE_DIR OUT_LIST OUT_HOLD OUT_REPORT [--candidates OUT] [--loads DIR --pads OUT]
"""
import argparse
import math
import sys
from collections import Counter

SETUP_LIMIT_PS = 10.0
HOLD_MARGIN_PS = 15.0
# Endpoints below this hold slack at some corner and mode get a delay cell (eco_probe.tcl writes those below 10 ps).
HOLD_LIST_PS = 10.0
# Macro data inputs (rows marked "macro") below this get one (eco_probe.tcl writes those below 40 ps).
MACRO_HOLD_LIST_PS = 30.0
# 320 ps, the SDC's limit, less repair_design's 10% margin in eco.tcl.
SLEW_LIMIT_PS = 288.0
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "capture", "shift")
LOAD_MODES = ("func", "capture")
# Delay cells for moved-down hold: HB2xp67's Liberty delay at 40 ps of input slew and 1.5 fF is 69 ps at SS and
# 38 ps at FF. Hold counts less than that and setup more, for slew and wire.
PAD_CELL = "HB2xp67_ASAP7_75t_R"
PAD_HOLD_PS = {"slow": 55.0, "typical": 40.0, "fast": 28.0}
PAD_SETUP_PS = 75.0
PAD_SETUP_GUARD_PS = 20.0
MAX_PADS = 3


def number(text, where):
    if text in ("-",):
        return None
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"eco_select: unparsed value {text!r} in {where}")
    if math.isnan(value):
        return None
    return value


def load(path, ends, macro_pins):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"eco_select: {error}")
    with handle:
        for number_, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                sys.exit(f"eco_select: {path}:{number_}: {len(fields)} fields, expected 10")
            if fields[0].startswith("endpoint:"):
                pin = fields[0][len("endpoint:"):]
                slack = number(fields[3], path)
                if slack is None:
                    sys.exit(f"eco_select: {path}:{number_}: endpoint without slack")
                if fields[1] not in ("-", "macro"):
                    sys.exit(f"eco_select: {path}:{number_}: endpoint marked {fields[1]!r}")
                ends[pin] = min(ends.get(pin, math.inf), slack)
                if fields[1] == "macro":
                    macro_pins.add(pin)
                continue
            rows[fields[0]] = fields
    if not rows:
        sys.exit(f"eco_select: {path} lists no buffer")
    return rows


def load_endpoints(folder, cells):
    """Per hold cell, per endpoint: worst hold through the cell at each corner, setup at the slow corner, kind."""
    found = {}
    for corner in CORNERS:
        for mode in LOAD_MODES:
            path = f"{folder}/{corner}_{mode}.loads.tsv"
            try:
                handle = open(path)
            except OSError as error:
                sys.exit(f"eco_select: {error}")
            with handle:
                for number_, line in enumerate(handle, 1):
                    if line.startswith("#"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 5:
                        sys.exit(f"eco_select: {path}:{number_}: {len(fields)} fields, expected 5")
                    cell, pin, hold_text, setup_text, kind = fields
                    if kind not in ("reg", "macro", "port"):
                        sys.exit(f"eco_select: {path}:{number_}: endpoint kind {kind!r}")
                    if cell not in cells:
                        sys.exit(f"eco_select: {path}:{number_}: {cell} is no candidate")
                    hold = number(hold_text, path)
                    if hold is None:
                        sys.exit(f"eco_select: {path}:{number_}: endpoint without hold slack")
                    entry = found.setdefault(cell, {}).setdefault(pin, {"hold": {}, "setup": math.inf, "kind": kind})
                    entry["hold"][corner] = min(entry["hold"].get(corner, math.inf), hold)
                    if corner == "slow" and mode in ("func", "capture"):
                        setup = number(setup_text, path)
                        if setup is not None:
                            entry["setup"] = min(entry["setup"], setup)
    missing = sorted(cells - set(found))
    if missing:
        sys.exit(f"eco_select: the load tables list no endpoint below {len(missing)} candidates, e.g. {missing[0]}")
    return found


def pads_for(endpoints, loss, pads):
    """Delay cells that each endpoint needs once the cell goes, or None when some endpoint can't take them."""
    wanted = {}
    for pin, entry in endpoints.items():
        count = pads.get(pin, 0)
        while any(entry["hold"].get(c, math.inf) - loss[c] + count * PAD_HOLD_PS[c] < HOLD_MARGIN_PS
                  for c in CORNERS):
            count += 1
        if count == pads.get(pin, 0):
            continue
        if count > MAX_PADS or entry["kind"] != "reg":
            return None
        if entry["setup"] - count * PAD_SETUP_PS < PAD_SETUP_GUARD_PS:
            return None
        wanted[pin] = count
    return wanted


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("out_list")
    parser.add_argument("out_hold")
    parser.add_argument("out_report")
    parser.add_argument("--candidates")
    parser.add_argument("--loads")
    parser.add_argument("--pads")
    arguments = parser.parse_args()
    if (arguments.loads is None) != (arguments.pads is None):
        sys.exit("eco_select: --loads and --pads go together")
    folder, out_list, out_hold, out_report = (arguments.folder, arguments.out_list, arguments.out_hold,
                                              arguments.out_report)
    ends = {}
    macro_pins = set()
    tables = {(c, m): load(f"{folder}/{c}_{m}.tsv", ends, macro_pins) for c in CORNERS for m in MODES}
    base = tables[("slow", "func")]
    hold_cells = sorted(name for name, row in base.items() if row[2] != "-")
    for key, table in tables.items():
        missing = [name for name in hold_cells if name not in table or table[name][2] == "-"]
        if missing:
            sys.exit(f"eco_select: {key[0]} {key[1]} lacks {len(missing)} hold cells, e.g. {missing[0]}")

    # Buffer trees: each buffer's parent is the buffer that drives its input net, if any.
    parent = {name: row[8] for name, row in base.items() if row[8] in base}
    children = {}
    for child, up in parent.items():
        children.setdefault(up, []).append(child)

    def ancestors(name):
        seen = []
        while name in parent:
            name = parent[name]
            seen.append(name)
        return seen

    def descendants(name):
        found, stack = [], list(children.get(name, []))
        while stack:
            node = stack.pop()
            found.append(node)
            stack.extend(children.get(node, []))
        return found

    setup = {}
    hold = {}
    shift_hold = {}
    delay = {}
    for name in hold_cells:
        values = [number(tables[("slow", m)][name][2], f"slow {m} {name}") for m in ("func", "capture")]
        values = [v for v in values if v is not None]
        setup[name] = min(values) if values else math.inf
        for corner in CORNERS:
            worst = math.inf
            for mode in MODES:
                value = number(tables[(corner, mode)][name][3], f"{corner} {mode} {name}")
                if value is not None:
                    worst = min(worst, value)
            hold[(name, corner)] = worst
            value = number(tables[(corner, "shift")][name][3], f"{corner} shift {name}")
            shift_hold[(name, corner)] = math.inf if value is None else value
            row = tables[(corner, "func")][name]
            arrivals = [number(row[i], f"{corner} func {name}") for i in range(4, 8)]
            if None in arrivals or any(math.isinf(a) for a in arrivals):
                delay[(name, corner)] = None
            else:
                delay[(name, corner)] = max(arrivals[1] - arrivals[0], arrivals[3] - arrivals[2], 0.0)

    slewed = set()
    for name, row in tables[("slow", "func")].items():
        slew = number(row[9], f"slow func {name}")
        if slew is None:
            sys.exit(f"eco_select: slow func {name} has no slew")
        if slew > SLEW_LIMIT_PS:
            slewed.add(name)

    candidates = sorted((n for n in hold_cells if setup[n] < SETUP_LIMIT_PS), key=lambda n: (setup[n], n))
    endpoints = {}
    if arguments.loads is not None:
        listed = set()
        try:
            with open(f"{arguments.loads}/candidates.txt") as handle:
                listed = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            sys.exit(f"eco_select: {error}")
        endpoints = load_endpoints(arguments.loads, listed)
    pads = {}
    pushed = set()
    refused_hold = []
    removed = set()
    loss = {}  # (removed cell, corner) -> delay of the removed cells on paths through it, its own included
    refused = Counter()
    for name in candidates:
        if any(delay[(name, c)] is None for c in CORNERS):
            refused["no early arrival"] += 1
            continue
        if name in slewed or any(d in slewed for d in descendants(name)):
            refused["slew repair below"] += 1
            continue
        related = [r for r in ancestors(name) + descendants(name) if r in removed]
        ok = True
        for corner in CORNERS:
            d = delay[(name, corner)]
            own = d + sum(delay[(r, corner)] for r in related)
            if hold[(name, corner)] - own < HOLD_MARGIN_PS:
                ok = False
            for r in related:
                if hold[(r, corner)] - loss[(r, corner)] - d < HOLD_MARGIN_PS:
                    ok = False
        if not ok and name in endpoints:
            loss_here = {c: delay[(name, c)] + sum(delay[(r, c)] for r in related) for c in CORNERS}
            shift_ok = all(shift_hold[(name, c)] - loss_here[c] >= HOLD_MARGIN_PS for c in CORNERS)
            wanted = pads_for(endpoints[name], loss_here, pads) if shift_ok else None
            if wanted is not None:
                pads.update(wanted)
                pushed.add(name)
                ok = True
        if not ok:
            refused["hold"] += 1
            refused_hold.append(name)
            continue
        removed.add(name)
        for corner in CORNERS:
            d = delay[(name, corner)]
            loss[(name, corner)] = d + sum(delay[(r, corner)] for r in related)
            for r in related:
                loss[(r, corner)] += d

    with open(out_list, "w") as handle:
        for name in sorted(removed):
            handle.write(name + "\n")
    misses = {pin: slack for pin, slack in ends.items()
              if slack < (MACRO_HOLD_LIST_PS if pin in macro_pins else HOLD_LIST_PS) and pin not in pads}
    if arguments.candidates is not None:
        with open(arguments.candidates, "w") as handle:
            for name in sorted(refused_hold):
                handle.write(name + "\n")
    if arguments.pads is not None:
        with open(arguments.pads, "w") as handle:
            for pin, count in sorted(pads.items()):
                handle.write(f"{pin}\t{count}\n")
    with open(out_hold, "w") as handle:
        for pin, slack in sorted(misses.items()):
            handle.write(f"{pin}\t{slack:.1f}\n")
    masters = Counter(base[n][1] for n in removed)
    with open(out_report, "w") as handle:
        handle.write(f"hold cells {len(hold_cells)}\n")
        handle.write(f"candidates (slow setup below {SETUP_LIMIT_PS:g} ps) {len(candidates)}\n")
        handle.write(f"removed {len(removed)}\n")
        if arguments.pads is not None:
            handle.write(f"removed with their delay moved to the endpoints {len(pushed)}\n")
            handle.write(f"endpoints given delay cells {len(pads)}, {sum(pads.values())} {PAD_CELL} in all\n")
        for reason, count in sorted(refused.items()):
            handle.write(f"kept ({reason}) {count}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"removed {master} {count}\n")
        total = sum(delay[(n, 'slow')] for n in removed)
        handle.write(f"removed delay at slow corner {total:.0f} ps in all\n")
        handle.write(f"hold endpoints below {HOLD_LIST_PS:g} ps (macro inputs {MACRO_HOLD_LIST_PS:g} ps) at some corner"
                     f" and mode {len(misses)}\n")
        for pin, slack in sorted(misses.items()):
            handle.write(f"  {pin} {slack:.1f} ps\n")
    print(open(out_report).read(), end="")


if __name__ == "__main__":
    main()
