#!/usr/bin/env python3
# Per-lane skew report

import argparse
import re
import shlex
import sys
from pathlib import Path

from checklib import BUILD, ROOT, CheckError, port_timing, read_table, run_check

RX_SPAN_PS = 50.0
RX_INSERTION_PS = 120.0
TX_WINDOW_PS = 50.0
TX_LOAD_FF = 5.0
LANE_SIGNALS = 68
CORNERS = {"slow": "SS", "fast": "FF"}


def number(text):
    return None if text == "-" else float(text)


def signal_order(port):
    """Sort a lane's ports as data bits, control bits, then valid."""
    match = re.match(r"\w+_(data|ctl|valid)(?:\[(\d+)\])?$", port)
    if not match:
        return (3, 0, port)
    return (["data", "ctl", "valid"].index(match.group(1)), int(match.group(2) or 0), port)


def rx_lane(check, corner, lane, rows):
    """Return the lane's data-minus-clock range at its capture flops, the worst pins and the clock range there."""
    if len(rows) != LANE_SIGNALS:
        raise CheckError(f"{corner}: {lane} has {len(rows)} input pins, not {LANE_SIGNALS}")
    pins = set()
    earliest = (float("inf"), "")
    latest = (float("-inf"), "")
    clock_times = []
    stray = [row for row in rows if row["pin"] == "-"]
    if stray:
        check.miss(f"{corner}: {len(stray)} {lane} inputs reach no single capture flop, such as "
                   f"{stray[0]['port']} ({stray[0]['cell']})")
    if len(stray) == len(rows):
        raise CheckError(f"{corner}: no {lane} input reaches a capture flop")
    for row in rows:
        if row["pin"] == "-":
            continue
        if not row["cell"].startswith(("DFF", "SDF")):
            check.miss(f"{corner}: {row['port']} is captured by a {row['cell']}")
        pins.add(row["pin"])
        early = [value for value in (number(row["data_rise_early"]), number(row["data_fall_early"])) if value is not None]
        late = [value for value in (number(row["data_rise_late"]), number(row["data_fall_late"])) if value is not None]
        if not early or not late or row["clock_early"] == "-" or row["clock_late"] == "-":
            raise CheckError(f"{corner}: no arrival at {row['pin']}")
        clock_times += [float(row["clock_early"]), float(row["clock_late"])]

        # Take both conditions of every pin into the span, so that it never comes out below zero
        values = [min(early) - float(row["clock_early"]), max(late) - float(row["clock_late"])]
        earliest = min(earliest, (min(values), row["port"]))
        latest = max(latest, (max(values), row["port"]))
    if len(pins) != len(rows):
        check.miss(f"{corner}: {lane} has {len(pins)} distinct capture flops for {len(rows)} pins")
    return earliest, latest, (min(clock_times), max(clock_times))


def rx_insertion(corner, clock, sinks):
    """Return the earliest and latest arrival of a lane clock over all its register sinks."""
    times = [(float(row["early_ps"]), float(row["late_ps"])) for row in sinks if row["clock"] == clock]
    if not times:
        raise CheckError(f"{corner}: {clock} has no register sinks")
    return min(early for early, _ in times), max(late for _, late in times), len(times)


