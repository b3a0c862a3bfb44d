FIELD_PAIR = 0
WOVEN = 1

NO_LOCK = 0
LOCK_22 = 1
LOCK_32 = 2

SEARCH_X = 96
SEARCH_Y = {FIELD_PAIR: 8, WOVEN: 16}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_vector(vx, vy, mode, valid=1):
    return (vx & 0xFF) | (vy & 0x3F) << 8 | mode << 14 | valid << 15


def unpack_vector(entry):
    return signed(entry, 8), signed(entry >> 8, 6), entry >> 14 & 1, entry >> 15 & 1


def half_toward_zero(value):
    return value // 2 if value >= 0 else -(-value // 2)


def convert(vx, vy, source_mode, target_mode):
    if source_mode == target_mode:
        return vx, vy
    if target_mode == WOVEN:
        return vx, 2 * vy
    return vx, half_toward_zero(vy)


def clamp(vx, vy, mode, h):
    limit_x = SEARCH_X - h
    limit_y = SEARCH_Y[mode]
    return max(-limit_x, min(limit_x, vx)), max(-limit_y, min(limit_y, vy))


def lane_shift(span_start, lanes):
    return max(0, span_start % 16 - (25 - lanes))


def pack_word(winner, cost, index, offset, column, row, stream, direction,
              partner, reference, lock):
    return (winner
            | cost << 16
            | index << 32
            | (offset & 0x1F) << 35
            | column << 40
            | row << 48
            | stream << 56
            | direction << 57
            | partner << 58
            | reference << 59
            | lock << 60)


def unpack_word(word):
    return {
        "vx": signed(word, 8),
        "vy": signed(word >> 8, 6),
        "mode": word >> 14 & 1,
        "valid": word >> 15 & 1,
        "cost": word >> 16 & 0x7FFF,
        "index": word >> 32 & 7,
        "offset": signed(word >> 35, 5),
        "column": word >> 40 & 0xFF,
        "row": word >> 48 & 0xFF,
        "stream": word >> 56 & 1,
        "direction": word >> 57 & 1,
        "partner": word >> 58 & 1,
        "reference": word >> 59 & 1,
        "lock": word >> 60 & 3,
    }
