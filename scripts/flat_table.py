#!/usr/bin/env python3
# ============================================================================
# flat_table.py : port table, clock limits and verdict of flat timing
# ============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SESSIONS = ["ss_func", "ss_shift", "ff_func", "ff_shift"]
GROUPS = [
    ("desc", re.compile(r"desc_")),
    ("ld", re.compile(r"ld_")),
    ("dr", re.compile(r"dr_")),
    ("rst_n/sts", re.compile(r"rst_n$|sts_")),
    ("scan_en", re.compile(r"scan_(en|mode)$")),
    ("scan", re.compile(r"scan_(in|out)")),
]
DELAY_LINE = re.compile(r"set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
SKEW_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(setup|hold) skew\s*$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    return value


def read_figures(folder):
    path = folder / "figures.csv"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "value"] or any(len(row) != 2 for row in rows):
        raise Unreadable(f"{path}: not a two-column table")
    figures = dict(rows[1:])
    if figures.get("complete") != "1":
        raise Unreadable(f"{path}: the session did not finish")
    return figures


def read_csv(path, columns):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != columns:
        raise Unreadable(f"{path}: header is not {','.join(columns)}")
    if any(len(row) != len(columns) for row in rows[1:]):
        raise Unreadable(f"{path}: a line has not {len(columns)} fields")
    return [dict(zip(columns, row)) for row in rows[1:]]


