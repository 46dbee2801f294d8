#!/usr/bin/env python3
"""Warnings in the synthesis, layout, own-check and hand-off logs of a build, by class and stage"""

import argparse
import difflib
import glob
import os
import re
import sys

PAIR = "lphy_lane_pair"
TOP = "rugby_lphy"

# Stages and their logs, relative to the build folder
LEVEL_STAGES = {
    PAIR: [
        ("synth", ["synth.log"]),
        ("floorplan", ["floorplan.log"]),
        ("pdn", ["pdn.log"]),
        ("place", ["place.log"]),
        ("cts", ["cts.log"]),
        ("grt", ["grt.log"]),
        ("route", ["route.log"]),
        ("final", ["final.log"]),
        ("gds", ["gds.log"]),
        ("views", [f"views/{PAIR}_{view}.log" for view in ("LEF", "SS", "TT", "FF")]),
        ("pictures", ["doc_final_picture.log"]),
    ],
    TOP: [
        ("synth", ["synth.log"]),
        ("floorplan", ["floorplan.log"]),
        ("pdn", ["pdn.log"]),
        ("place", ["place.log"]),
        ("cts", ["cts.log"]),
        ("grt", ["grt.log"]),
        ("route", ["route.log"]),
        ("eco", ["eco.log"]),
        ("final", ["final.log"]),
        ("gds", ["gds.log"]),
        ("pictures", ["doc_picture.log", "doc_final_picture.log"]),
    ],
}

CHECK_LOGS = [
    f"area_{PAIR}.log", f"area_{TOP}.log",
    *[f"{name}_{corner}.log" for name in ("rx_capture", "tx_window", "core_clock_partition",
                                          "core_clock_levels", "rx_clock") for corner in ("SS", "FF")],
    *[f"flat_{mode}_{corner}.log" for mode in ("func", "shift") for corner in ("SS", "FF")],
]
CHECK_CASE_LOGS = [f"case_{name}.log" for name in ("rx_capture", "tx_window", "core_clock", "core_clock_levels",
                                                   "area", "flat_timing", "rx_clock")]
HANDOFF_LOGS = [
    *[f"lanes/lanes_{corner}.log" for corner in ("SS", "FF")],
    *[f"{PAIR}/{PAIR}_{kind}.log" for kind in ("func_sdc", "shift_sdc", "pins")],
    *[f"{TOP}/{TOP}_{kind}.log" for kind in ("func_sdc", "shift_sdc", "pins", "LEF", "SS", "TT", "FF")],
    "phy/phy_view.log",
    *[f"phy/{kind}_{corner}.log" for kind in ("phy_timing", "phy_view_timing") for corner in ("SS", "FF")],
]

