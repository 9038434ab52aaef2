#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CHECKS = {"ss_100C_1v60": "setup", "ff_n40C_1v95": "hold"}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
EDGES = ("rise", "fall")
FLAT_DIFFERENCE = 0.020

# PIN CLASSES
# A pin takes the first class whose patterns match it, so pins are split off a class by a row above it.
CLASSES = (
    ("timestamp_in", ("ts_valid", "ts_zone[*]", "ts_code[*]")),
    ("timestamp_out", ("ts_ready",)),
    ("state_read_data", ("st_rd_data[*]",)),
    ("bin_read_data", ("bin_rd_data[*]",)),
    ("read_enable", ("st_rd_en", "bin_rd_en")),
    ("read_address", ("st_rd_addr[*]", "bin_rd_addr[*]")),
    ("write", ("st_wr_*", "bin_wr_*")),
    ("configuration_in", ("cfg_scale[*]", "cfg_rebase_min[*]")),
    ("command_in", ("ctl_*", "cfg_enable", "cfg_init_origin[*]", "cfg_ambient_shift[*]")),
    ("status_out", ("sts_*",)),
    ("readout_in", ("ro_ready",)),
    ("readout_valid", ("ro_valid",)),
    ("readout_data", ("ro_data[*]", "ro_last")),
    ("reset_in", ("rst_n",)),
    ("scan_in", ("scan_in[*]",)),
    ("scan_out", ("scan_out[*]",)),
)

# The scan pins' paths are timed across both levels by flat timing in the shift and capture modes, so their
# functional budgets are not checked.
SKIPPED = {("func", "scan_in"), ("func", "scan_out")}
SKIP_REASON = "scan paths are timed across both levels by flat timing in the shift and capture modes"


class CannotRun(Exception):
    pass


def pin_class(name):
    for label, patterns in CLASSES:
        for pattern in patterns:
            if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
                return label
    raise CannotRun(f"pin {name} is in no class")


