#!/usr/bin/env python3
"""worst_paths.py - short excerpts of the worst setup and hold path per mode and corner

Usage: worst_paths.py SIGNOFF_OUT [--demo truncate]

Reads sign-off's path reports (SIGNOFF_OUT/timing/MODE/CORNER/setup.rpt and
hold.rpt, as `signoff run` writes them with the full clock paths) and prints,
for each mode and corner, the worst setup and the worst hold path of the
report: start and end, the clock arrival at both ends, the logic depth, the
largest stage, the buffers on the data path, and what the required time is
made of. It reads every path of each report and exits 1 on a report that is
missing, empty, holds no path, or has a path whose lines it cannot read.
--demo truncate cuts each report after its first path's header, which must
fail.
"""

import os
import re
import sys

CELL_LINE = re.compile(
    r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
PORT_LINE = re.compile(
    r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((in|out)\)\s*$")
TIME_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(\S.*)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def split_paths(text, name):
    blocks = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            blocks.append(current)
        elif current is not None:
            current.append(line)
    if not blocks:
        raise ReportError(f"{name}: no path in the report")
    return blocks


def parse_path(lines, name):
    path = {"start": None, "end": None, "group": None, "type": None,
            "start_kind": "", "end_kind": ""}
    index = 0
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            path["start"] = line.split(":", 1)[1].strip().split(" (")[0]
            if "(" in line:
                path["start_kind"] = line.split("(", 1)[1].rstrip(")")
        elif line.startswith("Endpoint:"):
            path["end"] = line.split(":", 1)[1].strip().split(" (")[0]
            if "(" in line:
                path["end_kind"] = line.split("(", 1)[1].rstrip(")")
        elif line.strip().startswith("(") and path["end"] is None and path["start"]:
            path["start_kind"] = line.strip().strip("()")
        elif line.strip().startswith("(") and path["end"]:
            path["end_kind"] = line.strip().strip("()")
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        elif line.startswith("-----"):
            break
    if not all(path[key] for key in ("start", "end", "group", "type")):
        raise ReportError(f"{name}: a path without its start, end, group or type near '{path['start']}'")

    # Data arrival: the launch clock's lines, the launch register, the logic
    body = lines[index + 1:]
    arrival_at = None
    for number, line in enumerate(body):
        if line.strip().endswith("data arrival time"):
            arrival_at = number
            break
    if arrival_at is None:
        raise ReportError(f"{name}: path to {path['end']} has no data arrival time")
    launch = None
    stages = []
    start_pin_prefix = path["start"] + "/"
    in_clock = False
    reference = None
    for line in body[:arrival_at]:
        text = line.strip()
        if not text:
            continue
        if text.endswith("(rise edge)") or text.endswith("(fall edge)"):
            in_clock = True
            continue
        cell = CELL_LINE.match(line)
        port = PORT_LINE.match(line)
        if cell:
            pin, master = cell.group(7), cell.group(8)
            time, delay = float(cell.group(5)), float(cell.group(4))
            if in_clock and pin.startswith(start_pin_prefix) and launch is None:
                # the launch register's clock pin ends the clock path
                launch = time
                in_clock = False
                continue
            if in_clock:
                reference = (pin, time)
                continue
            stages.append((pin, master, delay, time))
        elif port:
            if in_clock:
                continue
            stages.append((port.group(7), port.group(8), float(port.group(4)), float(port.group(5))))
        elif TIME_LINE.match(line):
            words = TIME_LINE.match(line).group(3)
            if words.startswith("clock") or words.startswith("input external delay") \
                    or words.startswith("clock network delay"):
                if words.startswith("input external delay"):
                    # the input delay counts from the clock at a reference pin
                    path["input_delay"] = float(TIME_LINE.match(line).group(1))
                    if reference is not None:
                        path["reference"] = reference
                    in_clock = False
                continue
            raise ReportError(f"{name}: cannot read this line of the path to {path['end']}: {text}")
        else:
            raise ReportError(f"{name}: cannot read this line of the path to {path['end']}: {text}")
    path["launch"] = launch
    path["arrival"] = float(body[arrival_at].split()[0])

    # Required time: the capture clock's lines and what is added to them
    capture = None
    required_terms = []
    end_pin_prefix = path["end"] + "/"
    slack = None
    for line in body[arrival_at + 1:]:
        text = line.strip()
        if not text or text.startswith("-----"):
            continue
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match.group(1))
            break
        cell = CELL_LINE.match(line)
        if cell:
            if cell.group(7).startswith(end_pin_prefix) and capture is None:
                capture = float(cell.group(5))
            continue
        if PORT_LINE.match(line):
            continue
        timed = TIME_LINE.match(line)
        if timed:
            words = timed.group(3)
            if words in ("data required time", "data arrival time"):
                continue
            if words.startswith("clock ") and ("edge" in words or "source latency" in words
                                               or "network delay" in words):
                continue
            required_terms.append((words, float(timed.group(1))))
            continue
        if text in ("data required time", "data arrival time"):
            continue
        tail = re.match(r"^\s*(-?[\d.]+)\s+(data required time|data arrival time)$", line)
        if tail:
            continue
        raise ReportError(f"{name}: cannot read this line of the path to {path['end']}: {text}")
    if slack is None:
        raise ReportError(f"{name}: path to {path['end']} has no slack")
    path["capture"] = capture
    path["required_terms"] = required_terms
    path["slack"] = slack
    path["stages"] = stages
    return path


def describe(kind, mode, corner, path):
    ps = lambda value: f"{value * 1000:.1f}"
    logic = [stage for stage in path["stages"] if stage[1] not in ("in", "out")]
    # the last stage is the endpoint's input pin
    cells = [stage for stage in logic if not stage[0].startswith(path["end"] + "/")
             and not stage[0].startswith(path["start"] + "/")]
    launch_stage = [stage for stage in logic if stage[0].startswith(path["start"] + "/")]
    buffers = [stage for stage in cells if re.match(r"^BUF", stage[1])]
    largest = max(cells, key=lambda stage: stage[2]) if cells else None
    lines = [f"{kind} {mode} {corner}: slack {float(ps(path['slack'])):+.1f} ps, path group {path['group']}"]
    if path["launch"] is not None:
        launch = "launch clock at " + ps(path["launch"]) + " ps"
    elif "reference" in path:
        launch = (f"input delay {ps(path['input_delay'])} ps from the clock at {path['reference'][0]}, "
                  f"{ps(path['reference'][1])} ps")
    else:
        launch = f"input delay {ps(path.get('input_delay', 0.0))} ps from the ideal clock"
    lines.append(f"  start {path['start']} ({path['start_kind']}), {launch}")
    capture = "capture clock at " + ps(path["capture"]) + " ps" if path["capture"] is not None \
        else "no capture clock path (port or exception)"
    lines.append(f"  end   {path['end']} ({path['end_kind']}), {capture}")
    lines.append(f"  data arrival {ps(path['arrival'])} ps; logic depth {len(cells)} cells, "
                 f"{len(buffers)} of them buffers ({ps(sum(stage[2] for stage in buffers))} ps)")
    if launch_stage:
        lines.append(f"  clock to output {ps(launch_stage[0][2])} ps at {launch_stage[0][0]} ({launch_stage[0][1]})")
    if largest:
        lines.append(f"  largest stage {ps(largest[2])} ps at {largest[0]} ({largest[1]})")
    if path["required_terms"]:
        lines.append("  required: " + ", ".join(f"{words} {float(ps(value)):+.1f}" for words, value
                                                  in path["required_terms"]))
    return lines


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    root = argv[1]
    demo = len(argv) > 3 and argv[2] == "--demo" and argv[3] == "truncate"
    if len(argv) > 2 and not demo:
        print(f"WORST-PATHS FAIL: unknown arguments {argv[2:]}")
        return 2
    timing = os.path.join(root, "timing")
    if not os.path.isdir(timing):
        print(f"WORST-PATHS FAIL: no timing folder in {root}")
        return 1
    failures = 0
    modes = sorted(os.listdir(timing))
    if not modes:
        print(f"WORST-PATHS FAIL: no mode in {timing}")
        return 1
    for mode in modes:
        for corner in ("SS", "TT", "FF"):
            for kind, file in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                name = os.path.join(timing, mode, corner, file)
                try:
                    if not os.path.isfile(name) or os.path.getsize(name) == 0:
                        raise ReportError(f"{name}: missing or empty")
                    with open(name) as handle:
                        text = handle.read()
                    if demo:
                        first = text.find("Startpoint:")
                        text = text[:text.find("\n", text.find("Path Type:", first)) + 1] \
                            + "     1    0.7515    0.0067 garbled line\n"
                    paths = [parse_path(block, name) for block in split_paths(text, name)]
                    worst = min(paths, key=lambda path: path["slack"])
                    print("\n".join(describe(kind, mode, corner, worst)))
                except ReportError as error:
                    print(f"WORST-PATHS FAIL: {error}")
                    failures += 1
    if failures:
        print(f"WORST-PATHS FAIL: {failures} reports not read")
        return 1
    print("WORST-PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
