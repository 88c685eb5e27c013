# CRC-24 over lane units

POLY = 0x328B63
INIT = 0xFFFFFF
UNIT_BITS = 67


def unit(ctl, data):
    return ((ctl & 0x7) << 64) | (data & ((1 << 64) - 1))


def step(crc, value, bits=UNIT_BITS):
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 23) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFFFF
        if feedback:
            crc ^= POLY
    return crc


def crc_words(words, crc=INIT):
    for ctl, data in words:
        crc = step(crc, unit(ctl, data))
    return crc


# Clear the CRC field of a control word before it enters the CRC
def control_crc(words_before, control_data, ctl=0b100):
    return crc_words(list(words_before) + [(ctl, control_data & ~0xFFFFFF)])