# Classes: the message id (or a name where the tool gives none), a label, and what the
# rest of the line must say. A line is taken for a warning by its severity alone, so a
# new message, or a known one about something new, fails the run.
CLASSES = [
    # gatesyn
    ("SDC-002", "ref_name filter before mapping",
     r"tools/synth\.tcl:\d+: the ref_name of a register that has no cell yet is 'register'"),
    ("SV-265", "scan_mode reconverges on a clock or reset",
     r"a change of scan_mode reaches a clock, set or reset of .* by two ways that act against"),
    ("FLOW-064", "x from power-up where the RTL has a value",
     r"in runs from power-up the cells give x .*gen_lane\[\d+\]\.u_deskew_lane\.(marker_skip_taken|hold_taken)"),
    ("OUT-012", "instantiated dont_use clock gate",
     r"holds \d+ of the dont_use cell ICGx1_ASAP7_75t_R"),
    # laypnr: libraries, views and constraints
    ("STA-9719", "cells in an earlier library",
     r"\d+ cell\(s\) are in an earlier library too"),
    ("STA-1140", "SRAM library read again",
     r"fakeregfile_64x64\.lib: a library named fakeregfile_64x64 was read before"),
    ("STA-1122", "FF arc of XOR2 and XNOR2 passed by",
     r"asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XN?OR2x[12]_ASAP7_75t_R A to Y: the linked cell has no such group"),
    ("STA-1556", "several scenes in a mode",
     r"mode (func|shift) has several scenes; commands that name none take the first"),
    ("STA-3792", "model pins that switch as one",
     r"a model cannot know that these pins switch as one: (u_lphy/)?u_pair_0/tx_hdr_0\[0\]"),
    ("STA-3793", "tied clock pins of a model",
     r"tied pins may make gates within a model switch as one, unseen here: u_pair_0/rx_clk_0"),
    ("STA-1062", "tx_fclk with no way from its master",
     r"generated clock tx_fclk_\d+ has a pin with no way from its master (core_clk|scan_clk)$"),
    # laypnr: placement, clock trees and repair
    ("RSZ-0084", "tx_fclk port not buffered",
     r"Output tx_fclk_[01] can't be buffered due to dont-touch driver"),
    ("RSZ-0085", "scan_clk port not buffered",
     r"Input scan_clk can't be buffered due to dont-touch fanout"),
    ("GRT-0281", "large fanout",
     r"Net _\d+_ has a large fanout of \d+ terminals"),
    ("CTS-0912", "skew after routing",
     r"The tree of core_clk has a skew of [\d.]+ ps.* That passes -max_skew"),
    ("CTS-0927", "clock gate ahead of its registers",
     r"reaches a clock gate or divider [\d.]+ ps before its last register.* passes -max_skew"),
    ("CTS-0928", "register spread",
     r"By the timer the registers of \w+ lie [\d.]+ ps apart.* That passes -max_skew"),
    ("ODB-1003", "NDR width not defined",
     r"\(\w+\) layer's width from \(clock_trunk\) NDR is not defined"),
    ("RSZ-0062", "setup not repaired to margin",
     r"Unable to repair all setup violations"),
    ("RSZ-0064", "hold not repaired to margin",
     r"Unable to repair all hold checks within margin"),
    ("RSZ-9487", "hold repair taken back",
     r"setup repair did not win the slack back"),
    # laypnr: power grid, routing and extraction
    ("PDN-0257", "rails beside an SRAM without vias",
     r"Rails beside macro gen_lane\\\[\d+\\\]\.u_deskew_ram\.u_macro have no via up"),
    ("LPN-0063", "estimates dropped",
     r"Values that laypnr chose for wires or cuts go, and the estimates with them"),
    ("LPN-0082", "no extraction rules",
     r"No extraction rules file: capacitance is worked out from the LEF's layers"),
    ("LPN-0085", "no resistance for M8, M9, Pad, V9",
     r"The LEF gives no resistance for M8 M9 Pad V9"),
    ("GRT-1276", "overflow kept by incremental route",
     r"The global routes already in memory overflow their gcell edges by \d+ tracks"),
    ("GRT-1278", "wires removed by incremental route",
     r"This incremental session removed the detailed wires of \d+ net\(s\)"),
    ("GRT-1279", "congestion markers of an earlier route",
     r"This global route stored no congestion markers"),
    ("GRT-1347", "wires removed by repair",
     r"This repair removed the detailed wires of \d+ net\(s\) that it changed"),
    # laypnr: timing sessions of the checks and the hand-off
    ("LPN-0006", "timing model without some exceptions",
     r"write_timing_model leaves out path exceptions with -through or -to"),
    ("LPN-0068", "no LEF read",
     r"No LEF has been read\. The design is linked from Liberty alone"),
    ("STA-3280", "SPEF entries summed",
     r"build/lphy_lane_pair/final\.spef: several entries for clock_trunk_\d+_net are summed"),
    ("STA-3192", "SPEF loads not joined",
     r"build/rugby_lphy/final\.spef: \d+ loads of \d+ nets are not joined to their drivers"
     r"|/SE joins net \S+, whose parasitics lack it"),
    ("STA-7715", "lone unconditional arcs kept",
     r"arcs with no condition stay where they alone join two pins, as in \S+; OpenROAD drops them"),
    ("STA-9716", "PHY pin without timing group",
     r"lphy_phy_model_(early|late)\.lib line \d+, pin rx_clk_0 of lphy_phy_model has no timing"),
    # OpenROAD's pictures and KLayout's GDS merge
    ("GUI-0076", "XDG_RUNTIME_DIR not set",
     r"QStandardPaths: XDG_RUNTIME_DIR not set"),
    ("DEF units", "DEF and GDS units differ",
     r"DEF UNITS does not match reader DBU \(DEF UNITS is 1000 .* reader DBU is set to 0\.00025\)"),
]

# Severity as each tool writes it: laypnr and OpenROAD, gatesyn, and KLayout or any
# other tool that writes the word
WARNING_LINE = re.compile(r"^\s*(\[\s*WARNING\b|Warning\b|WARNING\b|\S+:\d+(:\d+)?:\s*warning\b)", re.IGNORECASE)
MESSAGE_ID = re.compile(r"^\s*(?:\[WARNING ([A-Z]+-\d+)\]|Warning: \[([A-Z]+-\d+)\])\s*(.*)$")
ID_FORM = re.compile(r"^[A-Z]+-\d+$")
SUMMARY_NOTE = re.compile(r"^Note: \[([A-Z]+-\d+)\] (\d+) more like these")

BEGIN_MARK = ".. Generated by tools/log_warnings.py, do not edit by hand."
END_MARK = ".. End of the generated tables."


def classify(line):
    match = MESSAGE_ID.match(line)
    message_id, text = (match.group(1) or match.group(2), match.group(3)) if match else (None, line)
    for key, _, pattern in CLASSES:
        if (key == message_id or (message_id is None and not ID_FORM.match(key))) and re.search(pattern, text):
            return key
    return None


def read_log(path, problems):
    counts = {}
    summarized = {}
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            note = SUMMARY_NOTE.match(line)
            if note:
                summarized[note.group(1)] = summarized.get(note.group(1), 0) + int(note.group(2))
                continue
            if not WARNING_LINE.match(line):
                continue
            key = classify(line)
            if key is None:
                problems.append(f"{path}:{number}: a warning of no class: {line[:200]}")
                continue
            counts[key] = counts.get(key, 0) + 1
    return counts, summarized


