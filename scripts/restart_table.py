# ============================================================================
# restart_table.py - link restart latencies on RTL and netlist
# ============================================================================

import argparse
import glob
import os
import re
import sys

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SIGNOFF_OUT = os.path.join(PROJECT_ROOT, "build", "signoff", "ashtabula")

RESTART_COUNT = 6
LANE_COUNT = 4
LATENCY_LIMIT_NS = 70.53

NUMBER = r"-?\d+(?:\.\d+)?"
LANE_LIST = ",".join([NUMBER] * LANE_COUNT)
ROW = re.compile(
    r"^RESTART (?P<restart>\d+)"
    r" last_lane=(?P<last_lane>\d+)"
    rf" phase_ns=(?P<phase>{LANE_LIST})"
    rf" skew_words=(?P<skew>{LANE_LIST})"
    r" input_delay_ps=(?P<delay>\d+)"
    r" frame_to_sample_cycles=(?P<cycles>-?\d+)"
    rf" lane_latency_ns=(?P<latency>{NUMBER})"
    rf" limit_ns=(?P<limit>{NUMBER})$"
)


class Verdict:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def judge(self, condition, message):
        if condition:
            self.lines.append(f"pass  {message}")
        else:
            self.lines.append(f"FAIL  {message}")
            self.failures += 1


def read_log(path, verdict, label):
    rows = {}
    bench_pass = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.strip() == "BENCH PASS":
                bench_pass = True
            if not line.startswith("RESTART"):
                continue
            match = ROW.match(line)
            if not match:
                verdict.judge(False, f"{label}: line {number} does not parse: {line[:60]}")
                continue
            restart = int(match["restart"])
            if restart in rows:
                verdict.judge(False, f"{label}: restart {restart} printed twice")
                continue
            rows[restart] = {
                "last_lane": int(match["last_lane"]),
                "phase": [float(value) for value in match["phase"].split(",")],
                "skew": [float(value) for value in match["skew"].split(",")],
                "delay_ns": int(match["delay"]) / 1000.0,
                "cycles": int(match["cycles"]),
                "latency": float(match["latency"]),
                "limit": float(match["limit"]),
            }
    verdict.judge(bench_pass, f"{label}: the bench ends with BENCH PASS")
    return rows


def judge_log(rows, verdict, label):
    missing = [str(restart) for restart in range(RESTART_COUNT) if restart not in rows]
    extra = [str(restart) for restart in sorted(rows) if restart >= RESTART_COUNT]
    verdict.judge(not missing, f"{label}: restarts 0 to {RESTART_COUNT - 1} printed"
                  + (f", restart {', '.join(missing)} missing" if missing else ""))
    if extra:
        verdict.judge(False, f"{label}: restart {', '.join(extra)} beyond the {RESTART_COUNT} of the run")
    if not rows:
        return

    low = min(row["cycles"] for row in rows.values())
    high = max(row["cycles"] for row in rows.values())
    verdict.judge(high == low and low > 0,
                  f"{label}: frame-pulse-to-sample latency {low} to {high} core cycles over {len(rows)} restarts,"
                  f" spread {high - low}, at most 0")

    worst = max(rows.values(), key=lambda row: row["latency"])
    verdict.judge(worst["latency"] <= LATENCY_LIMIT_NS,
                  f"{label}: longest lane latency {worst['latency']:.3f} ns, at most {LATENCY_LIMIT_NS}")
    limits = sorted({row["limit"] for row in rows.values()})
    verdict.judge(limits == [LATENCY_LIMIT_NS],
                  f"{label}: the bench's lane latency limit is {LATENCY_LIMIT_NS} ns")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def log_table(rows):
    header = (["Restart", "Last lane"]
              + [f"Phase {lane}" for lane in range(LANE_COUNT)]
              + [f"Skew {lane}" for lane in range(LANE_COUNT)]
              + ["Input delay (ns)", "Frame to sample (cycles)", "Lane latency (ns)", "Result"])
    body = []
    for restart in sorted(rows):
        row = rows[restart]
        result = "pass" if row["latency"] <= LATENCY_LIMIT_NS else "FAIL"
        body.append([str(restart), str(row["last_lane"])]
                    + [f"{value:.3f}" for value in row["phase"]]
                    + [f"{value:.3f}" for value in row["skew"]]
                    + [f"{row['delay_ns']:.1f}", str(row["cycles"]), f"{row['latency']:.3f}", result])
    return table(header, body)


def main():
    parser = argparse.ArgumentParser(description="restart table of the bench's restart run")
    parser.add_argument("--rtl", default=os.environ.get(
        "RESTART_RTL_LOGS", os.path.join(SIGNOFF_OUT, "bench", "run.test=restart,*.log")))
    parser.add_argument("--gates", default=os.environ.get(
        "RESTART_GATE_LOGS", os.path.join(SIGNOFF_OUT, "gatesim", "final", "run.test=restart,*.log")))
    parser.add_argument("--out", default=os.environ.get(
        "CHECK_OUT", os.path.join(PROJECT_ROOT, "build", "checks")))
    arguments = parser.parse_args()

    verdict = Verdict()
    sections = []
    all_cycles = set()
    run_count = 0

    for kind, pattern in (("RTL", arguments.rtl), ("final netlist", arguments.gates)):
        paths = sorted(path for path in glob.glob(pattern) if os.path.isfile(path))
        verdict.judge(bool(paths), f"{kind}: restart log {pattern} found" if paths
                      else f"{kind}: no restart log matches {pattern}")
        for path in paths:
            label = f"{kind} {os.path.basename(path)}"
            try:
                rows = read_log(path, verdict, label)
            except OSError as error:
                verdict.judge(False, f"{label}: cannot read the log ({error.strerror})")
                continue
            judge_log(rows, verdict, label)
            title = f"{kind}, {path}"
            sections += [title, "-" * len(title), ""]
            if not rows:
                sections += ["The log holds no restart row.", ""]
                continue
            all_cycles.update(row["cycles"] for row in rows.values())
            run_count += 1
            sections += log_table(rows) + [""]

    if run_count > 1:
        low, high = min(all_cycles), max(all_cycles)
        verdict.judge(high == low,
                      f"frame-pulse-to-sample latency {low} to {high} core cycles over all {run_count} runs,"
                      f" spread {high - low}, at most 0")

    lines = [
        "Link restarts",
        "=============",
        "",
        "The following tables give each restart of the bench's restart run on RTL",
        "and on the final netlist. A lane's phase is the time in ns from the frame",
        "timing's F0 to its marker launch t_M, modulo one word, and its skew is the",
        "time in words by which its marker comes before the last lane's. The frame",
        "to sample figure counts core cycles from the frame pulse to the sample of",
        "the first report, and the lane latency runs from word 0 at the last lane's",
        f"port to the aligned core sample, against {LATENCY_LIMIT_NS} ns.",
        "",
    ] + sections + verdict.lines

    os.makedirs(arguments.out, exist_ok=True)
    table_file = os.path.join(arguments.out, "restart_table.txt")
    with open(table_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("\n".join(lines))
    print(f"table written to {table_file}")
    if verdict.failures:
        print(f"RESTART-TABLE FAIL: {verdict.failures} checks missed")
        return 1
    print("RESTART-TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
