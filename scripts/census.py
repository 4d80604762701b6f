#!/usr/bin/env python3
"""Sorts the paths of a timing census into path classes."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
REVISIONS = ("flow", "kit")
CHECKS = ("setup", "hold")

MACRO_KINDS = {
    "fifo_ram": "FIFO 2P 512x32",
    "fft_ram": "FFT bank 2P 256x32",
    "eq_ram": "eq_ram and pp_ram 1P 512x32",
    "pp_ram": "eq_ram and pp_ram 1P 512x32",
    "state_ram": "state_ram 1P 512x64",
}

# classes by the end register below u_core, first match wins
END_CLASSES = [
    (r"u_fft_core/(diff_|top_c|shared_|real_term|imag_term|bottom_c|coef_|sin_c|cos_c|angle_c)",
     "butterfly and twiddle multiply (fft_core)"),
    (r"u_tone_pass/(u_split/|split_|x_real|x_imag|zk_|even_|twiddle_|cos_early|cos_negative)",
     "tone pass split multiply (tone_dot u_split)"),
    (r"u_tone_pass/(u_divider/|norm_|lead\[)",
     "tone pass reciprocal (tone_divider)"),
    (r"u_tone_pass/(u_product/|product_|magnitude_lead|shift_|lead_real|inverse_|scaled|y_|top_real|"
     r"coarse_|exponent_|word)",
     "tone pass equalizer and inverse multiply (tone_dot u_product)"),
    (r"u_tone_pass/(u_square/|square_|power_held)",
     "tone pass slicer and error power (tone_slicer, tone_square)"),
    (r"u_noise_map/(update_word|slot_bits)",
     "state update accumulate and compare (noise_map)"),
    (r"u_noise_map/(scaled|scale_)",
     "threshold scaling (noise_map)"),
    (r"u_reg_file/(read_value|spi_rdata)",
     "register file read mux (reg_file)"),
]

# lines of an OpenSTA path report
NUMBER = r"-?\d+\.\d+"
OUTPUT_ROW = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
INPUT_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)$")
LABELLED = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(?:[v^] )?(clock source latency|clock network delay "
                      r"\((?:propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism|"
                      r"library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|"
                      r"input external delay|output external delay|max_delay|min_delay|"
                      r"time borrowed from endpoint|time given to startpoint)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
BORROW = re.compile(rf"^(\S+ nominal pulse width|clock latency difference|library setup time|max time borrow|"
                    rf"actual time borrow|open edge clock latency|borrow limit|clock uncertainty)\s+{NUMBER}$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-{20,}$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
POINT_KIND = re.compile(r"^\s+\((.+)\)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self, check, scene, start, start_kind):
        self.check = check
        self.mode, self.corner, self.revision = scene
        self.start = start
        self.start_kind = start_kind
        self.end = self.end_kind = self.group = None
        self.launch = []
        self.capture = []
        self.arrival = self.required = self.slack = None


def parse_report(path, check, scene, several=False):
    """Reads one report. A line that the timer does not write stops the census, and so does a
    path cut short. A report of several requests (several) may say that one found no path."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths = []
    warnings = []
    current = None
    section = "between"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"

        if section == "borrow":
            if not line.strip():
                section = "between"
            elif not (RULE.match(line) or BORROW.match(line)):
                raise ReportError(f"{where}: unparsed line in the time borrowing: {line!r}")
            continue

        if current is None:
            match = POINT.match(line)
            if not line.strip():
                continue
            if line == "Time Borrowing Information" and paths:
                section = "borrow"
            elif line.startswith("[WARNING STA-"):
                warnings.append(line)
            elif line == "No paths found." and (several or not paths):
                pass
            elif match and match.group(1) == "Startpoint":
                current = TimingPath(check, scene, match.group(2), match.group(3))
                section = "points"
            else:
                raise ReportError(f"{where}: unexpected line between paths: {line!r}")
            continue

        if section == "points":
            match = POINT.match(line)
            kind = POINT_KIND.match(line)
            if match and match.group(1) == "Endpoint" and current.end is None:
                current.end, current.end_kind = match.group(2), match.group(3)
            elif kind and current.end is None and current.start_kind is None:
                current.start_kind = kind.group(1)
            elif kind and current.end is not None and current.end_kind is None:
                current.end_kind = kind.group(1)
            elif line.startswith("Path Group: "):
                current.group = line[len("Path Group: "):]
            elif line.startswith("Path Type: "):
                if line != "Path Type: " + ("max" if check == "setup" else "min"):
                    raise ReportError(f"{where}: a {check} report holds {line!r}")
            elif HEADER.match(line):
                section = "header"
            elif line.strip():
                raise ReportError(f"{where}: unexpected line in the path head: {line!r}")
            continue

        if section == "header":
            if not RULE.match(line):
                raise ReportError(f"{where}: no rule under the column header")
            section = "launch"
            continue

        if section in ("launch", "capture"):
            total = TOTAL.match(line)
            if total and section == "launch" and total.group(2) == "data arrival time":
                current.arrival = float(total.group(1))
                section = "gap"
            elif total and section == "capture" and total.group(2) == "data required time":
                current.required = float(total.group(1))
                section = "summary"
            elif total:
                raise ReportError(f"{where}: {total.group(2)} out of place")
            else:
                rows = current.launch if section == "launch" else current.capture
                rows.append(row_of(line, where))
            continue

        if section == "gap":
            if line.strip():
                raise ReportError(f"{where}: no blank line after the arrival time")
            section = "capture"
            continue

        # summary: the two totals again, then the slack
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        if RULE.match(line):
            continue
        if total:
            value = float(total.group(1))
            if total.group(2) == "data required time" and value != current.required or \
                    total.group(2) == "data arrival time" and value != -current.arrival:
                raise ReportError(f"{where}: the summary's {total.group(2)} differs from the path's")
            continue
        if not slack:
            raise ReportError(f"{where}: unparsed line in the path summary: {line!r}")
        current.slack = float(slack.group(1))
        check_path(current, where)
        paths.append(current)
        current = None
        section = "between"

    if current is not None:
        raise ReportError(f"{path}: report ends inside the path to {current.end}")
    return paths, warnings


