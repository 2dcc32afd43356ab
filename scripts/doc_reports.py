import io
import re

import docutils.core
import docutils.utils


class LogError(Exception):
    pass


def report_lines(path, title):
    """Lines of a report from its title line on, where the tool's own messages have ended."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}")
    for index, line in enumerate(lines):
        if re.match(title, line):
            return lines[index:]
    raise LogError(f"{path}: no line matches {title!r}, so the report did not run to its end")


def summary(path, lines, prefix, passed):
    """The report's last line, which says whether every target was met."""
    misses = [line[5:] for line in lines if line.startswith("MISS ")]
    last = lines[-1] if lines else ""
    if last == f"{prefix}: {passed}":
        if misses:
            raise LogError(f"{path}: misses listed under a passing summary")
        return misses
    match = re.fullmatch(rf"{re.escape(prefix)}: (\d+) misses", last)
    if not match:
        raise LogError(f"{path}: the report ends without its summary: {last!r}")
    if int(match.group(1)) < len(misses) or not misses:
        raise LogError(f"{path}: the summary counts {match.group(1)} misses and lists {len(misses)}")
    return misses


def macro_schedule(path):
    """The planned macro clock latency from the flow settings: {pin: (clock, ss, ff)}."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^set macro_schedule \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise LogError(f"{path}: no macro_schedule")
    plan = {}
    for line in block.group(1).splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+\{clock (\w+) ff (-?\d+) ss (-?\d+)\}", line)
        if not match:
            raise LogError(f"{path}: macro_schedule line not understood: {line!r}")
        pin, clock, ff, ss = match.groups()
        plan[pin] = (clock, int(ss), int(ff))
    return plan


def clock_report(path):
    lines = report_lines(path, r"clock report of ")
    header = re.match(r"clock report of (\S+), (\w+) parasitics", lines[0])
    if not header:
        raise LogError(f"{path}: header not understood: {lines[0]!r}")
    report = {"database": header.group(1), "parasitics": header.group(2), "clocks": {}, "pins": {}, "gates": {},
              "gated": None}
    section = None
    for line in lines[1:]:
        if re.match(r"clock\s+corner\s+sinks\s+mean\s+latest\s+skew\s+ports\s+port mean\s+port off$", line):
            section = "clocks"
        elif line.startswith("registers behind clock gates, and each gate's mean register arrival"):
            section = "gates title"
        elif section == "gates title" and re.match(r"clock\s+corner\s+gates\s+gated\s+share\s+mean off\s+earliest\s+latest$", line):
            section = "gates"
        elif not line.strip():
            section = None
        elif section == "gates" and line.startswith("all clocks: "):
            found = re.match(r"all clocks: (\d+) of (\d+) registers behind a clock gate \(([0-9.]+)%\)$", line)
            if not found:
                raise LogError(f"{path}: gated share line not understood: {line!r}")
            report["gated"] = {"gated": int(found.group(1)), "registers": int(found.group(2)),
                               "share": float(found.group(3))}
        elif section == "gates":
            fields = line.split()
            if len(fields) != 8 or not fields[4].endswith("%"):
                raise LogError(f"{path}: clock gate line not understood: {line!r}")
            clock, corner, gates, gated, share = fields[:5]
            offsets = [None if value == "-" else float(value) for value in fields[5:]]
            report["gates"][(clock, corner)] = {"gates": int(gates), "gated": int(gated),
                                                "share": float(share[:-1]), "mean": offsets[0],
                                                "earliest": offsets[1], "latest": offsets[2]}
        elif re.match(r"scheduled pin\s+clock\s+SS\s+plan\s+FF\s+plan$", line):
            section = "pins"
        elif not line.strip():
            section = None
        elif section == "clocks":
            fields = line.split()
            if len(fields) != 9:
                raise LogError(f"{path}: clock line not understood: {line!r}")
            clock, corner = fields[:2]
            sinks, mean, latest, skew, ports, port_mean, port_offset = fields[2:]
            report["clocks"][(clock, corner)] = {
                "sinks": int(sinks), "mean": float(mean), "latest": float(latest), "skew": float(skew),
                "ports": int(ports), "port_mean": float(port_mean), "port_offset": float(port_offset)}
        elif section == "pins":
            fields = line.split()
            if len(fields) != 6:
                raise LogError(f"{path}: scheduled pin line not understood: {line!r}")
            pin, clock, ss, ss_plan, ff, ff_plan = fields
            report["pins"][pin] = {
                "clock": clock,
                "ss": None if ss == "none" else float(ss), "ss_plan": int(ss_plan),
                "ff": None if ff == "none" else float(ff), "ff_plan": int(ff_plan)}
        elif not (line.startswith("MISS ") or line.startswith("clock report: ")):
            raise LogError(f"{path}: line not understood: {line!r}")
    if not report["clocks"] or not report["pins"] or not report["gates"] or report["gated"] is None:
        raise LogError(f"{path}: a table of the report is missing")
    report["misses"] = summary(path, lines, "clock report", "every target met")
    return report


def macro_hold(path):
    lines = report_lines(path, r"macro hold at FF of ")
    header = re.match(r"macro hold at FF of (\S+), extracted parasitics", lines[0])
    if not header:
        raise LogError(f"{path}: header not understood: {lines[0]!r}")
    report = {"database": header.group(1), "means": {}, "pins": {}, "lines": {}, "title": None}
    section = None
    for line in lines[1:]:
        if re.match(r"macro\s+pin\s+offset\s+hold\s+no offset\s+inputs\s+endpoint\s+startpoint$", line):
            section = "pins"
            report["title"] = line
        elif not line.strip():
            section = None
        elif section == "pins":
            fields = line.split()
            if len(fields) != 8:
                raise LogError(f"{path}: macro line not understood: {line!r}")
            macro, pin, offset, hold, without, inputs, endpoint, startpoint = fields
            key = f"{macro}/{pin}"
            report["pins"][key] = {
                "macro": macro, "pin": pin, "offset": float(offset), "hold": float(hold),
                "without": float(without), "inputs": int(inputs), "endpoint": endpoint,
                "startpoint": startpoint}
            report["lines"][key] = line
        elif re.match(r"mean \S+\s+[-0-9.]+$", line):
            _, clock, mean = line.split()
            report["means"][clock] = float(mean)
        elif not (line.startswith("MISS ") or line.startswith("macro hold: ")):
            raise LogError(f"{path}: line not understood: {line!r}")
    if not report["pins"] or not report["means"]:
        raise LogError(f"{path}: a table of the report is missing")
    report["misses"] = summary(path, lines, "macro hold", "every macro input holds at FF as built")
    return report


def hold_account(path):
    lines = report_lines(path, r"hold account of ")
    header = re.match(r"hold account of (\S+) at FF$", lines[0])
    if not header:
        raise LogError(f"{path}: header not understood: {lines[0]!r}")
    report = {"database": header.group(1), "causes": {}}
    for line in lines[1:]:
        match = re.fullmatch(r"(.+?)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)%", line)
        budget = re.fullmatch(r"cell area ([0-9.]+) um2, budget ([0-9.]+)% \(([0-9.]+) um2\)", line)
        if match:
            cause, count, area, share = match.groups()
            report["causes"][cause] = {"buffers": int(count), "area": float(area), "share": float(share)}
        elif spare := re.fullmatch(r"spare cells (\d+), ([0-9.]+) um2, left out of the cell area", line):
            report["spares"] = {"cells": int(spare.group(1)), "area": float(spare.group(2))}
        elif budget:
            report["cell_area"] = float(budget.group(1))
            report["budget"] = float(budget.group(2))
        elif re.fullmatch(r"hold account: hold buffers take ([0-9.]+)% of cell area, (within|over) the budget", line):
            report["within"] = line.endswith("within the budget")
        elif line.strip() and not re.match(r"cause\s+buffers\s+area um2\s+of cells$", line):
            raise LogError(f"{path}: line not understood: {line!r}")
    expected = ["scheduled skew", "macro paths", "scan", "input ports", "other", "total"]
    if list(report["causes"]) != expected or "cell_area" not in report or "within" not in report:
        raise LogError(f"{path}: the account is incomplete")
    return report


def schedule_neighbors(path):
    lines = report_lines(path, r"schedule neighbors of ")
    header = re.match(r"schedule neighbors of (\S+) in the (\w+) mode, (\S+), hold at FF$", lines[0])
    if not header:
        raise LogError(f"{path}: header not understood: {lines[0]!r}")
    report = {"database": header.group(1), "mode": header.group(2), "constraints": header.group(3),
              "counts": {}, "neighbors": [], "lines": lines}
    section = None
    for line in lines[1:]:
        count = re.fullmatch(r"(scheduled macro clock pins|scheduled flops|port registers and return flops"
                             r"|paths on which an offset takes hold|paths on which an offset adds hold)\s+(\d+)",
                             line)
        if count:
            report["counts"][count.group(1)] = int(count.group(2))
        elif re.match(r"fixed register next to a scheduled sink\s+side\s+paths\s+hold\s+worst endpoint$", line):
            section = "neighbors"
        elif not line.strip():
            section = None
        elif section == "neighbors":
            fields = line.split()
            if len(fields) != 5:
                raise LogError(f"{path}: neighbor line not understood: {line!r}")
            register, side, paths, hold, endpoint = fields
            report["neighbors"].append({"register": register, "side": side, "paths": int(paths),
                                        "hold": float(hold), "endpoint": endpoint, "line": line})
        elif not (line.startswith("MISS ") or line.startswith("schedule neighbors: ")):
            raise LogError(f"{path}: line not understood: {line!r}")
    if len(report["counts"]) != 5:
        raise LogError(f"{path}: the counts are incomplete")
    report["misses"] = summary(path, lines, "schedule neighbors",
                               "no offset takes hold from a path of a port register or return flop in the "
                               f"{report['mode']} mode")
    return report


def write_document(path, lines):
    """Write a generated document once it reads as reStructuredText without a warning."""
    text = "\n".join(lines).rstrip("\n") + "\n"
    try:
        docutils.core.publish_string(text, writer_name="null",
                                     settings_overrides={"halt_level": 2, "report_level": 2,
                                                         "warning_stream": io.StringIO()})
    except docutils.utils.SystemMessage as error:
        raise LogError(f"{path} would not read as reStructuredText: {error}")
    with open(path, "w") as handle:
        handle.write(text)


# document text
def table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text + [""]


def literal(lines):
    return [".. code-block:: text", ""] + [f"   {line}" for line in lines] + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def paragraph(text):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def ps(value, sign=False):
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def english_list(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def number_word(count):
    words = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}
    return words.get(count, f"{count:,}")
