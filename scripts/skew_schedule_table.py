#!/usr/bin/env python3

import argparse
import csv
import math
import os
import shlex
import subprocess
import sys

from check_clocks import LANDING_TOLERANCE, OFFSET_LIMIT, PORT_WINDOW, SKEW_LIMIT

FIELDS = ["pin", "clock", "arrival_ps", "group", "port_register"]

# The schedule is Tcl, so tclsh reads it as the flow does. Whitespace in a value is folded to
# single spaces, so that every value fits on one tab-separated line.
SCHEDULE_DUMP = r"""
source $schedule_file
foreach group [dict keys $skew_schedule] {
  puts "group\t$group"
  foreach key {members direction offset reason} {
    if { [dict exists $skew_schedule $group $key] } {
      puts "$key\t[regsub -all {\s+} [string trim [dict get $skew_schedule $group $key]] { }]"
    }
  }
}
"""

# Member queries of the schedule, with their argument count and how the document states them
MEMBER_RULES = {
    "macro_clock_pins": (1, "clock pins (``clk``, ``wclk``, ``rclk``) of the macros named ``{0}``"),
    "macro_capture_clock_pins": (1, "registers that capture a read of the macros named ``{0}`` in the "
                                    "same cycle, port registers left out"),
    "loop_register_clock_pins": (0, "registers of ``u_window`` and ``u_issue``, less the translation and "
                                    "replay capture registers and the port registers"),
}


class Failure(Exception):
    pass