def row_of(line, where):
    match = OUTPUT_ROW.match(line)
    if match:
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        return {"kind": "output", "delay": float(delay), "time": float(time), "pin": pin, "cell": cell}
    match = INPUT_ROW.match(line)
    if match:
        slew, delay, time, edge, pin, cell = match.groups()
        return {"kind": "input", "delay": float(delay), "time": float(time), "pin": pin, "cell": cell}
    match = CLOCK_EDGE.match(line)
    if match:
        delay, time, clock, edge = match.groups()
        return {"kind": "edge", "delay": float(delay), "time": float(time), "clock": clock}
    match = LABELLED.match(line)
    if match:
        delay, time, label = match.groups()
        return {"kind": "label", "delay": float(delay), "time": float(time), "label": label}
    raise ReportError(f"{where}: unparsed line in the path: {line!r}")


def close(a, b, scale=0.0):
    """Equal within the report's rounding. The timer keeps times in single precision, which
    loses up to a picosecond at the far edges of clocks with no common period."""
    return abs(a - b) <= 0.00015 + 1.5e-7 * max(abs(a), abs(b), abs(scale))


def check_path(path, where):
    """The figures of a path must add up, so that a garbled number can't pass."""
    for name in ("end", "group"):
        if getattr(path, name) is None:
            raise ReportError(f"{where}: path without {name}")
    if not path.launch or not path.capture:
        raise ReportError(f"{where}: path without launch or capture rows")
    for rows, total in ((path.launch, path.arrival), (path.capture, path.required)):
        previous = 0.0
        for row in rows:
            if row["kind"] != "edge" and not close(previous + row["delay"], row["time"]):
                raise ReportError(f"{where}: times do not add up at {row.get('pin', row.get('label'))}")
            previous = row["time"]
        if not close(previous, total):
            raise ReportError(f"{where}: total {total} is not the last time {previous}")
    if path.check == "setup":
        expected = path.required - path.arrival
    else:
        expected = path.arrival - path.required
    if not close(expected, path.slack, max(abs(path.arrival), abs(path.required))):
        raise ReportError(f"{where}: slack {path.slack} does not follow from the times")
    measure(path, where)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def measure(path, where):
    """Splits the arrival into clock, clock-to-output, cells and wires (net delays)."""
    launch = path.launch
    edges = [row for row in launch if row["kind"] == "edge"]
    starts = [index for index, row in enumerate(launch) if row["kind"] in ("input", "output")
              and path.start in (instance_of(row["pin"]), row["pin"])]
    if not starts:
        raise ReportError(f"{where}: startpoint {path.start} not among the rows")
    first = starts[0]
    path.launch_latency = None
    path.clock_to_output = None
    if launch[first]["kind"] == "input":
        if edges:
            path.launch_latency = launch[first]["time"] - edges[0]["time"]
        if first + 1 >= len(launch) or launch[first + 1]["kind"] != "output":
            raise ReportError(f"{where}: no output after the start's clock pin")
        path.clock_to_output = launch[first + 1]["delay"]
        data = launch[first + 2:]
    else:
        network = [row["delay"] for row in launch[:first]
                   if row["kind"] == "label" and row["label"].startswith("clock network delay")]
        if network:
            path.launch_latency = network[0]
        data = launch[first + 1:]
    if not data or data[-1]["kind"] != "input":
        raise ReportError(f"{where}: data path does not end on a pin")
    path.end_pin = data[-1]["pin"]
    path.depth = sum(1 for row in data if row["kind"] == "output")
    path.cell_delay = sum(row["delay"] for row in data if row["kind"] == "output")
    path.pad_delay = sum(row["delay"] for row in data if row["kind"] == "output" and "IOPad" in row["cell"])
    path.buffer_delay = sum(row["delay"] for row in data if row["kind"] == "output" and BUFFER.match(row["cell"]))
    path.wire_delay = sum(row["delay"] for row in data if row["kind"] == "input")

    capture = path.capture
    edges = [row for row in capture if row["kind"] == "edge"]
    pins = [row for row in capture if row["kind"] in ("input", "output")]
    path.capture_latency = pins[-1]["time"] - edges[0]["time"] if edges and pins else None
    labels = {row["label"]: row["delay"] for row in capture if row["kind"] == "label"}
    path.pessimism = labels.get("clock reconvergence pessimism", 0.0)
    path.skew = None
    if path.launch_latency is not None and path.capture_latency is not None:
        path.skew = path.capture_latency - path.launch_latency