def logs_of(build, folder, required, overrides):
    """The required logs of a folder, and any other log beside them"""
    paths = [os.path.join(folder, name) for name in required]
    for path in sorted(glob.glob(os.path.join(build, folder, "**", "*.log"), recursive=True)):
        name = os.path.relpath(path, build)
        if name not in paths:
            paths.append(name)
    return [(name, overrides.get(name, os.path.join(build, name))) for name in paths]


def build_tables(build, overrides):
    problems = []
    tables = []
    summaries = []

    def count_stage(logs):
        total = {}
        for name, path in logs:
            if not os.path.isfile(path):
                problems.append(f"missing log: {name}")
                continue
            counts, summarized = read_log(path, problems)
            for key, count in counts.items():
                total[key] = total.get(key, 0) + count
            for message_id, count in summarized.items():
                summaries.append((name, message_id, count))
        return total

    for level, stages in LEVEL_STAGES.items():
        columns = []
        for stage, names in stages:
            logs = [(os.path.join(level, name), overrides.get(os.path.join(level, name),
                                                             os.path.join(build, level, name)))
                    for name in names]
            columns.append((stage, count_stage(logs)))
        tables.append((level, columns))

    check_logs = logs_of(build, "own_checks", CHECK_LOGS + CHECK_CASE_LOGS, overrides)
    cases = [entry for entry in check_logs if os.path.basename(entry[0]).startswith("case_")]
    checks = [entry for entry in check_logs if entry not in cases]
    columns = [
        ("own checks", count_stage(checks)),
        ("own-check cases", count_stage(cases)),
        ("hand-off", count_stage(logs_of(build, "handoff", HANDOFF_LOGS, overrides))),
    ]
    tables.append(("checks and hand-off", columns))
    return tables, summaries, problems


def simple_table(title, columns):
    """A table of class by stage, zero counts left blank"""
    labels = {key: label for key, label, _ in CLASSES}
    keys = [key for key, _, _ in CLASSES if any(counts.get(key) for _, counts in columns)]
    rows = [["Class", "Message"] + [stage for stage, _ in columns]]
    for key in keys:
        rows.append([key, labels[key]] + [str(counts.get(key, "")) for _, counts in columns])
    rows.append(["All", ""] + [str(sum(counts.values()) or "") for _, counts in columns])
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        return "  ".join(cells).rstrip()

    return [f"**{title}**", "", rule, line(rows[0]), rule, *map(line, rows[1:]), rule]


def render(tables, summaries):
    titles = {PAIR: f"Partition ({PAIR})", TOP: f"Top ({TOP})", "checks and hand-off": "Own checks and hand-off"}
    lines = [BEGIN_MARK, "", "These tables are generated by ``tools/log_warnings.py`` from a build folder.",
             "They count warning lines by class and stage.", ""]
    for name, columns in tables:
        lines.extend(simple_table(titles[name], columns))
        lines.append("")
    if summaries:
        notes = ", ".join(f"{count} in ``{name}``" for name, _, count in summaries)
        message_ids = ", ".join(sorted({message_id for _, message_id, _ in summaries}))
        lines.append(f"Synthesis also sums up further {message_ids} warnings in a note line: {notes}.")
        lines.append("")
    lines.append(END_MARK)
    return lines


def generated_block(text):
    start = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if start < 0 or end < start:
        return None, None
    return start, end + len(END_MARK)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", help="build folder of a release run")
    parser.add_argument("--check", metavar="FILE", help="fail if the tables in FILE differ from the build's")
    parser.add_argument("--update", metavar="FILE", help="write the build's tables into FILE")
    parser.add_argument("--log", action="append", default=[], metavar="NAME=PATH",
                        help="read the log NAME (relative to the build folder) from PATH instead")
    arguments = parser.parse_args()

    overrides = {}
    for entry in arguments.log:
        name, _, path = entry.partition("=")
        overrides[os.path.normpath(name)] = path

    tables, summaries, problems = build_tables(arguments.build, overrides)
    lines = render(tables, summaries)
    print("\n".join(lines))

    status = 0
    for problem in problems:
        print(f"LOG WARNINGS FAIL: {problem}", file=sys.stderr)
        status = 1

    for target in (arguments.check, arguments.update):
        if target is None:
            continue
        with open(target) as handle:
            text = handle.read()
        start, end = generated_block(text)
        if start is None:
            print(f"LOG WARNINGS FAIL: {target} holds no generated tables", file=sys.stderr)
            return 1
        if target == arguments.update:
            with open(target, "w") as handle:
                handle.write(text[:start] + "\n".join(lines) + text[end:])
            continue
        old = text[start:end].splitlines()
        if old != lines:
            print(f"LOG WARNINGS FAIL: the counts differ from those in {target}", file=sys.stderr)
            sys.stderr.writelines(line + "\n" for line in difflib.unified_diff(old, lines, target, "build", lineterm=""))
            status = 1

    if status == 0:
        print("LOG WARNINGS PASS", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