# SCHEDULE
def read_schedule(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    script = "set schedule_file {" + path + "}\n" + SCHEDULE_DUMP
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failure(f"{path}: {result.stderr.strip() or 'tclsh failed'}")
    schedule = {}
    group = None
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        if key == "group":
            group = value
            schedule[group] = {}
        elif group is not None and key in ("members", "direction", "offset", "reason"):
            schedule[group][key] = value
        else:
            raise Failure(f"{path}: cannot read the schedule line {line!r}")
    if not schedule:
        raise Failure(f"{path}: no groups in skew_schedule")
    for group, entry in schedule.items():
        for key in ("members", "direction", "offset", "reason"):
            if not entry.get(key):
                raise Failure(f"{path}: group {group} has no {key}")
        if entry["direction"] not in ("early", "late"):
            raise Failure(f"{path}: group {group} has direction {entry['direction']}")
        try:
            entry["offset"] = float(entry["offset"])
        except ValueError:
            raise Failure(f"{path}: group {group} has offset {entry['offset']!r}")
        query, *arguments = entry["members"].split()
        if query not in MEMBER_RULES:
            raise Failure(f"{path}: group {group} finds its members by {query}, which this script cannot "
                          f"describe; add it to MEMBER_RULES")
        count, text = MEMBER_RULES[query]
        if len(arguments) != count:
            raise Failure(f"{path}: group {group}: {query} takes {count} arguments, not {len(arguments)}")
        entry["rule"] = text.format(*arguments)
    return schedule


# CLOCK SINKS
def read_sinks(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file, run make checks first")
    notes = {}
    sinks = []
    header = False
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\r\n")
            where = f"{path}:{number}"
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                notes[key] = value
                continue
            fields = next(csv.reader([line]), [])
            if not header:
                if fields != FIELDS:
                    raise Failure(f"{where}: header {line!r}, expected {','.join(FIELDS)}")
                header = True
                continue
            if len(fields) != len(FIELDS):
                raise Failure(f"{where}: {len(fields)} fields where {len(FIELDS)} are expected: {line!r}")
            pin, clock, arrival, groups, port = fields
            try:
                arrival = float(arrival)
            except ValueError:
                arrival = math.nan
            if not pin or not clock or not math.isfinite(arrival) or port not in ("0", "1"):
                raise Failure(f"{where}: cannot read {line!r}")
            sinks.append({"pin": pin, "clock": clock, "arrival": arrival, "groups": groups.split(),
                          "port": port == "1"})
    if not header or not sinks:
        raise Failure(f"{path}: no clock sinks")
    for key in ("database", "parasitics"):
        if key not in notes:
            raise Failure(f"{path}: no '# {key}' line")
    return notes, sinks


# LANDINGS
def measure(schedule, sinks, path):
    link = [sink for sink in sinks if sink["clock"] == "clk_link"]
    balanced = [sink["arrival"] for sink in link if not sink["groups"]]
    if not balanced:
        raise Failure(f"{path}: no clk_link sink outside the groups")
    latency = sum(balanced) / len(balanced)

    unknown = sorted({group for sink in sinks for group in sink["groups"] if group not in schedule})
    if unknown:
        raise Failure(f"{path}: groups {', '.join(unknown)} are not in the schedule")
    doubled = [sink["pin"] for sink in sinks if len(sink["groups"]) > 1]
    if doubled:
        raise Failure(f"{path}: {len(doubled)} pins in two groups, first {doubled[0]}")

    rows = []
    for group, entry in schedule.items():
        members = [sink for sink in sinks if group in sink["groups"]]
        if not members:
            raise Failure(f"{path}: scheduled group {group} has no measurement")
        stray = [sink["pin"] for sink in members if sink["clock"] != "clk_link"]
        if stray:
            raise Failure(f"{path}: {len(stray)} members of {group} are not on clk_link alone, first {stray[0]}")
        target = latency + entry["offset"]
        arrivals = [sink["arrival"] for sink in members]
        worst = max(members, key=lambda sink: abs(sink["arrival"] - target))
        rows.append({
            "group": group,
            "count": len(members),
            "target": target,
            "worst": worst,
            "deviation": abs(worst["arrival"] - target),
            "low": min(arrivals),
            "high": max(arrivals),
        })

    ports = [sink["arrival"] for sink in link if sink["port"]]
    if not ports:
        raise Failure(f"{path}: no clk_link port register")
    port_mean = sum(ports) / len(ports)
    summary = {
        "latency": latency,
        "balanced": (len(balanced), min(balanced), max(balanced)),
        "ports": (len(ports), min(ports), max(ports), port_mean, max(abs(value - port_mean) for value in ports)),
    }
    return rows, summary


# DOCUMENT
def cell(text, first=False):
    return f"   {'* -' if first else '  -'} {text}"


def document(schedule, rows, summary, notes, run, command):
    latency = summary["latency"]
    count, balanced_low, balanced_high = summary["balanced"]
    port_count, port_low, port_high, port_mean, port_worst = summary["ports"]
    landed = sum(row["deviation"] <= LANDING_TOLERANCE for row in rows)
    inside = sum(max(abs(row["low"] - latency), abs(row["high"] - latency)) <= OFFSET_LIMIT for row in rows)

    lines = [
        f"Generated by ``{command}``, so change the schedule or the run and not this file.",
        "",
        "=============",
        "Skew schedule",
        "=============",
        "",
        f"The figures are from {run}, on its database ``{notes['database']}``. Its parasitics were "
        f"{notes['parasitics']}. Each latency is the latest rising arrival of ``clk_link`` at a clock pin "
        "at SS with the late derate of the constraints. The balanced latency is the mean over the "
        "``clk_link`` clock pins outside every group, port registers included, and a group's target is "
        "that latency plus its offset. The worst member is the one farthest from the target.",
        "",
        f"{landed} of {len(rows)} groups land within {LANDING_TOLERANCE:.0f} ps of their target, and "
        f"{inside} of {len(rows)} lie within {OFFSET_LIMIT:.0f} ps of the balanced latency.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 18 6 22 7 15 6 8 8",
        "",
        cell("group", True),
        cell("members"),
        cell("offset (ps)"),
        cell("reason"),
        cell("target (ps)"),
        cell("worst member (ps)"),
        cell("spread (ps)"),
        cell(f"within {LANDING_TOLERANCE:.0f} ps of target"),
        cell(f"within {OFFSET_LIMIT:.0f} ps of balanced"),
    ]
    for row in rows:
        entry = schedule[row["group"]]
        worst = row["worst"]
        low = row["low"] - latency
        high = row["high"] - latency
        lines += [
            cell(f"``{row['group']}``", True),
            cell(f"{entry['rule']}, {row['count']:,} pins"),
            cell(f"{entry['offset']:+.0f} ({entry['direction']})"),
            cell(entry["reason"][0].upper() + entry["reason"][1:]),
            cell(f"{row['target']:.1f}"),
            cell(f"{worst['arrival']:.1f} (offset {worst['arrival'] - latency:+.1f}) at ``{worst['pin']}``"),
            cell(f"{row['high'] - row['low']:.1f}"),
            cell(f"{'yes' if row['deviation'] <= LANDING_TOLERANCE else 'no'}, {row['deviation']:.1f} ps off"),
            cell(f"{'yes' if max(abs(low), abs(high)) <= OFFSET_LIMIT else 'no'}, {low:+.1f} to {high:+.1f}"),
        ]
    lines += [
        cell("balanced latency", True),
        cell(f"``clk_link`` clock pins outside every group, {count:,} pins"),
        cell("0"),
        cell("Reference of every offset"),
        cell("not scheduled"),
        cell(f"{latency:.1f} mean, {balanced_low:.1f} to {balanced_high:.1f}"),
        cell(f"{balanced_high - balanced_low:.1f} (limit {SKEW_LIMIT:.0f})"),
        cell("not scheduled"),
        cell("not scheduled"),
        cell("port registers", True),
        cell(f"``clk_link`` registers next to a data port, {port_count:,} pins"),
        cell("none"),
        cell("Never scheduled, held near their mean for the port budgets"),
        cell("not scheduled"),
        cell(f"{port_mean:.1f} mean, {port_low:.1f} to {port_high:.1f}"),
        cell(f"{port_high - port_low:.1f}, {port_worst:.1f} from the mean "
             f"(limit {PORT_WINDOW['clk_link']:.0f} from the mean)"),
        cell("not scheduled"),
        cell("not scheduled"),
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="clock sink list that make checks writes (clocks.csv)")
    parser.add_argument("schedule", help="the skew schedule")
    parser.add_argument("--run", required=True, help="the run that made the sink list, as in 'run 27'")
    parser.add_argument("--output", required=True, help="the document to write")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        raise Failure("--run is empty")

    schedule = read_schedule(arguments.schedule)
    notes, sinks = read_sinks(arguments.sinks)
    rows, summary = measure(schedule, sinks, arguments.sinks)
    command = shlex.join(["python3"] + sys.argv)
    text = document(schedule, rows, summary, notes, arguments.run.strip(), command)

    # A failed run leaves the previous document in place
    partial = arguments.output + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, arguments.output)
    print(f"{arguments.output}: {len(rows)} groups from {arguments.sinks} ({arguments.run.strip()})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, csv.Error, subprocess.SubprocessError) as error:
        print(f"skew schedule table not written: {error}", file=sys.stderr)
        sys.exit(1)