def read_budgets(path, reference):
    """-max and -min port delays of the tile constraints as written by the timer."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    budgets = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        if not re.match(r"set_(input|output)_delay", line):
            continue
        match = DELAY_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed line: {line}")
        direction, value, options, ports = match.groups()
        side = "min" if "-min" in options.split() else "max"
        pin = REFERENCE.search(options)
        if not pin or pin.group(1) != reference:
            raise Unreadable(f"{path}: {ports} is not timed from {reference}: {line}")
        chosen = max if side == "max" else min
        for port in ports.split():
            value_ps = number(value, path)
            budgets[side][port] = chosen(value_ps, budgets[side].get(port, value_ps))
    if not budgets["max"] or not budgets["min"]:
        raise Unreadable(f"{path}: no -max or no -min port delay")
    return budgets


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    raise Unreadable(f"port {port} belongs to no group")


def port_table(folder, figures):
    """Equivalent -max and -min port delays of every tile port in every instance.

    An input's figure counts its arrival from the reference register's clock
    arrival (late for -max, early for -min), an output's required time from
    the other edge of the same register, as the timer does for the tile's own
    port delays. The setup margin is the budget less the figure, the hold
    margin the figure less the budget."""
    reference = figures.get("tile_reference", "")
    budgets = read_budgets(folder / "tile_constraints.sdc", reference)
    columns = ["instance", "port", "direction", "pin", "tile_value", "tile_min", "tile_ref_late",
               "tile_ref_early", "flat_value", "flat_min", "flat_ref_late", "flat_ref_early"]
    worst = {}
    figures_out = []
    where = f"{folder}/ports.csv"
    for row in read_csv(folder / "ports.csv", columns):
        port, instance, direction = row["port"], row["instance"], row["direction"]
        key = (group_of(port), direction)
        entry = worst.setdefault(key, {"budgets": set(), "min_budgets": set(), "ports": set(),
                                       "timed": set(), "unbudgeted": set(), "worst": None,
                                       "worst_min": None})
        entry["ports"].add(port)
        if port not in budgets["max"] or port not in budgets["min"]:
            entry["unbudgeted"].add(port)
            continue
        budget = budgets["max"][port]
        budget_min = budgets["min"][port]
        entry["budgets"].add(budget)
        entry["min_budgets"].add(budget_min)
        if row["pin"] == "-":
            continue
        tile = number(row["tile_value"], where)
        flat = number(row["flat_value"], where)
        tile_min = number(row["tile_min"], where)
        flat_min = number(row["flat_min"], where)
        if any(math.isinf(value) for value in (tile, flat, tile_min, flat_min)):
            continue
        late_flat = number(row["flat_ref_late"], where)
        late_tile = number(row["tile_ref_late"], where)
        early_flat = number(row["flat_ref_early"], where)
        early_tile = number(row["tile_ref_early"], where)
        if direction == "input":
            figure = budget + (flat - late_flat) - (tile - late_tile)
            figure_min = budget_min + (flat_min - early_flat) - (tile_min - early_tile)
        else:
            figure = budget + (tile - early_tile) - (flat - early_flat)
            figure_min = budget_min + (tile_min - late_tile) - (flat_min - late_flat)
        entry["timed"].add(port)
        margin = budget - figure
        margin_min = figure_min - budget_min
        figures_out.append((instance, port, direction, row["pin"], f"{budget:g}", f"{figure:.1f}",
                            f"{margin:.1f}", f"{budget_min:g}", f"{figure_min:.1f}", f"{margin_min:.1f}"))
        if entry["worst"] is None or margin < entry["worst"]["margin"]:
            entry["worst"] = {"budget": budget, "figure": figure, "margin": margin,
                              "port": port, "instance": instance}
        if entry["worst_min"] is None or margin_min < entry["worst_min"]["margin"]:
            entry["worst_min"] = {"budget": budget_min, "figure": figure_min, "margin": margin_min,
                                  "port": port, "instance": instance}
    write_csv(folder / "port_figures.csv",
              ("instance", "port", "direction", "pin", "budget_ps", "flat_ps", "margin_ps",
               "min_budget_ps", "flat_min_ps", "min_margin_ps"), figures_out)
    table = []
    for name, _ in GROUPS:
        for direction in ("input", "output"):
            if (name, direction) in worst:
                table.append((name, direction, worst[(name, direction)]))
    return reference, table


def read_sinks(folder):
    columns = ["pin", "owner", "kind", "late", "early"]
    sinks = read_csv(folder / "sinks.csv", columns)
    if not sinks:
        raise Unreadable(f"{folder}/sinks.csv: no clock sink")
    for sink in sinks:
        sink["late"] = number(sink["late"], f"{folder}/sinks.csv")
        sink["early"] = number(sink["early"], f"{folder}/sinks.csv")
        if math.isinf(sink["late"]) or math.isinf(sink["early"]):
            raise Unreadable(f"{folder}: no clock reaches {sink['pin']}")
    return sinks


def read_skew(folder):
    path = folder / "clocks.rpt"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = SKEW_LINE.match(line)
        if match:
            found[match.group(2)] = float(match.group(1))
    if set(found) != {"setup", "hold"}:
        raise Unreadable(f"{path}: no setup and hold skew lines")
    return found


def cluster_reference(folder):
    path = folder / "cluster_constraints.sdc"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    match = REFERENCE.search(path.read_text())
    return match.group(1) if match else "none"


def span(values):
    values = sorted(values)
    if not values:
        return "none"
    if len(values) == 1:
        return f"{values[0]:g}"
    return f"{values[0]:g}-{values[-1]:g}"


def write_csv(path, header, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--unannotated-limit", type=int, required=True)
    options = parser.parse_args()

    lines = []
    failures = []
    errors = []
    sessions = {}
    for name in SESSIONS:
        folder = options.build / name
        try:
            figures = read_figures(folder)
            for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_path_slack",
                        "hold_path_slack", "cells", "tile_cells"):
                if key not in figures:
                    raise Unreadable(f"{folder}/figures.csv has no {key}")
                figures[key] = number(figures[key], f"{folder}/figures.csv {key}")
            for side in ("setup", "hold"):
                if abs(figures[f"{side}_path_slack"] - figures[f"{side}_wns"]) > 0.05:
                    raise Unreadable(f"{folder}: the worst {side} path does not hold the worst slack")
            sinks = read_sinks(folder)
            skew = read_skew(folder)
            reference = cluster_reference(folder)
            ports = port_table(folder, figures)
        except Unreadable as error:
            errors.append(str(error))
            continue
        sessions[name] = (figures, sinks, skew, reference, ports)

    # Inputs
    lines.append("Flat timing of kmte_cluster with eight routed kmte_tile instances")
    lines.append("")
    databases = options.build / "netlist" / "databases.txt"
    if databases.is_file():
        lines.extend(f"  {line}" for line in databases.read_text().splitlines())
    else:
        errors.append(f"missing {databases}")
    if sessions:
        figures = next(iter(sessions.values()))[0]
        for key in ("tile_netlist", "cluster_netlist", "tile_spef", "top_spef"):
            lines.append(f"  {key:<16} {figures.get(key, '?')}")
        lines.append(f"  {'cells':<16} {figures['cells']:.0f} ({figures['tile_cells']:.0f} in each tile)")
        if figures["top_spef"] == "none":
            lines.append("  The top nets carry no parasitics, and their annotation is not judged.")
        lines.append("")

    # Slack and clocks
    header = ("session", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
              "insertion_max_ps", "insertion_pin", "arrival_min_ps", "skew_ps",
              "skew_setup_ps", "skew_hold_ps")
    rows = []
    for name, (figures, sinks, skew, reference, ports) in sessions.items():
        latest = max(sinks, key=lambda sink: sink["late"])
        earliest = min(sinks, key=lambda sink: sink["late"])
        spread = latest["late"] - earliest["late"]
        rows.append((name, f"{figures['setup_wns']:.1f}", f"{figures['setup_tns']:.1f}",
                     f"{figures['hold_wns']:.1f}", f"{figures['hold_tns']:.1f}",
                     f"{latest['late']:.1f}", latest["pin"], f"{earliest['late']:.1f}",
                     f"{spread:.1f}", f"{skew['setup']:.1f}", f"{skew['hold']:.1f}"))
        judged = name.startswith("ss_")
        if judged and figures["setup_wns"] < -1e-6:
            failures.append(f"{name}: setup slack {figures['setup_wns']:.1f} ps")
        if figures["hold_wns"] < -1e-6:
            failures.append(f"{name}: hold slack {figures['hold_wns']:.1f} ps")
        if judged and latest["late"] > options.insertion_limit:
            failures.append(f"{name}: insertion delay {latest['late']:.1f} ps at {latest['pin']} "
                            f"(at most {options.insertion_limit:g})")
        if judged and spread > options.skew_limit:
            failures.append(f"{name}: skew {spread:.1f} ps from {earliest['pin']} to {latest['pin']} "
                            f"(at most {options.skew_limit:g})")
        owners = ["top"] + [f"u_tile_{index}" for index in range(8)]
        for owner in owners:
            if owner == "top" and figures["top_spef"] == "none":
                continue
            for kind in ("unannotated", "partially_annotated"):
                count = int(number(figures.get(f"{kind}_{owner}", "?"), f"{name} {kind}_{owner}"))
                if count > options.unannotated_limit:
                    errors.append(f"{name}: {count} {kind.replace('_', ' ')} drivers in {owner} "
                                  f"(at most {options.unannotated_limit})")
        lines.append(f"{name}: {len(sinks)} clock sinks, cluster ports timed from {reference}")
        if "tile_setup_wns" in figures:
            lines.append(f"  tile alone        setup WNS {number(figures['tile_setup_wns'], name):.1f} ps, "
                         f"hold WNS {number(figures['tile_hold_wns'], name):.1f} ps")
        lines.append(f"  worst setup path  {figures.get('setup_path', '?')}")
        lines.append(f"  worst hold path   {figures.get('hold_path', '?')}")
    write_csv(options.build / "summary.csv", header, rows)
    lines.append("")
    lines.append("Slack and clock arrival (ps). Insertion is the latest clock arrival at a flop or")
    lines.append("memory, skew the spread of the latest arrivals, setup and hold skew those of")
    lines.append("report_clock_skew between registers joined by a path. Setup, insertion and skew")
    lines.append("are judged at SS, hold at SS and FF.")
    lines.append("")
    widths = (9, 10, 12, 10, 12, 10, 8, 7, 7, 7)
    titles = ("Session", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Insertion",
              "Earliest", "Skew", "Setup", "Hold")
    lines.append("  ".join(title.ljust(width) for title, width in zip(titles, widths)))
    for row in rows:
        values = row[:6] + row[7:]
        lines.append("  ".join(value.ljust(width) for value, width in zip(values, widths)))
    lines.append("")

    # Clock arrival by kind of sink
    for name, (figures, sinks, skew, reference, ports) in sessions.items():
        if not name.startswith("ss_"):
            continue
        lines.append(f"Latest clock arrival by kind of sink, {name} (ps).")
        lines.append("")
        lines.append(f"{'Sinks':<12} {'Count':>6} {'Earliest':>9} {'Latest':>9}")
        for title, test in (("top flops", lambda sink: sink["owner"] == "top"),
                            ("tile flops", lambda sink: sink["owner"] != "top" and sink["kind"] == "flop"),
                            ("memories", lambda sink: sink["kind"] == "memory")):
            chosen = [sink["late"] for sink in sinks if test(sink)]
            if chosen:
                lines.append(f"{title:<12} {len(chosen):>6} {min(chosen):>9.1f} {max(chosen):>9.1f}")
            else:
                lines.append(f"{title:<12} {0:>6} {'-':>9} {'-':>9}")
        lines.append("")

    # Port budgets
    for name, (figures, sinks, skew, reference, ports) in sessions.items():
        tile_reference, table = ports
        judged = name.startswith("ss_")
        lines.append(f"Tile port budgets, {name} (ps). The flat figure is the port delay that, on the")
        lines.append("tile constraints, gives the pin's first or last cell the arrival or required time")
        lines.append(f"that it has in the flat cluster, both counted from the clock at {tile_reference}.")
        lines.append("Setup margin is the -max budget less the figure, hold margin the -min figure less")
        lines.append("the budget." + (" Setup is not judged at this corner." if not judged else ""))
        lines.append("")
        lines.append(f"{'Group':<10} {'Dir':<7} {'Max':>7} {'Flat':>8} {'Margin':>8}  {'Min':>6} {'Flat':>8} "
                     f"{'Margin':>8}  {'Timed':>7}  Worst port (setup / hold)")
        group_rows = []
        for group, direction, entry in table:
            budget = span(entry["budgets"])
            budget_min = span(entry["min_budgets"])
            timed = f"{len(entry['timed'])}/{len(entry['ports'])}"
            worst, worst_min = entry["worst"], entry["worst_min"]
            if worst is None:
                lines.append(f"{group:<10} {direction:<7} {budget:>7} {'-':>8} {'-':>8}  {budget_min:>6} "
                             f"{'-':>8} {'-':>8}  {timed:>7}  not timed")
                group_rows.append((group, direction, budget, "", "", "", "", budget_min, "", "", "", "", timed))
                continue
            lines.append(f"{group:<10} {direction:<7} {budget:>7} {worst['figure']:>8.1f} {worst['margin']:>8.1f}  "
                         f"{budget_min:>6} {worst_min['figure']:>8.1f} {worst_min['margin']:>8.1f}  {timed:>7}  "
                         f"{worst['instance']}/{worst['port']} / {worst_min['instance']}/{worst_min['port']}")
            group_rows.append((group, direction, budget, f"{worst['figure']:.1f}", worst["instance"],
                               worst["port"], f"{worst['margin']:.1f}", budget_min,
                               f"{worst_min['figure']:.1f}", worst_min["instance"], worst_min["port"],
                               f"{worst_min['margin']:.1f}", timed))
            if judged and worst["margin"] < -1e-6:
                failures.append(f"{name}: {group} {direction} setup margin {worst['margin']:.1f} ps "
                                f"at {worst['instance']}/{worst['port']}")
            if worst_min["margin"] < -1e-6:
                failures.append(f"{name}: {group} {direction} hold margin {worst_min['margin']:.1f} ps "
                                f"at {worst_min['instance']}/{worst_min['port']}")
        unbudgeted = sorted(set().union(*(entry["unbudgeted"] for _, _, entry in table)))
        if unbudgeted:
            lines.append(f"Ports without a -max or -min delay in the tile constraints: {' '.join(unbudgeted)}")
        write_csv(options.build / name / "port_groups.csv",
                  ("group", "direction", "budget_ps", "flat_ps", "instance", "port", "margin_ps",
                   "min_budget_ps", "flat_min_ps", "min_instance", "min_port", "min_margin_ps", "timed"),
                  group_rows)
        lines.append("")

    # Verdict
    for text in errors:
        lines.append(f"ERROR {text}")
    for text in failures:
        lines.append(f"FAIL  {text}")
    missing = [name for name in SESSIONS if name not in sessions]
    if missing:
        lines.append(f"ERROR sessions without results: {' '.join(missing)}")
    verdict = "FLAT PASS" if not (errors or failures or missing) else \
        f"FLAT FAIL ({len(failures)} limits, {len(errors)} errors)"
    lines.append(verdict)
    (options.build / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "FLAT PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
