#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Verdict of the flat timing runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Requirements, clock limits at SS with derates: clk_core skew across both
# levels, insertion delay of clk_core and clk_scN from the top pin, and skew
# of the other clocks, clk_scN and scan_clk among them.
SKEW_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = 600.0
OTHER_SKEW_LIMIT_PS = 80.0
# Specification, section 3.4: each SRAM clock pin on its early branch of
# clk_core leads the latest register by 0 to 100 ps without derates.
MACRO_LEAD_MIN_PS = 0.0
MACRO_LEAD_MAX_PS = 100.0
OWNERS = ["top"] + [f"u_lane{lane}" for lane in range(8)]
SHADER_CLOCKS = [f"clk_sc{lane}" for lane in range(8)]

NUMBER = r"(-?[0-9]+\.[0-9])"
NAME = r"(\S+)"
CLOCK = r"(clk_core|clk_sc[0-7]|scan_clk\w*)"
GRAMMAR = {
    "head": rf"^flat vcp_top (ss|ff) (func|shift)$",
    "timer": r"^timer opensta (\S+)$",
    "input": rf"^input (top_netlist|lane_netlist|lane_spef|sdc) {NAME}$",
    "top_spef": rf"^input top_spef {NAME} (extracted|estimate)$",
    "cells": r"^cells total ([0-9]+) lanes ([0-9]+)$",
    "spef": r"^spef (top|u_lane[0-7]) read$",
    "annotation": r"^annotation (top|u_lane[0-7]) unannotated ([0-9]+) partial ([0-9]+) open ([0-9]+)$",
    "wns": rf"^(setup|hold) wns (?:{NUMBER}|(none))$",
    "violations": r"^(setup|hold) violations ([0-9]+)$",
    "path": rf"^(setup|hold) path ([1-5]) {NUMBER} {NAME} {NAME}$",
    "registers": rf"^clock {CLOCK} registers ([0-9]+) excluded ([0-9]+)$",
    "no_sinks": rf"^clock {CLOCK} (top|u_lane[0-7]) sinks 0$",
    "sinks": rf"^clock {CLOCK} (top|u_lane[0-7]|all) sinks ([0-9]+) min {NUMBER} max {NUMBER}$",
    "part": rf"^clock {CLOCK} (top|u_lane[0-7]) spread {NUMBER} derated {NUMBER} insertion {NUMBER} derated {NUMBER}$",
    "macros": rf"^clock {CLOCK} macros ([0-9]+) min {NUMBER} max {NUMBER}$",
    "macro_lead": rf"^clock {CLOCK} macro {NAME} lead {NUMBER} {NUMBER}$",
    "spread": rf"^clock {CLOCK} spread {NUMBER} derated {NUMBER}$",
    "insertion": rf"^clock {CLOCK} insertion {NUMBER} derated {NUMBER}$",
    "done": r"^flat done$",
}


