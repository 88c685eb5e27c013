#!/usr/bin/env python3
# Hints of the release 1.3 patch plan
#
# Writes eco/release-1.3/hints.json. Nets whose loads the patch changes in many registers at once are
# named by their function of registers, in release 1.2 and in the patched design, so that the planner
# moves their loads rather than copying the cones behind them. Registers are named as in the RTL,
# without the kind of flop that synthesis appends. A released net that holds the complement of a
# function is found as well.
#
# In each bank, a result whose tag is not yet issued may be kept and checked again. The patch then
# splits two kinds of net by their readers, given as "reach", the registers that a reader's cone may
# reach:
# - the bank's write take: the result crossbar and the bank's data register read the take of a new
#   write, while the scoreboard and the macro's enables and address read the check, which is a new
#   write or a retry;
# - the row of the crossbar's write stage: the scoreboard and the macro address read the row being
#   checked, which is the kept row during a retry.
# The scoreboard's issued read of each bank then reads the checked row, and the new registers of the
# retry read it too ("kept"), rather than a copy of its 256-to-1 multiplexer.

import json
import pathlib

BANKS = 4
RESULT_PORTS = 8
ROW_BITS = 8


def reg(name):
    return f"reg('{name}')"


def pattern(name):
    # a register name as a pattern that matches it literally, brackets included
    return "".join(f"[{char}]" if char in "[]" else char for char in name)


def read_now(bank):
    # the bank's own waiting read, or a retire read of either port to this bank
    terms = [reg(f"u_backend.g_bank[{bank}].u_bank.waiting_valid")]
    for port in range(2):
        bits = []
        for bit in (1, 0):
            tag = reg(f"u_backend.g_port[{port}].u_arbiter.retire_tag[{bit}]")
            bits.append(tag if bank >> bit & 1 else f"(full ^ {tag})")
        terms.append(f"({reg(f'u_backend.g_port[{port}].u_arbiter.read_valid')} & {' & '.join(bits)})")
    return " | ".join(terms)


def main():
    define = {}
    substitutes = []
    crossbar = ["u_backend.u_crossbar.*"]
    for bank in range(BANKS):
        bank_regs = f"u_backend.g_bank[{bank}].u_bank"
        valid = reg(f"u_backend.u_crossbar.write_valid[{bank}]")
        pick = reg(f"u_backend.u_crossbar.pick_valid[{bank}]")
        retry = reg(f"{bank_regs}.retry_q")
        rows = [f"u_backend.u_crossbar.write_row[{ROW_BITS * bank + bit}]" for bit in range(ROW_BITS)]
        entries = f"['u_backend.u_scoreboard.issued[%d]' % (row * 4 + {bank}) for row in range(256)]"
        define[f"read_now{bank}"] = read_now(bank)
        define[f"take{bank}"] = f"{valid} & (full ^ read_now{bank})"
        define[f"take_new{bank}"] = f"take{bank} & (full ^ {retry})"
        define[f"check{bank}"] = f"({valid} | {retry}) & (full ^ read_now{bank})"
        for bit in range(ROW_BITS):
            define[f"row{bank}_{bit}"] = (f"({retry} & {reg(f'{bank_regs}.retry_row_q[{bit}]')}) | "
                                         f"((full ^ {retry}) & {reg(rows[bit])})")
        define[f"issued{bank}"] = f"array({entries}, {rows})"
        define[f"issued_new{bank}"] = f"array({entries}, [{', '.join(f'row{bank}_{bit}' for bit in range(ROW_BITS))}])"
        checkers = ["u_backend.u_scoreboard.*"] + [pattern(f"{bank_regs}.{name}") + "*"
                                                    for name in ("mem_ce", "mem_we", "mem_addr")]
        substitutes.append({"name": f"bank {bank} write take, to the crossbar and the data register",
                            "reach": crossbar + [pattern(f"{bank_regs}.mem_wdata") + "*"],
                            "released": f"take{bank}", "patched": f"take_new{bank}"})
        substitutes.append({"name": f"bank {bank} write take, to the check", "reach": checkers,
                            "released": f"take{bank}", "patched": f"check{bank}"})
        # the stage neither loads nor picks during a retry, so these nets are the released ones and
        # the retry's complement
        idle = f"full ^ {retry}"
        substitutes.append({"name": f"bank {bank} stage load", "optional": True, "and_with": idle,
                            "released": f"{pick} & (full ^ {valid} | take{bank})"})
        substitutes.append({"name": f"bank {bank} pick open", "optional": True, "and_with": idle,
                            "released": f"full ^ {pick} | full ^ {valid} | take{bank}"})
        for port in range(RESULT_PORTS):
            select = reg(f"u_backend.u_crossbar.pick_select[{RESULT_PORTS * bank + port}]")
            substitutes.append({"name": f"bank {bank} pop of result port {port}", "optional": True,
                                "and_with": idle,
                                "released": f"{pick} & (full ^ {valid} | take{bank}) & {select}"})
        substitutes.append({"name": f"bank {bank} address load", "optional": True,
                            "reach": [pattern(f"{bank_regs}.mem_addr") + "*"],
                            "released": f"read_now{bank} | {valid}",
                            "patched": f"read_now{bank} | {valid} | {retry}"})
        for bit in range(ROW_BITS):
            substitutes.append({"name": f"bank {bank} row bit {bit}, to the check", "optional": True,
                                "reach": checkers, "released": reg(rows[bit]), "patched": f"row{bank}_{bit}"})
    # the result crossbar's ready registers restart set, so their input is the released one or the reset
    for port in range(RESULT_PORTS):
        substitutes.append({"name": f"result port {port} ready", "register": f"u_backend.u_crossbar.ready_q[{port}]",
                            "or_with": f"full ^ {reg('u_core_reset.reset_stage2_reg')}"})
    # the scoreboard's issued read of each bank, once its row is the checked row, serves the new
    # registers of the retry as well
    for bank in range(BANKS):
        substitutes.append({"name": f"bank {bank} issued read", "kept": True, "optional": True,
                            "released": f"issued{bank}", "patched": f"issued_new{bank}"})
    hints = {"generated_by": "eco/release-1.3/hints.py", "define": define, "substitutes": substitutes}
    path = pathlib.Path(__file__).with_name("hints.json")
    path.write_text(json.dumps(hints, indent=2) + "\n")
    print(f"hints: wrote {path}")


if __name__ == "__main__":
    main()
