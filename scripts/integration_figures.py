#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

LEVELS = ("hist_lane", "hist_top")
MODES = ("func", "shift", "capture")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CHECKS = {"ss_100C_1v60": "setup", "ff_n40C_1v95": "hold"}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
COLLARS = tuple(f"u_{kind}_collar{n}" for kind in ("bin", "state") for n in range(4))
SIDE_ORDER = {"south": 0, "west": 1, "north": 2, "east": 3}


class Missing(Exception):
    pass


def sessions():
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                if mode == "func" or corner in CHECKS:
                    yield level, mode, corner


def read_sessions(folder, problems):
    records = []
    for level, mode, corner in sessions():
        path = folder / f"figures_{level}_{mode}_{corner}.txt"
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"session {level} {mode} {corner}: no output {path}")
            continue
        lines = path.read_text().splitlines()
        if not lines or lines[0].split()[:4] != ["session", level, mode, corner]:
            problems.append(f"session {level} {mode} {corner}: {path} does not begin with its session line")
            continue
        for line in lines:
            fields = line.split()
            if fields[0] == "error":
                problems.append(f"session {level} {mode} {corner}: {line}")
            records.append((level, mode, corner, fields))
    return records


def pick(records, kind, **match):
    found = []
    for level, mode, corner, fields in records:
        if fields[0] != kind:
            continue
        context = {"level": level, "mode": mode, "corner": corner}
        if all(context[key] == value for key, value in match.items()):
            found.append(fields)
    return found


def one(records, kind, test, what, **match):
    rows = [fields for fields in pick(records, kind, **match) if test(fields)]
    if len(rows) != 1:
        raise Missing(f"{what}: {len(rows)} records in the sessions' output, expected 1")
    return rows[0]