def number(text):
    if text == "none":
        return None
    value = float(text)
    return value if abs(value) < 1e6 else None


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def highest(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


# SESSIONS
def session_lines(path, kind):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no session output {path}")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    for fields in lines:
        if fields[0] == "error":
            raise CannotRun(f"{path.name}: {' '.join(fields[1:])}")
    if lines[0][:2] != ["session", kind]:
        raise CannotRun(f"{path} does not begin with its session line")
    if lines[-1] != ["end"]:
        raise CannotRun(f"{path} ends before its last line")
    return lines[1:-1]


def unparsed(path, fields):
    return CannotRun(f"{path.name}: unparsed line: {' '.join(fields)}")


def read_top(path):
    clocks, inputs, outputs = {}, {}, {}
    for fields in session_lines(path, "top"):
        try:
            if fields[0] == "clock" and len(fields) == 8:
                clocks[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "in" and len(fields) == 9:
                inputs[(fields[1], fields[2])] = ([number(value) for value in fields[3:5]],
                                                  highest(number(value) for value in fields[5:9]))
            elif fields[0] == "out" and len(fields) == 8:
                outputs[(fields[1], fields[2])] = ([number(value) for value in fields[3:5]], float(fields[6]))
            else:
                raise unparsed(path, fields)
        except ValueError:
            raise unparsed(path, fields) from None
    if sorted(clocks) != list(LANES):
        raise CannotRun(f"{path.name}: clock lines for {sorted(clocks)}, expected {list(LANES)}")
    if not inputs or not outputs:
        raise CannotRun(f"{path.name}: no partition pins")
    return clocks, inputs, outputs


def read_lane(path):
    clock, pins, pairs = None, {}, {}
    for fields in session_lines(path, "lane"):
        try:
            if fields[0] == "clock" and len(fields) == 3:
                clock = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin" and len(fields) == 10 and fields[2] in ("in", "out"):
                pins[fields[1]] = {"direction": fields[2], "budget": number(fields[3]),
                                   "points": [number(value) for value in fields[4:6]],
                                   "slacks": [number(value) for value in fields[6:8]],
                                   "own": [number(value) for value in fields[8:10]]}
            elif fields[0] == "path" and len(fields) == 6 and fields[2] in EDGES and fields[4] in EDGES:
                pairs[(fields[1], EDGES.index(fields[2]), fields[3], EDGES.index(fields[4]))] = float(fields[5])
            else:
                raise unparsed(path, fields)
        except ValueError:
            raise unparsed(path, fields) from None
    if clock is None or not pins:
        raise CannotRun(f"{path.name}: no clock line or no pins")
    return clock, pins, pairs


def read_flat(folder):
    slacks = {}
    for path in sorted(folder.glob("*.txt")) if folder.is_dir() else []:
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "error":
                raise CannotRun(f"{path.name}: {line}")
            if not fields or fields[0] != "pin":
                continue
            if len(fields) != 6 or fields[3] not in ("setup", "hold"):
                raise CannotRun(f"{path.name}: unparsed line: {line}")
            try:
                slacks[(fields[1], fields[2], fields[4])] = number(fields[5])
            except ValueError:
                raise CannotRun(f"{path.name}: unparsed line: {line}") from None
    if not slacks:
        raise CannotRun(f"no flat figure: no pin lines in {folder}")
    return slacks


# SIDES
# The budget point counts from the partition's clk port, so the top sees it at the lane's clk pin arrival plus
# the point: the earliest arrival for a setup check into the partition and a hold check out of it, the latest
# otherwise.
def top_sides(check, direction, early, late, points, values):
    sides = []
    for point, value in zip(points, values):
        if point is None or value is None:
            sides.append(None)
        elif check == "setup":
            sides.append(early + point - value if direction == "in" else value - (late + point))
        else:
            sides.append(value - (late + point) if direction == "in" else early + point - value)
    return sides


def measure(sessions, flat):
    rows, pairs, arrivals = [], {}, {}
    for mode in MODES:
        for corner, check in CHECKS.items():
            clocks, inputs, outputs = read_top(sessions / f"top_{mode}_{corner}.txt")
            arrivals[(mode, corner)] = clocks
            for lane in LANES:
                early, late = clocks[lane]
                (period, uncertainty), pins, pairs[(mode, corner, lane)] = \
                    read_lane(sessions / f"lane_{lane}_{mode}_{corner}.txt")
                at_top = {name for owner, name in list(inputs) + list(outputs) if owner == lane}
                if at_top != set(pins):
                    names = " ".join(sorted(at_top ^ set(pins))[:5])
                    raise CannotRun(f"{lane} in {mode} at {corner}: the two sides list different pins ({names})")
                for name, pin in pins.items():
                    if pin["direction"] == "in":
                        values, slew = inputs.get((lane, name), (None, None))
                        load = None
                    else:
                        values, load = outputs.get((lane, name), (None, None))
                        slew = None
                    if values is None:
                        raise CannotRun(f"{lane}/{name} has another direction at the top")
                    if (mode, corner, f"{lane}/{name}") not in flat:
                        raise CannotRun(f"no flat figure for {lane}/{name} in {mode} at {corner}")
                    tops = top_sides(check, pin["direction"], early, late, pin["points"], values)
                    rows.append({
                        "mode": mode, "corner": corner, "check": check, "lane": lane, "name": name,
                        "class": pin_class(name), "direction": pin["direction"], "budget": pin["budget"],
                        "tops": tops, "own": pin["own"], "top": lowest(tops), "partition": lowest(pin["slacks"]),
                        "flat": flat[(mode, corner, f"{lane}/{name}")], "slew": slew, "load": load,
                        "available": period - uncertainty,
                    })

    # PATH THROUGH EACH PIN
    # The worst path through a pin as the two levels give it, edge by edge: its top side and the partition's
    # own slack, or, for a path from one partition port to another, both top sides and the partition's slack
    # between the ports.
    by_pin = {(row["mode"], row["corner"], row["lane"], row["name"]): row for row in rows}
    for row in rows:
        row["path"] = lowest(top + own for top, own in zip(row["tops"], row["own"])
                             if top is not None and own is not None)
        row["via"] = None
    for (mode, corner, lane), found in pairs.items():
        for (start, start_edge, end, end_edge), slack in found.items():
            first, last = by_pin[(mode, corner, lane, start)], by_pin[(mode, corner, lane, end)]
            if first["tops"][start_edge] is None or last["tops"][end_edge] is None:
                continue
            whole = first["tops"][start_edge] + slack + last["tops"][end_edge]
            for row, far in ((first, end), (last, start)):
                if row["path"] is None or whole < row["path"]:
                    row["path"] = whole
                    row["via"] = far
    return rows, arrivals


# VERDICT
def verdict(rows, margins):
    lines, misses, errors, untimed = [], [], [], {}
    for mode, class_name in sorted(SKIPPED):
        lines.append(f"SKIP {mode} {class_name}: {SKIP_REASON}")

    for row in rows:
        row["timed"] = row["top"] is not None and row["partition"] is not None
        skipped = (row["mode"], row["class"]) in SKIPPED
        if not row["timed"] and not skipped:
            where = f"{row['lane']}/{row['name']} in {row['mode']} at {row['corner']}"
            side = "top" if row["top"] is None else "partition"
            if row["mode"] == "func":
                errors.append(f"{where} has no {side} figure")
            elif row["flat"] is not None:
                errors.append(f"{where} has a flat path ({row['flat']:+.3f} ns) but no {side} figure")
            else:
                untimed[(row["mode"], row["check"])] = untimed.get((row["mode"], row["check"]), 0) + 1
        if not row["timed"] or skipped:
            continue
        margin = margins[row["check"]]
        for side in ("top", "partition"):
            if row[side] < margin - 1e-6:
                misses.append(f"MISS {row['mode']} {row['corner']} {row['check']} {row['lane']}/{row['name']} "
                              f"{side} {row[side]:+.3f} ns, margin {margin:.3f} ns")

    for mode in MODES:
        for check in CHECKS.values():
            if not any(row["timed"] for row in rows if row["mode"] == mode and row["check"] == check):
                errors.append(f"no partition pin is timed in {mode} for {check}")
            for class_name, _ in CLASSES:
                if (mode, class_name) in SKIPPED:
                    continue
                for lane in LANES:
                    group = [row for row in rows if row["mode"] == mode and row["check"] == check
                             and row["class"] == class_name and row["lane"] == lane and row["timed"]]
                    label = f"{mode:<7} {check:<5} {class_name:<13} {lane}"
                    if not group:
                        lines.append(f"{label}  untimed")
                        continue
                    top = min(group, key=lambda row: row["top"])
                    part = min(group, key=lambda row: row["partition"])
                    lines.append(f"{label}  top {top['top']:+7.3f} {top['name']:<20}  partition "
                                 f"{part['partition']:+7.3f} {part['name']:<20}  sum "
                                 f"{top['top'] + part['partition']:+7.3f}")

    for (mode, check), count in sorted(untimed.items()):
        lines.append(f"NOTE {count} pin instances have no {check} path in {mode}, neither in the sessions of the "
                     "two levels nor flat")
    return lines + misses, misses, errors


# FIGURE FILES
def text(value, digits=3, signed=True):
    if value is None:
        return "none"
    return f"{value:+.{digits}f}" if signed else f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def pin_sum(row):
    return row["top"] + row["partition"] if row["timed"] else None


def per_pin_file(rows, path, source):
    body = []
    for row in rows:
        body.append((row["mode"], row["corner"], row["check"], row["lane"], row["name"], row["class"],
                     row["direction"], text(row["budget"], 2, False), text(row["top"]), text(row["partition"]),
                     text(pin_sum(row)), text(row["path"]), row["via"] or "-", text(row["flat"]),
                     text(row["slew"], 3, False) if row["slew"] is not None else "-",
                     text(row["load"], 4, False) if row["load"] is not None else "-"))
    notes = [
        f"# Partition budgets of hist_lane in hist_top, per pin and lane, from {source}.",
        "# Times in ns, loads in pF.",
        "# top, partition: the slack of each side against the pin's budget, the worst of rise and fall.",
        "# sum: top + partition.",
        "# path: the worst path through the pin as the two levels give it, the least over rise and fall of top +",
        "#   partition or, where a path runs through the partition to another of its ports (via), the top side",
        "#   here, the partition's slack between the two ports and the top side there.",
        "# flat: the worst slack through the pin in flat timing of both levels.",
        "# slew: the largest input slew at the pin at the top. load: the pin and wire capacitance that the",
        "#   output drives at the top.",
        "",
    ]
    header = ("mode", "corner", "check", "lane", "pin", "class", "dir", "budget", "top", "partition", "sum",
              "path", "via", "flat", "slew", "load")
    path.write_text("\n".join(notes + table(header, body)) + "\n")


def class_groups(rows, mode, check):
    for class_name, _ in CLASSES:
        group = [row for row in rows if row["mode"] == mode and row["check"] == check and row["class"] == class_name
                 and row["timed"]]
        if group:
            yield class_name, group


def summary_file(rows, arrivals, path, source, margins):
    lines = [f"Partition budgets of hist_lane in hist_top, from {source}.",
             f"Margin of each side: {margins['setup']:.3f} ns for setup at ss, {margins['hold']:.3f} ns for hold at ff.",
             "Times in ns, loads in pF. A spend is the budget less the side's slack, and the partition's budget is",
             "the period less the setup uncertainty and the top's budget."]

    body = [(mode, corner, lane, f"{early:.3f}", f"{late:.3f}")
            for (mode, corner), clocks in arrivals.items() for lane, (early, late) in sorted(clocks.items())]
    lines += ["", "Rise arrival at each partition's clk pin at the top, with the derates", ""]
    lines += table(("mode", "corner", "lane", "earliest", "latest"), body)

    for mode in MODES:
        body = []
        for class_name, group in class_groups(rows, mode, "setup"):
            top = min(group, key=lambda row: row["top"])
            part = min(group, key=lambda row: row["partition"])
            top_spend = max(row["budget"] - row["top"] for row in group)
            part_spend = max(row["available"] - row["budget"] - row["partition"] for row in group)
            corner = [row for row in rows if row["class"] == class_name and row["corner"] == "ss_100C_1v60"]
            slew = highest(row["slew"] for row in corner)
            load = highest(row["load"] for row in corner)
            body.append((class_name, "/".join(f"{value:.2f}" for value in sorted({row["budget"] for row in group})),
                         f"{text(top['top'])} {top['lane']}/{top['name']}",
                         f"{text(part['partition'])} {part['lane']}/{part['name']}",
                         text(top["top"] + part["partition"]), text(top_spend, 3, False),
                         text(part_spend, 3, False), f"{top_spend + part_spend:.3f} of {group[0]['available']:.3f}",
                         text(slew, 3, False) if slew is not None else "-",
                         text(load, 4, False) if load is not None else "-"))
        lines += ["", f"Setup at ss_100C_1v60, {mode} mode", ""]
        lines += table(("class", "budget", "worst top side", "worst partition side", "sum", "top spend",
                        "partition spend", "spend sum", "max slew", "max load"), body)

    for mode in MODES:
        body = []
        for class_name, group in class_groups(rows, mode, "hold"):
            top = min(group, key=lambda row: row["top"])
            part = min(group, key=lambda row: row["partition"])
            body.append((class_name, "/".join(f"{value:.2f}" for value in sorted({row["budget"] for row in group})),
                         f"{text(top['top'])} {top['lane']}/{top['name']}",
                         f"{text(part['partition'])} {part['lane']}/{part['name']}",
                         text(top["top"] + part["partition"])))
        lines += ["", f"Hold at ff_n40C_1v95, {mode} mode", ""]
        lines += table(("class", "budget", "worst top side", "worst partition side", "sum"), body)

    body = []
    for mode in MODES:
        for check in CHECKS.values():
            for class_name, group in class_groups(rows, mode, check):
                picked = []
                for side in ("top", "partition"):
                    row = min(group, key=lambda row: row[side])
                    if row not in picked:
                        picked.append(row)
                for row in picked:
                    body.append((mode, check, class_name, f"{row['lane']}/{row['name']}", text(row["top"]),
                                 text(row["partition"]), text(pin_sum(row)), text(row["path"]), row["via"] or "-",
                                 text(row["flat"]),
                                 text(None if row["flat"] is None or row["path"] is None
                                      else row["path"] - row["flat"])))
    lines += ["", "Worst pins of each class against flat timing", ""]
    lines += table(("mode", "check", "class", "pin", "top", "partition", "sum", "path", "via", "flat",
                    "path less flat"), body)
    lines += ["", "top and partition are each the worst of rise and fall, and sum is top + partition. path is the",
              "worst path through the pin as the two levels give it, the least over rise and fall of top + partition",
              "or, for a path through the partition to another of its ports (via), the top side here, the",
              "partition's slack between the two ports and the top side there."]

    groups = {}
    for row in rows:
        if row["timed"] and row["flat"] is not None and row["path"] is not None \
                and abs(row["path"] - row["flat"]) > FLAT_DIFFERENCE:
            groups.setdefault((row["mode"], row["check"], row["class"]), []).append(row)
    body = []
    for (mode, check, class_name), group in sorted(groups.items()):
        low = min(group, key=lambda row: row["path"] - row["flat"])
        high = max(group, key=lambda row: row["path"] - row["flat"])
        body.append((mode, check, class_name, len(group), text(low["path"] - low["flat"]),
                     f"{low['lane']}/{low['name']}", text(high["path"] - high["flat"]),
                     f"{high['lane']}/{high['name']}"))
    lines += ["", f"Pin instances whose path differs from flat timing by more than {FLAT_DIFFERENCE * 1000:.0f} ps", ""]
    lines += table(("mode", "check", "class", "count", "lowest", "at", "highest", "at"), body or [("none",) * 8])
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, type=Path)
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--setup-margin", type=float, default=0.10)
    parser.add_argument("--hold-margin", type=float, default=0.02)
    parser.add_argument("--source", default="")
    args = parser.parse_args()
    margins = {"setup": args.setup_margin, "hold": args.hold_margin}

    try:
        rows, arrivals = measure(args.sessions, read_flat(args.flat))
        lines, misses, errors = verdict(rows, margins)
    except CannotRun as error:
        print(f"FAIL {error}")
        return 2
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 2

    per_pin_file(rows, args.out / "per_pin.txt", args.source)
    summary_file(rows, arrivals, args.out / "budgets.txt", args.source, margins)
    print("\n".join(lines))
    if misses:
        print(f"FAIL {len(misses)} pin sides under the margin")
        return 1
    print("PASS every partition pin meets its budget on both sides with the margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
