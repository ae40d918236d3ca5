"""Input word layouts"""

TYPE_BSPLINE = 0
TYPE_BEZIER = 1
TYPE_CONFIG = 2
TYPE_MARKER = 3

REGISTER_GAIN = 1


def _field16(value):
    if not -32768 <= value <= 32767:
        raise ValueError(f"coordinate {value} does not fit 16 bits")
    return value & 0xFFFF


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def encode_record(points, bspline=False):
    """Pack four (x, y) points in 1/16 px into a record word.

    Both record types share one layout, so bspline does not change the word.
    The record type travels on the type sideband.
    """
    if len(points) != 4:
        raise ValueError("a record has four points")
    word = 0
    for index, (x, y) in enumerate(points):
        word |= _field16(x) << (32 * index)
        word |= _field16(y) << (32 * index + 16)
    return word


def decode_record(word):
    points = []
    for index in range(4):
        x = _signed16((word >> (32 * index)) & 0xFFFF)
        y = _signed16((word >> (32 * index + 16)) & 0xFFFF)
        points.append((x, y))
    return points


def encode_config(gain, tile=None, register=REGISTER_GAIN):
    """Pack a configuration word; tile None addresses every tile."""
    if not 0 <= gain <= 255:
        raise ValueError("gain is 8 bits")
    word = (register & 0xFF) | ((gain & 0xFF) << 16)
    if tile is None:
        word |= 1 << 12
    else:
        word |= (tile & 0xF) << 8
    return word


def decode_config(word):
    register = word & 0xFF
    tile = (word >> 8) & 0xF
    every = (word >> 12) & 1
    value = (word >> 16) & 0xFF
    return register, tile, every, value


def encode_marker():
    return 0