def table(title, source, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["", title, f"({source})", ""]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def ns(value):
    return f"{float(value):+.3f}"


def plain(value):
    return f"{float(value):.3f}"


# PINS
def pin_tables(records):
    lines = []
    for level in LEVELS:
        die = one(records, "die", lambda fields: fields[1] == level, f"die of {level}",
                  level=level, mode="func", corner="ss_100C_1v60")
        pins = pick(records, "pin", level=level, mode="func", corner="ss_100C_1v60")
        if not pins:
            raise Missing(f"no pins of {level}")
        rows = []
        for _, _, name, direction, side, layer, x, y in pins:
            along = float(x) if side in ("south", "north") else -float(y)
            rows.append((SIDE_ORDER[side], along, side, name, direction, layer, x, y))
        rows.sort()
        order = {}
        listed = []
        for _, _, side, name, direction, layer, x, y in rows:
            order[side] = order.get(side, 0) + 1
            listed.append((side, order[side], name, direction, layer, x, y))
        lines += table(f"Signal pins of {level}, {die[2]} by {die[3]} um, by edge in order "
                       "(south and north from west to east, west and east from north to south)",
                       f"pin centres in um from the lower-left die corner, {level}/10_final.odb",
                       ("edge", "order", "pin", "direction", "layer", "x", "y"), listed)
    return lines


# CLOCKS
def clock_tables(records):
    rows = []
    lane_means = {}
    for corner in CORNERS:
        lane = one(records, "arrival", lambda fields: fields[3] == "clk", f"partition clk arrival at {corner}",
                   level="hist_lane", mode="func", corner=corner)
        lane_means[corner] = float(lane[6])
        for clock in ("clk", "pclk", "sram_clk"):
            top = one(records, "arrival", lambda fields: fields[3] == clock, f"top {clock} arrival at {corner}",
                      level="hist_top", mode="func", corner=corner)
            label = {"clk": "top registers on clk", "pclk": "top registers on pclk",
                     "sram_clk": "SRAM clock pins"}[clock]
            rows.append((corner, label, top[4], plain(top[5]), plain(top[6]), plain(top[7])))
        for name in LANES:
            pin = one(records, "clock_pin", lambda fields: fields[3] == name, f"{name}/clk arrival at {corner}",
                      level="hist_top", mode="func", corner=corner)
            base = float(pin[4])
            rows.append((corner, f"{name}/clk pin", 1, plain(base), plain(base), plain(base)))
            rows.append((corner, f"{name} registers (pin plus partition's own tree)", lane[4],
                         plain(base + float(lane[5])), plain(base + float(lane[6])), plain(base + float(lane[7]))))
        rows.append((corner, "partition's own registers from its clk pin", lane[4], plain(lane[5]), plain(lane[6]),
                     plain(lane[7])))
    lines = table("Clock insertion delay, rise arrival at register clock pins with the derates removed",
                  "func mode, final databases and extracted SPEF of both levels, one corner a session",
                  ("corner", "points", "count", "earliest ns", "mean ns", "latest ns"), rows)

    far_rows = []
    for corner in CORNERS:
        mean = float(one(records, "arrival", lambda fields: fields[3] == "clk", f"top clk arrival at {corner}",
                         level="hist_top", mode="func", corner=corner)[6])
        for fields in pick(records, "far", level="hist_top", mode="func", corner=corner):
            far_rows.append((corner, fields[3], fields[4], fields[5], plain(fields[6]), plain(fields[7]),
                             ns(float(fields[7]) - mean)))
    lines += table("Top registers more than 0.5 ns from the mean arrival of their clock, by unit",
                   "same sessions", ("corner", "clock", "unit", "count", "earliest ns", "latest ns",
                                     "latest less mean ns"), far_rows or [("none", "", "", "", "", "", "")])

    collar_rows = []
    for corner in CORNERS:
        mean = float(one(records, "arrival", lambda fields: fields[3] == "clk", f"top clk arrival at {corner}",
                         level="hist_top", mode="func", corner=corner)[6])
        for collar in COLLARS:
            for kind in ("capture", "read"):
                fields = one(records, f"collar_{kind}", lambda fields: fields[3] == collar,
                             f"{collar} {kind} registers at {corner}", level="hist_top", mode="func", corner=corner)
                label = "BIST capture (dout0_q)" if kind == "capture" else "read (rd_data)"
                collar_rows.append((corner, collar, label, fields[4], plain(fields[5]), plain(fields[6]),
                                    plain(fields[7]), ns(float(fields[6]) - mean), ns(float(fields[7]) - mean)))
    lines += table("Collar registers against the mean arrival of the top's clk registers",
                   "same sessions", ("corner", "collar", "registers", "count", "earliest ns", "mean ns", "latest ns",
                                     "mean less top mean ns", "latest less top mean ns"), collar_rows)
    return lines, lane_means


# SLACK
def port_tables(records):
    lines = []
    for level in LEVELS:
        rows = []
        groups = [fields[5] for fields in pick(records, "port", level=level, mode="func", corner="ss_100C_1v60")]
        if not groups:
            raise Missing(f"no port groups of {level}")
        for group in groups:
            row = [group]
            for mode in MODES:
                for corner, check in CHECKS.items():
                    fields = one(records, "port", lambda fields: fields[5] == group,
                                 f"{level} {group} {check} in {mode}", level=level, mode=mode, corner=corner)
                    row.append("none" if fields[6] == "none" else f"{ns(fields[6])} {fields[7]}")
            rows.append(tuple(row))
        header = ["group"] + [f"{mode} {check}" for mode in MODES for check in CHECKS.values()]
        source = ("worst slack of the group against the level's own SDC, setup at ss_100C_1v60 and hold at "
                  "ff_n40C_1v95, with the derates, the port named after the slack")
        if level == "hist_lane":
            title = "Partition side of the partition budgets: hist_lane ports against its own SDC"
        else:
            title = "Port budgets of hist_top"
        lines += table(title, source, header, rows)
    return lines


def budget_tables(build, problems):
    # Both sides of every partition pin come from the budget check (make partition-budgets), which times them
    # per lane and edge with each pin's real slew and load; its class summaries are carried over as they are.
    path = build / "partition_budgets" / "budgets.txt"
    if not path.is_file() or path.stat().st_size == 0:
        problems.append(f"no partition budget figures {path}, run make partition-budgets first")
        return []
    return ["", "Partition budgets, both sides per lane (from make partition-budgets, " + str(path.resolve()) + ")", ""] + \
        path.read_text().rstrip("\n").splitlines()


def crossing_tables(records):
    rows = []
    for mode in ("shift", "capture"):
        for corner, check in CHECKS.items():
            for source, target in (("pclk", "clk"), ("clk", "pclk")):
                fields = one(records, "crossing", lambda fields: fields[4] == source and fields[5] == target,
                             f"{source} to {target} {check} in {mode}", level="hist_top", mode=mode, corner=corner)
                rows.append((mode, corner, check, f"{source} to {target}", ns(fields[6]), fields[7], fields[8]))
    return table("Paths between pclk and clk in the test modes, where both are one 20 MHz clock",
                 "hist_top, worst path each way", ("mode", "corner", "check", "clocks", "slack ns", "from", "to"),
                 rows)


def cell_tables(records):
    rows = []
    for fields in pick(records, "cells", level="hist_top", mode="func", corner="ss_100C_1v60"):
        rows.append((fields[1], fields[2], int(fields[3])))
    if not rows:
        raise Missing("no clock tree and repair cells of hist_top")
    rows.sort()
    return table("Clock tree, delay, repair, diode and spare cells of hist_top, by the name that their stage gave "
                 "them",
                 "hist_top/10_final.odb; 'spare' counts the cells of the spare islands, their open diodes included; "
                 "'other' counts the clock buffers and inverters of the tree builder, delay cells and diodes "
                 "without a stage prefix", ("class", "master", "count"), rows)


# SUPPLY
def supply_tables(build, problems):
    rows = []
    partition_rows = []
    for level in LEVELS:
        report = build / "signoff" / level / "report.json"
        try:
            figures = json.loads(report.read_text())["figures"]
            power = float(figures["power_mw"])
            macro = float(figures["macro_power_mw"])
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{level}: no power figure in {report} ({error})")
            continue
        drops = {}
        for net, worst in (("VDD", min), ("VSS", max)):
            path = build / "signoff" / level / "ir" / f"{net}.voltage.csv"
            try:
                with path.open() as handle:
                    table_rows = list(csv.DictReader(handle))
                voltages = [(float(row["Voltage"]), row["Instance"]) for row in table_rows]
            except (OSError, ValueError, KeyError) as error:
                problems.append(f"{level}: cannot read {path} ({error})")
                continue
            if not voltages:
                problems.append(f"{level}: {path} has no rows")
                continue
            voltage, instance = worst(voltages)
            drop = (1.8 - voltage) if net == "VDD" else voltage
            drops[net] = (drop, instance)
            if level == "hist_top":
                for lane in LANES:
                    own = [value for value, name in voltages if name == lane]
                    if own:
                        value = worst(own)
                        partition_rows.append((lane, net, f"{1000 * ((1.8 - value) if net == 'VDD' else value):.2f}"))
        if len(drops) != 2:
            continue
        rows.append((level,
                     f"{1000 * drops['VDD'][0]:.2f} mV ({100 * drops['VDD'][0] / 1.8:.3f}%) at {drops['VDD'][1]}",
                     f"{1000 * drops['VSS'][0]:.2f} mV ({100 * drops['VSS'][0] / 1.8:.3f}%) at {drops['VSS'][1]}",
                     f"{power:.2f}", f"{macro:.2f}"))
    lines = table("Static IR drop and power of each level",
                  "the whole sign-off run of each level: signoff/<level>/ir/VDD.voltage.csv and VSS.voltage.csv "
                  "(worst row), and the power figures of signoff/<level>/report.json",
                  ("level", "VDD drop", "VSS drop", "power mW", "of it in macros mW"), rows)
    if not any(row[0] == "u_lane0" for row in partition_rows):
        problems.append("hist_top: no partition rows in the IR drop reports")
    lines += table("Top's drop at each partition's supply pins", "signoff/hist_top/ir, rows of the partition",
                   ("partition", "net", "worst mV"), partition_rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--sessions", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    problems = []
    records = read_sessions(args.sessions, problems)
    lines = []
    try:
        if not problems:
            lines += pin_tables(records)
            clock_lines, _ = clock_tables(records)
            lines += clock_lines
            lines += port_tables(records)
            lines += crossing_tables(records)
            lines += cell_tables(records)
    except Missing as error:
        problems.append(str(error))
    lines += budget_tables(args.build, problems)
    lines += supply_tables(args.build, problems)

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    header = [f"# Generated by scripts/integration_figures.py from the sessions of scripts/integration_figures.tcl "
              f"on {args.build.resolve()}; do not edit.",
              "# Times in ns, lengths in um. Slack with the SDC's derates, clock arrivals without them."]
    args.out.write_text("\n".join(header + lines) + "\n")
    print(f"PASS wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
