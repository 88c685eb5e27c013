# CRC vector file for the testbench

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import crc24  # noqa: E402
from model.lane import CTL_CONTROL, Command, RxControl, burst, seal  # noqa: E402


def stream(rng):
    words = [seal([], RxControl(report=0))]
    words += burst(RxControl(sop=True, channel=0, report=1, sent_total=1),
                   [Command(engine=3, profile=0x2AAAAA, key=0x0123456789ABCDEF, two_keys=False)],
                   RxControl(report=2, sent_total=0))
    commands = [Command(engine=e, profile=rng.getrandbits(22), key=rng.getrandbits(128)) for e in range(8)]
    words += burst(RxControl(sop=True, channel=5, report=5, sent_total=8, grant_total=8, reset_echo=0xFF),
                   commands, RxControl(report=6, grant_total=200))
    commands = [Command(engine=rng.randrange(8), profile=rng.getrandbits(22), key=rng.getrandbits(128),
                        two_keys=bool(k % 2)) for k in range(3)]
    words += burst(RxControl(sop=True, channel=7, report=7, sent_total=255), commands, RxControl(report=0))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    lines = [
        "// CRC-24 vectors for RX lane words, written by model/gen_crc_vectors.py",
        "// Each line is {1'b0, ctl[2:0], data[63:0], crc[23:0]}: crc is the CRC register after the word,",
        "// and after a control word it equals the word's CRC field, after which the register restarts.",
    ]
    crc = crc24.INIT
    words = stream(random.Random(7))
    for ctl, data in words:
        if ctl == CTL_CONTROL:
            crc = crc24.step(crc, crc24.unit(ctl, data & ~0xFFFFFF))
            assert crc == data & 0xFFFFFF
        else:
            crc = crc24.step(crc, crc24.unit(ctl, data))
        lines.append(f"{ctl:01x}{data:016x}{crc:06x}")
        if ctl == CTL_CONTROL:
            crc = crc24.INIT
    args.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(words)} words to {args.output}")


if __name__ == "__main__":
    main()
