#!/usr/bin/env python3
"""Collects the hand-off read-back sessions of one revision into readback.txt; exits 1 on any failure."""

import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                "fast_1p32V_m40C": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
SESSIONS = {
    "netlist_func": "OpenROAD: netlist, SPEF, func constraints",
    "netlist_shift": "OpenROAD: netlist, SPEF, shift constraints",
    "pg": "Yosys: netlist with supplies",
    "abstract": "OpenROAD: LEF and its antenna figures, Liberty, one-instance top",
    "gds": "KLayout: GDS",
}

# Warnings that a session may give, each with its reason
ALLOWED_WARNINGS = {}

UNCHECKED = [
    "DRC and LVS of the GDS, which sign-off runs on the same layout.",
    "The GDS against the LEF pin by pin; only the outline and the chip's layers are compared.",
    "The timing models' arcs against flat timing of the netlist; only their ordering by corner is checked.",
    "Antenna figures against the GDS, since the LEF's are compared only with the routed database and the kit's LEFs.",
    "The antenna ratios already reached inside the block, which the LEF does not give (no ANTENNAMAXAREACAR).",
    "Power: the timing models carry no power tables.",
]


def size(path):
    value = os.path.getsize(path)
    for unit in ["B", "kB", "MB", "GB"]:
        if value < 1000 or unit == "GB":
            return f"{value:.0f} {unit}" if unit == "B" else f"{value:.1f} {unit}"
        value /= 1000


