#!/usr/bin/env python3
# Clock insertion and skew

import argparse

from checklib import CheckError, port_timing, read_table, run_check

CORE_INSERTION_PS = 350.0
CORE_SKEW_PS = 80.0
RX_INSERTION_PS = 120.0


def body(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics, or 'estimate' to try a placed layout")
    args = parser.parse_args()
    check.inputs["layout"] = args.def_file
    check.inputs["parasitics"] = args.spef

    for corner in ("slow", "fast"):
        folder = port_timing(check, corner, args.def_file, args.spef)
        sinks = {}
        rows = read_table(folder / "sinks.tsv")
        unclocked = [row["pin"] for row in rows if row["clock"] == "-"]
        check.figure(f"unclocked_registers_{corner}", len(unclocked))
        if unclocked:
            check.say(f"{corner}: no clock reaches {unclocked[0]} and {len(unclocked) - 1} more register clock pins")
        for row in rows:
            if row["clock"] == "-":
                continue
            sinks.setdefault(row["clock"], []).append((float(row["early_ps"]), float(row["late_ps"]), row["pin"]))
        for clock in ("core_clk", "rxa_clk", "rxb_clk", "ring_clk"):
            if not sinks.get(clock):
                raise CheckError(f"{corner}: {clock} has no register sinks")

        # Insertion is the latest arrival at a sink, skew the spread from the earliest
        for clock, limit in (("core_clk", CORE_INSERTION_PS), ("rxa_clk", RX_INSERTION_PS),
                             ("rxb_clk", RX_INSERTION_PS), ("ring_clk", None)):
            latest = max(sinks[clock], key=lambda sink: sink[1])
            earliest = min(sinks[clock], key=lambda sink: sink[0])
            check.say(f"{corner}: {clock} {len(sinks[clock])} sinks, {earliest[0]:.1f} to {latest[1]:.1f} ps "
                      f"({earliest[2]} to {latest[2]})")
            check.figure(f"{clock}_insertion_ps_{corner}", latest[1], high=limit, unit=" ps")
            skew_limit = CORE_SKEW_PS if clock == "core_clk" else None
            check.figure(f"{clock}_skew_ps_{corner}", latest[1] - earliest[0], high=skew_limit, unit=" ps")

    if args.spef == "estimate":
        raise CheckError("parasitics were estimated from placement, which signs nothing off")


if __name__ == "__main__":
    run_check("clock_tree", body)