def unit_of(name):
    if name.startswith("u_core/"):
        return name.split("/")[1]
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    return name.split("/")[0]


def macro_kind(name):
    match = re.match(r"^u_core/(fifo_ram|fft_ram|eq_ram|pp_ram|state_ram)\d?/u_sram$", name)
    return MACRO_KINDS[match.group(1)] if match else None


def classify(path):
    if path.group == "asynchronous":
        return "reset recovery and removal"
    if "clock gating" in (path.end_kind or ""):
        return "clock gate enables"
    if macro_kind(path.start):
        return f"{macro_kind(path.start)} reads"
    if macro_kind(path.end):
        return f"{macro_kind(path.end)} address and write inputs"
    inner = path.end[len("u_core/"):] if path.end.startswith("u_core/") else path.end
    for pattern, name in END_CLASSES:
        if re.match(pattern, inner):
            return name
    if "u_llr_out" in path.start + path.end or path.end.startswith("llr_"):
        return "LLR bus (llr_out)"
    start, end = unit_of(path.start), unit_of(path.end)
    return f"{start} into {end}" if start != end else f"{start} internal"


def fix_for(path, margin):
    """The fix that the worst path's own figures point to, tried in the order placement and
    buffering, the clock, retiming. Placement and buffering are counted to win half of
    the wires' and buffers' delay. The clock loses what the capture clock arrives before the
    launch clock, less the pessimism that the shared tree gives back."""
    deficit = margin - path.slack
    macro_end = macro_kind(path.end)
    if path.check == "hold":
        if path.skew is not None and path.skew + path.pessimism >= deficit:
            return "macro clock no later than its input flops" if macro_end else "clock skew"
        return "hold padding"
    clock_loss = max(0.0, -(path.skew or 0.0) - path.pessimism)
    placement = (path.wire_delay + path.buffer_delay) / 2
    if macro_kind(path.start):
        if clock_loss >= deficit:
            return "macro clock no later than its read flops"
        if clock_loss + placement >= deficit:
            return "macro clock and read flop at the pin"
        return "macro clock ahead of its read flops"
    if placement >= deficit:
        return "placement and buffering"
    if clock_loss >= deficit:
        return "clock skew"
    if clock_loss + placement >= deficit:
        return "placement and clock skew"
    return "RTL retiming"