def sram_corners(kit):
    """Clock-to-output of each SRAM view, so that a corner copied or scaled from another shows."""
    lines, failed = [], False
    for macro in SRAMS:
        values = {}
        for corner in CORNERS:
            path = os.path.join(kit, "lib", f"{macro}_{SRAM_CORNERS[corner]}.lib")
            try:
                with open(path) as liberty:
                    text = liberty.read()
            except OSError as error:
                lines.append(f"fail: {path} can't be read ({error.strerror})")
                failed = True
                continue
            match = re.search(r'pin\s*\(\s*"?A_DOUT.*?cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([\d.]+)', text, re.S)
            temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
            if not match or not temperature:
                lines.append(f"fail: {path} has no A_DOUT delay table or nominal temperature")
                failed = True
                continue
            values[corner] = (float(match.group(1)), float(temperature.group(1)))
        if len(values) != len(CORNERS):
            continue
        delays = [values[corner][0] for corner in CORNERS]
        described = ", ".join(f"{SRAM_CORNERS[corner]} {values[corner][0]:.3f} ns at {values[corner][1]:g} C"
                              for corner in CORNERS)
        if len(set(delays)) == len(delays) and delays == sorted(delays, reverse=True):
            lines.append(f"pass: {macro} clock-to-output {described}: every corner has a view of its own, "
                         "so no hand-off view rests on another corner's SRAM model")
        else:
            lines.append(f"note: {macro} clock-to-output {described}: some corner repeats another, "
                         "so the hand-off views of that corner rest on an estimate")
    for corner in CORNERS:
        if SRAM_CORNERS[corner] != corner:
            lines.append(f"note: the {corner} views use the SRAMs' {SRAM_CORNERS[corner]} Liberty, "
                         "since the kit has no SRAM view at the cells' temperature")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sram-kit", required=True)
    args = parser.parse_args()

    directory, top = args.directory, args.top
    check = os.path.join(directory, "check")
    failed = False

    views = [(f"{top}.gds", "KLayout", ["gds"]),
             (f"{top}.v", "OpenROAD", ["netlist_func", "netlist_shift"]),
             (f"{top}.pg.v", "Yosys", ["pg"]),
             (f"{top}.lef", "OpenROAD", ["abstract"])]
    views += [(f"{top}_{corner}.lib", "OpenROAD", ["abstract"]) for corner in CORNERS]
    views += [(f"{top}_{corner}.spef", "OpenROAD", ["netlist_func", "netlist_shift"]) for corner in CORNERS]
    views += [(f"{top}.func.sdc", "OpenROAD", ["netlist_func", "abstract"]),
              (f"{top}.shift.sdc", "OpenROAD", ["netlist_shift"])]

    def results_of(session):
        path = os.path.join(check, f"{session}.txt")
        return open(path).read().splitlines() if os.path.isfile(path) else []

    report = [f"{top} hand-off read-back, revision {args.revision}",
              f"Views in {directory}, from {args.database} and {args.gds}.", ""]
    rows = []
    for name, tool, sessions in views:
        path = os.path.join(directory, name)
        amount = size(path) if os.path.isfile(path) else "missing"
        unread = [session for session in sessions
                  if not any(line.startswith(f"read: {name}:") for line in results_of(session))]
        outcome = "read" if not unread else "NOT READ in " + ", ".join(unread)
        failed = failed or amount == "missing" or bool(unread)
        rows.append((name, amount, tool, ", ".join(sessions), outcome))
    width = max(len(row[0]) for row in rows)
    report.append(f"{'View':<{width}}  {'Size':>9}  {'Tool':<8}  {'Sessions':<27}  Result")
    for name, amount, tool, sessions, outcome in rows:
        report.append(f"{name:<{width}}  {amount:>9}  {tool:<8}  {sessions:<27}  {outcome}")

    warnings = []
    for session, title in SESSIONS.items():
        report += ["", f"{session} ({title})"]
        status_path = os.path.join(check, f"{session}.status")
        log = os.path.join(check, f"{session}.log")
        status = open(status_path).read().strip() if os.path.isfile(status_path) else "none"
        lines = results_of(session)
        for line in lines:
            kind = line.split(":", 1)[0]
            if kind == "done":
                continue
            report.append(f"  {line}")
            if kind == "fail":
                failed = True
        if status != "0" or not lines or not lines[-1].startswith("done:"):
            report.append(f"  fail: the session did not finish (exit status {status}), see {log}")
            failed = True
        if os.path.isfile(log):
            with open(log, errors="replace") as text:
                for line in text:
                    line = line.rstrip()
                    if re.match(r"^(\[ERROR|Error|ERROR)", line):
                        report.append(f"  fail: {line}")
                        failed = True
                    elif line.startswith("[WARNING"):
                        code = line.split("]", 1)[0].lstrip("[").split()[-1]
                        warnings.append((session, code, line))

    # The sessions that wrote the views
    logs = os.path.join(directory, "logs")
    written = sorted(name for name in os.listdir(logs) if name.endswith(".log")) if os.path.isdir(logs) else []
    report += ["", f"Writing sessions: {len(written)} logs in {logs}"]
    for name in written:
        with open(os.path.join(logs, name), errors="replace") as text:
            for line in text:
                line = line.rstrip()
                if re.match(r"^(\[ERROR|Error|ERROR)", line):
                    report.append(f"  fail: {name}: {line}")
                    failed = True
                elif line.startswith("[WARNING"):
                    code = line.split("]", 1)[0].lstrip("[").split()[-1]
                    warnings.append((name[:-4], code, line))
    if not written:
        report.append("  fail: no log of the sessions that wrote the views")
        failed = True

    report += ["", "Warnings"]
    if not warnings:
        report.append("  none")
    seen = {}
    for session, code, line in warnings:
        seen.setdefault((session, code), []).append(line)
    for (session, code), lines in seen.items():
        reason = ALLOWED_WARNINGS.get(code)
        kind = "note" if reason else "fail"
        report.append(f"  {kind}: {session} {code} x{len(lines)}: {lines[0]}" + (f" ({reason})" if reason else ""))
        if not reason:
            failed = True

    report += ["", "SRAM Liberty of the kit, per corner"]
    lines, sram_failed = sram_corners(args.sram_kit)
    report += [f"  {line}" for line in lines]
    failed = failed or sram_failed

    report += ["", "Not checked here"]
    report += [f"  {line}" for line in UNCHECKED]
    report += ["", "READBACK FAIL" if failed else "READBACK PASS"]

    with open(os.path.join(directory, "readback.txt"), "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