def tx_signals(check, corner, lane, rows):
    """Return each signal's earliest and latest switch against the forwarded clock at the pins, and that clock."""
    if len(rows) != LANE_SIGNALS:
        raise CheckError(f"{corner}: {lane} has {len(rows)} output pins, not {LANE_SIGNALS}")
    signals = {}
    for row in rows:
        early = [value for value in (number(row["rise_early"]), number(row["fall_early"])) if value is not None]
        late = [value for value in (number(row["rise_late"]), number(row["fall_late"])) if value is not None]
        if not early or not late:
            raise CheckError(f"{corner}: no arrival of core_clk at {row['port']}")
        signals[row["port"]] = (min(early) - float(row["clock_early"]), max(late) - float(row["clock_late"]))

    # Judge the load that every output and the forwarded clock were timed into
    if "load_ff" not in rows[0]:
        raise CheckError(f"{corner}: the arrival table gives no output loads")
    loads = {row["port"]: float(row["load_ff"]) for row in rows}
    loads[f"{lane}_clk"] = float(rows[0]["clock_load_ff"])
    wrong = [port for port, load in loads.items() if abs(load - TX_LOAD_FF) > 0.001]
    if wrong:
        check.miss(f"{corner}: {lane} has {len(wrong)} of {len(loads)} pins not loaded with {TX_LOAD_FF:.0f} fF, "
                   f"such as {wrong[0]} with {loads[wrong[0]]} fF")
    clock = (float(rows[0]["clock_early"]), float(rows[0]["clock_late"]))
    return signals, clock, (min(loads.values()), max(loads.values()))


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics, or 'estimate' to try a placed layout")
    parser.add_argument("--run", help="run whose layout this is, such as 009; the report then goes to "
                                      "runs/reports/RUN-lane-skew.rst and names the run")
    parser.add_argument("--report", help="where to write the report instead")
    args = parser.parse_args()
    check.inputs["layout"] = args.def_file
    check.inputs["parasitics"] = args.spef

    rx_lines = []
    tx_lines = []
    tx_table = {}
    for corner in CORNERS:
        folder = port_timing(check, corner, args.def_file, args.spef)

        # RX capture span and clock insertion
        capture = read_table(folder / "rx_capture.tsv")
        sinks = read_table(folder / "sinks.tsv")
        for lane in ("rxa", "rxb"):
            earliest, latest, at_capture = rx_lane(check, corner, lane, [row for row in capture if row["lane"] == lane])
            span = latest[0] - earliest[0]
            first, insertion, count = rx_insertion(corner, f"{lane}_clk", sinks)
            check.say(f"{corner}: {lane} span {span:.1f} ps, clock {first:.1f} to {insertion:.1f} ps "
                      f"over {count} sinks")
            check.figure(f"{lane}_span_ps_{corner}", span, high=RX_SPAN_PS, unit=" ps")
            check.figure(f"{lane}_insertion_ps_{corner}", insertion, high=RX_INSERTION_PS, unit=" ps")
            inside = span <= RX_SPAN_PS and insertion <= RX_INSERTION_PS
            rx_lines.append([lane, CORNERS[corner], f"{earliest[0]:.1f}", f"{latest[0]:.1f}", f"{span:.1f}",
                             f"{at_capture[0]:.1f} to {at_capture[1]:.1f}", f"{insertion:.1f}", str(count),
                             "met" if inside else "missed", f"{earliest[1]}, {latest[1]}"])

        # TX window at the pins
        launch = read_table(folder / "tx_launch.tsv")
        for lane in ("txa", "txb"):
            signals, clock, loads = tx_signals(check, corner, lane, [row for row in launch if row["lane"] == lane])
            earliest = min((times[0], port) for port, times in signals.items())
            latest = max((times[1], port) for port, times in signals.items())
            check.say(f"{corner}: {lane} {earliest[0]:+.1f} to {latest[0]:+.1f} ps from the forwarded clock")
            check.figure(f"{lane}_earliest_ps_{corner}", earliest[0], low=-TX_WINDOW_PS, unit=" ps")
            check.figure(f"{lane}_latest_ps_{corner}", latest[0], high=TX_WINDOW_PS, unit=" ps")
            check.figure(f"{lane}_load_ff_{corner}", loads[1])
            inside = (-TX_WINDOW_PS <= earliest[0] and latest[0] <= TX_WINDOW_PS
                      and all(abs(load - TX_LOAD_FF) <= 0.001 for load in loads))
            load_text = f"{loads[0]:.1f}" if loads[0] == loads[1] else f"{loads[0]:.1f} to {loads[1]:.1f}"
            tx_lines.append([lane, CORNERS[corner], f"{clock[0]:.1f} to {clock[1]:.1f}", load_text,
                             f"{earliest[0]:+.1f}", f"{latest[0]:+.1f}", "met" if inside else "missed",
                             f"{earliest[1]}, {latest[1]}"])
            for port, times in signals.items():
                tx_table.setdefault(port, {})[corner] = times

    # Write the report
    if args.report:
        report = Path(args.report)
    elif args.run:
        report = ROOT / "runs" / "reports" / f"{args.run}-lane-skew.rst"
    else:
        report = BUILD / "lane_skew.rst"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(report_text(args, rx_lines, tx_lines, tx_table, check.misses))
    check.say(f"report written to {report}")
    print(report.read_text(), flush=True)

    if args.spef == "estimate":
        raise CheckError("parasitics were estimated from placement, which signs nothing off")