def read_scene(folder, scene, check, margin):
    mode, corner, revision = scene
    base = folder / mode / corner / revision
    summary = base / "summary.txt"
    if not summary.is_file():
        raise ReportError(f"{summary}: missing")
    text = summary.read_text().splitlines()
    if not text or text[-1] != "end":
        raise ReportError(f"{summary}: cut short")
    fields = {}
    for line in text[:-1]:
        key, _, value = line.partition(" ")
        if key in CHECKS:
            what, _, figure = value.partition(" ")
            fields[(key, what)] = figure
        else:
            fields[key] = value
    for key, value in (("mode", mode), ("corner", corner)):
        if fields.get(key) != value:
            raise ReportError(f"{summary}: {key} is {fields.get(key)}, not {value}")
    if not fields.get("cells", "").startswith(revision + " "):
        raise ReportError(f"{summary}: cells are not the {revision} revision")
    if abs(float(fields.get("margin", "nan")) - margin) > 1e-9:
        raise ReportError(f"{summary}: reported to a margin of {fields.get('margin')}, not {margin}")

    report = base / f"{check}.rpt"
    paths, warnings = parse_report(report, check, scene)
    if len(paths) != int(fields[(check, "paths")]):
        raise ReportError(f"{report}: {len(paths)} paths, the session counted {fields[(check, 'paths')]}")
    worst = float(fields[(check, "worst")])
    if paths and not close(min(path.slack for path in paths), worst):
        raise ReportError(f"{report}: worst path {min(p.slack for p in paths)}, the session's worst {worst}")
    report = base / f"named_{check}.rpt"
    named, more = parse_report(report, check, scene, several=True)
    if len(named) != int(fields[(check, "named")]):
        raise ReportError(f"{report}: {len(named)} paths, the session counted {fields[(check, 'named')]}")
    return {"paths": paths, "named": named, "worst": worst, "fields": fields, "warnings": warnings + more}


def read_census(folder, margin):
    scenes = {}
    for mode in MODES:
        for corner in CORNERS:
            for revision in REVISIONS:
                for check in CHECKS:
                    scenes[(mode, corner, revision, check)] = read_scene(folder, (mode, corner, revision),
                                                                         check, margin)
    return scenes


def figure(value, digits=2):
    return "-" if value is None else f"{value:+.{digits}f}"


def heading(scenes, margin):
    fields = scenes[("func", "slow", "flow", "setup")]["fields"]
    lines = [f"census of {fields['layout']}, {fields['period']} ns, margin {margin:+.2f} ns"]
    for corner in CORNERS:
        lines.append(f"{corner} parasitics: {scenes[('func', corner, 'flow', 'setup')]['fields']['parasitics']}")
    for revision in REVISIONS:
        lines.append(f"{revision} cells: {scenes[('func', 'slow', revision, 'setup')]['fields']['cells'].split()[1]}")
    warnings = sorted({line for scene in scenes.values() for line in scene["warnings"]})
    return lines + [f"timer: {line}" for line in warnings] + [""]


def worst_table(scenes, margin):
    period = scenes[("func", "slow", "flow", "setup")]["fields"]["period"]
    lines = [f"worst slack at {period} ns, and endpoints under {margin:+.2f} ns", "",
             f"{'mode':6} {'corner':6} {'check':6} {'flow':>8} {'kit':>8} {'ends flow':>10} {'ends kit':>9}"]
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                flow = scenes[(mode, corner, "flow", check)]
                kit = scenes[(mode, corner, "kit", check)]
                lines.append(f"{mode:6} {corner:6} {check:6} {flow['worst']:>+8.3f} {kit['worst']:>+8.3f} "
                             f"{len(flow['paths']):>10} {len(kit['paths']):>9}")
    return lines + [""]


def grouped(scenes, which):
    classes = defaultdict(list)
    for scene in scenes.values():
        for path in scene[which]:
            classes[(path.check, classify(path))].append(path)
    return classes


def worst_by_revision(paths):
    return {revision: min((p.slack for p in paths if p.revision == revision), default=None)
            for revision in REVISIONS}