def read_run(folder, run):
    """Parses one run's report; returns its figures and the reasons it fails."""
    corner, mode = run.split("_")
    reasons = []
    figures = {"corner": corner, "mode": mode, "lanes_read": set(), "annotation": {},
               "setup": {}, "hold": {}, "clocks": {}}

    log = folder / f"{run}.log"
    log_text = log.read_text(errors="replace") if log.exists() else ""
    refusal = re.search(r"^flat: FAIL, (.*)$", log_text, re.M)
    if refusal:
        reasons.append(refusal.group(1))
    errors = [line for line in log_text.splitlines() if line.startswith("[ERROR")]
    if errors:
        reasons.append(f"tool error: {errors[0]}")
    misfits = re.findall(r"^\[WARNING STA-[0-9]+\] \S+\.spef: .*$", log_text, re.M)
    if misfits:
        reasons.append(f"{len(misfits)} SPEF warnings, first: {misfits[0]}")

    status = folder / f"{run}.rc"
    if not status.exists():
        reasons.append("no exit status")
    else:
        code = status.read_text().strip()
        if code == "124":
            reasons.append("time-out")
        elif code != "0":
            reasons.append(f"exit {code}")

    report = folder / f"{run}.txt"
    if not report.exists():
        reasons.append(f"no report {report}")
        return figures, reasons

    lines = report.read_text().splitlines()
    for line in lines:
        kind, match = None, None
        for name, pattern in GRAMMAR.items():
            match = re.match(pattern, line)
            if match:
                kind = name
                break
        if not kind:
            reasons.append(f"unparsed line: {line}")
            continue
        if kind == "head":
            figures["head"] = (match.group(1), match.group(2))
        elif kind == "timer":
            figures["timer"] = match.group(1)
        elif kind == "top_spef":
            figures["top_parasitics"] = match.group(2)
        elif kind == "cells":
            figures["lane_cells"] = int(match.group(2))
        elif kind == "spef" and match.group(1) != "top":
            figures["lanes_read"].add(match.group(1))
        elif kind == "spef":
            figures["top_read"] = True
        elif kind == "annotation":
            figures["annotation"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif kind == "wns":
            figures[match.group(1)]["wns"] = None if match.group(3) else float(match.group(2))
        elif kind == "violations":
            figures[match.group(1)]["violations"] = int(match.group(2))
        elif kind in ("registers", "no_sinks", "sinks", "part", "spread", "insertion", "macros", "macro_lead"):
            clock = figures["clocks"].setdefault(match.group(1), {"sinks": {}, "parts": {}, "leads": {}})
            if kind == "no_sinks":
                clock["sinks"][match.group(2)] = 0
            elif kind == "sinks":
                clock["sinks"][match.group(2)] = int(match.group(3))
            elif kind == "part":
                clock["parts"][match.group(2)] = tuple(float(match.group(group)) for group in range(3, 7))
            elif kind == "spread":
                clock["spread"] = (float(match.group(2)), float(match.group(3)))
            elif kind == "insertion":
                clock["insertion"] = (float(match.group(2)), float(match.group(3)))
            elif kind == "macros":
                clock["macros"] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
            elif kind == "macro_lead":
                clock["leads"][match.group(2)] = (float(match.group(3)), float(match.group(4)))
        elif kind == "done":
            figures["done"] = True

    if figures.get("head") != (corner, mode):
        reasons.append(f"report is not of {corner} {mode}")
    if "timer" not in figures:
        reasons.append("report names no timer: it is not from OpenSTA")
    if not figures.get("done"):
        reasons.append("report ends early")
        return figures, reasons

    # Parasitics
    parasitics = figures.get("top_parasitics")
    if parasitics is None or not figures.get("top_read"):
        reasons.append("top parasitics not read")
    elif parasitics == "estimate":
        reasons.append("top wires estimated from placement, not extracted")
    missing = [owner for owner in OWNERS[1:] if owner not in figures["lanes_read"]]
    if missing:
        reasons.append(f"lane parasitics not read for {' '.join(missing)}")
    if not figures.get("lane_cells"):
        reasons.append("no lane cells")
    for owner in OWNERS:
        if owner not in figures["annotation"]:
            reasons.append(f"no annotation count for {owner}")
            continue
        unannotated, partial = figures["annotation"][owner]
        if unannotated or partial:
            reasons.append(f"{owner} has {unannotated} unannotated and {partial} partly annotated drivers")

    # Slack
    for side in ("setup", "hold"):
        result = figures[side]
        if "wns" not in result or "violations" not in result:
            reasons.append(f"no {side} section")
        elif result["wns"] is None:
            reasons.append(f"no {side} paths")
        elif result["wns"] < 0 or result["violations"]:
            reasons.append(f"{side} {result['wns']:+.1f} ps at {result['violations']} endpoints")

    # Clock trees across levels
    clocks = figures["clocks"]
    required = ["clk_core"] + SHADER_CLOCKS if mode == "func" else ["scan_clk"]
    for name in required:
        if name not in clocks:
            reasons.append(f"no {name} section")
            continue
        # Every lane's registers take clk_core, and scan_clk through the
        # lane's own mux; clk_core has registers in the top as well. clk_scN
        # clocks link slice N at the top and lane N, and no other lane.
        if name == "clk_core":
            owners = OWNERS
        elif name in SHADER_CLOCKS:
            owners = ["top", f"u_lane{name[-1]}"]
        else:
            owners = OWNERS[1:]
        for owner in owners:
            if not clocks[name]["sinks"].get(owner):
                reasons.append(f"no {name} sinks in {owner}")
        if name in SHADER_CLOCKS:
            for owner in OWNERS:
                if owner not in owners and clocks[name]["sinks"].get(owner):
                    reasons.append(f"{name} reaches {clocks[name]['sinks'][owner]} registers in {owner}")
    for name, clock in sorted(clocks.items()):
        if "spread" not in clock or "insertion" not in clock:
            reasons.append(f"no skew or insertion figure of {name}")
            continue
        # The limits count with the derates: the latest late arrival
        # against the earliest early one.
        limit = SKEW_LIMIT_PS if name == "clk_core" else OTHER_SKEW_LIMIT_PS
        if clock["spread"][1] > limit:
            reasons.append(f"{name} skew {clock['spread'][1]:.1f} ps over {limit:.0f}")
        if (name == "clk_core" or name in SHADER_CLOCKS) and clock["insertion"][1] > INSERTION_LIMIT_PS:
            reasons.append(f"{name} insertion {clock['insertion'][1]:.1f} ps over {INSERTION_LIMIT_PS:.0f}")

    # SRAM branches of clk_core in the functional mode: one lead for each
    # macro clock pin that the run counted, each within the bounds.
    if mode == "func" and "clk_core" in clocks:
        clock = clocks["clk_core"]
        counted = clock.get("macros", (0, 0.0, 0.0))[0]
        if not counted:
            reasons.append("no SRAM clock pins on clk_core")
        elif len(clock["leads"]) != counted:
            reasons.append(f"{len(clock['leads'])} SRAM leads for {counted} SRAM clock pins")
        for pin, (least, most) in sorted(clock["leads"].items()):
            if least < MACRO_LEAD_MIN_PS:
                reasons.append(f"SRAM clock {pin} lags the latest register by {-least:.1f} ps")
            if most > MACRO_LEAD_MAX_PS:
                reasons.append(f"SRAM clock {pin} leads the latest register by {most:.1f} ps, over {MACRO_LEAD_MAX_PS:.0f}")
    return figures, reasons


def slack_columns(result):
    if result.get("wns") is None or "violations" not in result:
        return f"{'-':>9} {'-':>8}"
    return f"{result['wns']:9.1f} {result['violations']:8d}"


def clock_column(figures, key):
    """The worst derated figure among the run's clocks, which the limits count."""
    values = [clock[key][1] for clock in figures["clocks"].values() if key in clock]
    return f"{max(values):9.1f}" if values else f"{'-':>9}"


def main():
    parser = argparse.ArgumentParser(description="Verdict of the flat timing runs")
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("runs", nargs="+", help="CORNER_MODE, such as ss_func")
    arguments = parser.parse_args()

    print(f"{'corner':6} {'mode':5} {'setup_ps':>9} {'failing':>8} {'hold_ps':>9} {'failing':>8} "
          f"{'skew_ps':>9} {'insert_ps':>9}  verdict")
    failures = []
    for run in arguments.runs:
        figures, reasons = read_run(arguments.dir, run)
        print(f"{figures['corner']:6} {figures['mode']:5} {slack_columns(figures['setup'])} "
              f"{slack_columns(figures['hold'])} {clock_column(figures, 'spread')} "
              f"{clock_column(figures, 'insertion')}  {'FAIL' if reasons else 'PASS'}")
        for name, clock in sorted(figures["clocks"].items()):
            if clock.get("leads"):
                least = min(lead[0] for lead in clock["leads"].values())
                most = max(lead[1] for lead in clock["leads"].values())
                print(f"    {name:16} SRAM clock pins lead the latest register by {least:.1f} to {most:.1f} ps "
                      f"without derates ({len(clock['leads'])} pins)")
            if "spread" in clock and "insertion" in clock:
                print(f"    {name:16} skew {clock['spread'][1]:6.1f} ps, insertion {clock['insertion'][1]:6.1f} ps "
                      f"with derates ({clock['spread'][0]:.1f} and {clock['insertion'][0]:.1f} without), "
                      f"{clock['sinks'].get('all', 0)} sinks")
            if name in SHADER_CLOCKS and clock["parts"]:
                parts = [f"{owner} {clock['sinks'].get(owner, 0)} sinks skew {part[1]:.1f} insertion {part[3]:.1f}"
                         for owner, part in sorted(clock["parts"].items())]
                print(f"    {name:16} {', '.join(parts)} ps with derates")
        for reason in reasons:
            print(f"    {reason}")
        failures += [f"{run}: {reason}" for reason in reasons]

    if failures:
        shown = ", ".join(failures[:4]) + (f", and {len(failures) - 4} more" if len(failures) > 4 else "")
        print(f"flat timing: FAIL ({shown})")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