def report_text(args, rx_lines, tx_lines, tx_table, misses):
    estimate = args.spef == "estimate"
    layout = f"the layout of runs/{args.run} ({args.def_file})" if args.run else args.def_file
    parasitics = ("parasitics estimated from placement, so they are estimates only" if estimate
                  else f"parasitics extracted from it ({args.spef})")
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/lane_skew.py", *sys.argv[1:]])
    if misses:
        verdict = "The following budgets are missed:\n\n" + "".join(f"* {miss}\n" for miss in misses)
    else:
        verdict = "Every lane meets its window, span and insertion budgets at SS and at FF.\n"

    signals = sorted(tx_table, key=lambda port: (port[:3], signal_order(port)))
    signal_lines = []
    for port in signals:
        line = [port]
        for corner in CORNERS:
            early, late = tx_table[port].get(corner, (None, None))
            line += ["-" if early is None else f"{early:+.1f}", "-" if late is None else f"{late:+.1f}"]
        signal_lines.append(line)

    return (
        f".. Written by ``{command}``.\n\n"
        + (f"Lane skew of runs/{args.run}\n" + "=" * len(f"Lane skew of runs/{args.run}") if args.run
           else "Lane skew\n=========") + "\n\n"
        f"These figures come from {layout} with {parasitics}. Each corner (SS and FF) is timed on its own, with "
        f"every input driven by BUFx4_ASAP7_75t_R and every output loaded as the functional constraints set it, "
        f"and without the OCV derates that the timing check adds. The load on every TX pin is read back from the "
        f"timer and must be {TX_LOAD_FF:.0f} fF.\n\n"
        f"{verdict}\n"
        "RX lanes\n--------\n\n"
        "For each of the 68 inputs of a lane, the data arrival at its capture flop less the lane clock's arrival "
        f"at that flop is taken, both from the pins. The span over the lane must not exceed {RX_SPAN_PS:.0f} ps. "
        "Early values take the faster of rise and fall, late values the slower. The insertion is the latest "
        f"arrival of the lane clock at any of its register sinks, capture flops, FIFO and scan chain included, "
        f"and must not exceed {RX_INSERTION_PS:.0f} ps.\n\n"
        + table(["Lane", "Corner", "Earliest (ps)", "Latest (ps)", "Span (ps)", "Clock at capture (ps)",
                 "Insertion (ps)", "Sinks", "Result", "Earliest and latest pin"], rx_lines)
        + "\nTX lanes\n--------\n\n"
        f"Each of the 68 outputs of a lane must switch within {TX_WINDOW_PS:.0f} ps of the rising edge of the "
        "forwarded clock at its pin. The times are the output's switch less the forwarded clock's edge, both "
        "counted from the same edge at the core_clk pin. The forwarded clock column gives that edge's early and "
        "late arrival at the TX clock pin.\n\n"
        + table(["Lane", "Corner", "Forwarded clock (ps)", "Load (fF)", "Earliest (ps)", "Latest (ps)", "Result",
                 "Earliest and latest pin"], tx_lines)
        + "\nTX signals\n----------\n\n"
        "Earliest and latest switch of each TX signal against its forwarded clock edge at the pins, in ps.\n\n"
        + table(["Signal", "SS earliest", "SS latest", "FF earliest", "FF latest"], signal_lines))


def table(header, lines):
    widths = [max(len(str(row[column])) for row in [header, *lines]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    return "\n".join([*text, rule]) + "\n"


if __name__ == "__main__":
    run_check("lane_skew", body)