def class_table(scenes, margin):
    lines = [f"path classes under {margin:+.2f} ns", ""]
    classes = grouped(scenes, "paths")
    order = sorted(classes, key=lambda key: (key[0] != "setup", min(p.slack for p in classes[key])))
    for check, name in order:
        paths = classes[(check, name)]
        path = min(paths, key=lambda p: p.slack)
        worst = worst_by_revision(paths)
        ends = {revision: {p.end_pin for p in paths if p.revision == revision} for revision in REVISIONS}
        depths = sorted({p.depth for p in paths})
        lines += [
            f"{check}: {name}",
            f"  endpoints: {len(ends['flow'] | ends['kit'])} (flow {len(ends['flow'])}, kit {len(ends['kit'])})"
            f" in {', '.join(sorted({f'{p.mode}/{p.corner}' for p in paths}))}",
            f"  worst slack: flow {figure(worst['flow'], 3)}, kit {figure(worst['kit'], 3)}",
            f"  start units: {', '.join(sorted({unit_of(p.start) for p in paths}))}",
            f"  worst path ({path.mode} {path.corner} {path.revision}): {path.start} to {path.end_pin}",
            f"  logic depth: {depths[0]} to {depths[-1]} cells, worst path {path.depth}",
            f"  worst path arrival: clock-to-output {figure(path.clock_to_output)}, cells {path.cell_delay:.2f}"
            f" (buffers {path.buffer_delay:.2f}, pads {path.pad_delay:.2f}), wires {path.wire_delay:.2f}",
            f"  worst path clock: launch {figure(path.launch_latency)}, capture {figure(path.capture_latency)},"
            f" skew {figure(path.skew)}, pessimism removed {path.pessimism:+.2f}",
            f"  fix: {fix_for(path, margin)}",
            "",
        ]
    return lines


def named_table(scenes, margin):
    """Worst slack of every class that the named requests reached, under the margin or not."""
    lines = [f"named classes, worst slack (* under {margin:+.2f} ns)", "",
             f"{'check':6} {'flow':>8} {'kit':>8}  class (worst path)"]
    classes = grouped(scenes, "named")
    order = sorted(classes, key=lambda key: (key[0] != "setup", min(p.slack for p in classes[key])))
    for check, name in order:
        paths = classes[(check, name)]
        path = min(paths, key=lambda p: p.slack)
        worst = worst_by_revision(paths)
        mark = " *" if path.slack < margin else ""
        lines.append(f"{check:6} {figure(worst['flow'], 3):>8} {figure(worst['kit'], 3):>8}  {name}{mark} "
                     f"({path.mode} {path.corner}: {path.start} to {path.end_pin})")
    return lines


def macro_table(scenes):
    """Each macro's worst read (setup, from its clock pin) and worst input (hold, at its clock
    pin) over every mode, corner and revision, with the two clock arrivals."""
    lines = ["macro clocks against their flops: worst setup read and worst hold input", "",
             f"{'macro':10} {'check':6} {'slack':>7} {'scene':18} {'macro clock':>11} {'flop clock':>10} {'skew':>6} "
             f"{'pessimism':>9} {'output':>6}"]
    for macro in sorted({p.start for s in scenes.values() for p in s["named"] if macro_kind(p.start)}):
        reads = [p for s in scenes.values() for p in s["named"] if p.start == macro and p.check == "setup"]
        inputs = [p for s in scenes.values() for p in s["named"] if p.end == macro and p.check == "hold"]
        for check, paths, ours in (("setup", reads, "launch_latency"), ("hold", inputs, "capture_latency")):
            if not paths:
                lines.append(f"{macro.split('/')[1]:10} {check:6} {'-':>7}")
                continue
            path = min(paths, key=lambda p: p.slack)
            theirs = "capture_latency" if ours == "launch_latency" else "launch_latency"
            scene = f"{path.mode} {path.corner} {path.revision}"
            lines.append(f"{macro.split('/')[1]:10} {check:6} {path.slack:>+7.3f} {scene:18} "
                         f"{figure(getattr(path, ours)):>11} {figure(getattr(path, theirs)):>10} {figure(path.skew):>6} "
                         f"{path.pessimism:>+9.2f} {figure(path.clock_to_output if check == 'setup' else None):>6}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census", type=Path, help="folder of one census, MODE/CORNER/REVISION below it")
    parser.add_argument("--compare", type=Path, help="a census at another period, for its worst slacks")
    parser.add_argument("--margin", type=float, default=0.10)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()
    try:
        scenes = read_census(args.census, args.margin)
        compare = read_census(args.compare, args.margin) if args.compare else None
    except ReportError as error:
        print(f"census: {error}", file=sys.stderr)
        return 1
    lines = heading(scenes, args.margin) + worst_table(scenes, args.margin)
    if compare:
        lines += heading(compare, args.margin) + worst_table(compare, args.margin)
    lines += class_table(scenes, args.margin) + macro_table(scenes) + named_table(scenes, args.margin)
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
