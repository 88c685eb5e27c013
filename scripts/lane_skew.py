#!/usr/bin/env python3
# Per-lane skew report

import argparse

from checklib import BUILD, CheckError, port_timing, read_table, run_check

RX_SPAN_PS = 50.0
TX_WINDOW_PS = 50.0
LANE_SIGNALS = 68


def number(text):
    return None if text == "-" else float(text)


def rx_lane(check, corner, lane, rows):
    """Return the lane's data-minus-clock range at its capture flops, and the worst flops."""
    if len(rows) != LANE_SIGNALS:
        raise CheckError(f"{corner}: {lane} has {len(rows)} input pins, not {LANE_SIGNALS}")
    pins = set()
    earliest = (float("inf"), "")
    latest = (float("-inf"), "")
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
        if not early or not late or row["clock_early"] == "-":
            raise CheckError(f"{corner}: no arrival at {row['pin']}")
        # Take both conditions of every pin into the span, so that it never comes out below zero
        values = [min(early) - float(row["clock_early"]), max(late) - float(row["clock_late"])]
        earliest = min(earliest, (min(values), row["port"]))
        latest = max(latest, (max(values), row["port"]))
    if len(pins) != len(rows):
        check.miss(f"{corner}: {lane} has {len(pins)} distinct capture flops for {len(rows)} pins")
    return earliest, latest


def tx_lane(corner, lane, rows):
    """Return the lane's earliest and latest switch against the forwarded clock at the pins."""
    if len(rows) != LANE_SIGNALS:
        raise CheckError(f"{corner}: {lane} has {len(rows)} output pins, not {LANE_SIGNALS}")
    earliest = (float("inf"), "")
    latest = (float("-inf"), "")
    for row in rows:
        early = [value for value in (number(row["rise_early"]), number(row["fall_early"])) if value is not None]
        late = [value for value in (number(row["rise_late"]), number(row["fall_late"])) if value is not None]
        if not early or not late:
            raise CheckError(f"{corner}: no arrival of core_clk at {row['port']}")
        earliest = min(earliest, (min(early) - float(row["clock_early"]), row["port"]))
        latest = max(latest, (max(late) - float(row["clock_late"]), row["port"]))
    return earliest, latest


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics, or 'estimate' to try a placed layout")
    args = parser.parse_args()
    check.inputs["layout"] = args.def_file
    check.inputs["parasitics"] = args.spef

    rx_lines = []
    tx_lines = []
    for corner in ("slow", "fast"):
        folder = port_timing(check, corner, args.def_file, args.spef)

        # RX capture span
        capture = read_table(folder / "rx_capture.tsv")
        for lane in ("rxa", "rxb"):
            earliest, latest = rx_lane(check, corner, lane, [row for row in capture if row["lane"] == lane])
            span = latest[0] - earliest[0]
            check.figure(f"{lane}_span_ps_{corner}", span, high=RX_SPAN_PS, unit=" ps")
            rx_lines.append([lane, corner, f"{earliest[0]:.1f}", f"{latest[0]:.1f}", f"{span:.1f}",
                             "met" if span <= RX_SPAN_PS else "missed", f"{earliest[1]}, {latest[1]}"])

        # TX window at the pins
        launch = read_table(folder / "tx_launch.tsv")
        for lane in ("txa", "txb"):
            earliest, latest = tx_lane(corner, lane, [row for row in launch if row["lane"] == lane])
            check.figure(f"{lane}_earliest_ps_{corner}", earliest[0], low=-TX_WINDOW_PS, unit=" ps")
            check.figure(f"{lane}_latest_ps_{corner}", latest[0], high=TX_WINDOW_PS, unit=" ps")
            inside = -TX_WINDOW_PS <= earliest[0] and latest[0] <= TX_WINDOW_PS
            tx_lines.append([lane, corner, f"{earliest[0]:+.1f}", f"{latest[0]:+.1f}",
                             "met" if inside else "missed", f"{earliest[1]}, {latest[1]}"])

    # Write the report
    estimate = args.spef == "estimate"
    report = BUILD / "lane_skew.rst"
    report.write_text(
        "Lane skew\n=========\n\n"
        f"These figures come from {args.def_file} with "
        f"{'parasitics estimated from placement, so they are estimates only' if estimate else 'parasitics from ' + args.spef}. "
        "Each corner is timed on its own, with every input driven by BUFx4_ASAP7_75t_R and every output loaded "
        "with 5 fF, and without the OCV derates that the timing check adds.\n\n"
        "RX lanes\n--------\n\n"
        "For each of the 68 inputs of a lane, the data arrival at its capture flop less the lane clock's arrival "
        f"at that flop is taken, both from the pins. The span over the lane must not exceed {RX_SPAN_PS:.0f} ps. "
        "Early values take the faster of rise and fall, late values the slower.\n\n"
        + table(["Lane", "Corner", "Earliest (ps)", "Latest (ps)", "Span (ps)", "Result", "Earliest and latest pin"],
                rx_lines)
        + "\nTX lanes\n--------\n\n"
        "Each of the 68 outputs of a lane must switch within "
        f"{TX_WINDOW_PS:.0f} ps of the rising edge of the forwarded clock at its pin. The times are the output's "
        "switch less the forwarded clock's edge, both from the same core_clk edge.\n\n"
        + table(["Lane", "Corner", "Earliest (ps)", "Latest (ps)", "Result", "Earliest and latest pin"], tx_lines))
    check.say(f"report written to {report}")
    print(report.read_text(), flush=True)

    if estimate:
        raise CheckError("parasitics were estimated from placement, which signs nothing off")


def table(header, lines):
    widths = [max(len(str(row[column])) for row in [header, *lines]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in lines]
    return "\n".join([*text, rule]) + "\n"


if __name__ == "__main__":
    run_check("lane_skew", body)
