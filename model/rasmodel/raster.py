"""Curve lists, settings and band output"""

from . import tile as tile_math
from .curves import Curve, curve_parts
from .decoder import (Decoder, KIND_CURVE, KIND_CONFIG, KIND_MARKER,
                      HOP_EVERY, BAND_ROWS, FRAME_ROWS, FRACTION_BITS)

TILES = 8
CAPACITY = 512
GAIN_RESET = 255
COUNT_LIMIT = 255


class Rasterizer:
    """The block from accepted input transfers to output beats."""

    def __init__(self):
        self.decoder = Decoder()
        self.beats = []
        self.stat_contract = False
        self.stat_overflow = False
        self.stat_dropped = 0
        self.row_parts = {}
        self.row_carry = {}

        self.gains = [GAIN_RESET] * TILES
        self.band_gains = []
        self.open_first_row = 0
        self.held_end_rows = []
        self.dropping = False
        self.pending = []
        self.next_band = 0

    # input side

    def push(self, record_type, data):
        beats, contract = self.decoder.push(record_type, data)
        if contract:
            self.stat_contract = True
            self._count_drop()
        for beat in beats:
            if beat.kind == KIND_CURVE:
                self.pending.append(beat)
                if beat.last:
                    self._insert(self.pending)
                    self.pending = []
            elif beat.kind == KIND_CONFIG:
                self._configure(beat)
            elif beat.kind == KIND_MARKER:
                self._close_band()

    def _count_drop(self):
        self.stat_dropped = min(self.stat_dropped + 1, COUNT_LIMIT)

    def _configure(self, beat):
        if beat.hop == HOP_EVERY:
            self.gains = [beat.gain] * TILES
        else:
            self.gains[beat.hop] = beat.gain

    def _close_band(self):
        self.band_gains.append(tuple(self.gains))
        self.open_first_row += BAND_ROWS
        self.dropping = False

        # free entries the raster can now finish
        self.held_end_rows = [row for row in self.held_end_rows
                              if row >= self.open_first_row]

    def _absolute(self, beat):
        """Place a frame-relative curve in absolute rows."""
        row = beat.cy[0] >> FRACTION_BITS
        start = self.open_first_row + (row - self.open_first_row) % FRAME_ROWS
        offset = (start - row) << FRACTION_BITS
        return Curve(beat.cx, tuple(y + offset for y in beat.cy),
                     beat.k, beat.winding)

    def _insert(self, record):
        # Entries still held once every marked band is finished cannot be
        # freed before the next marker, so a record that does not fit then
        # starts an overflow stretch.
        if not self.dropping and len(self.held_end_rows) + len(record) > CAPACITY:
            self.stat_overflow = True
            self.dropping = True
        if self.dropping:
            self._count_drop()
            return

        for beat in record:
            curve = self._absolute(beat)
            self.held_end_rows.append(curve.end_row)
            for row, part in curve_parts(curve):
                self.row_parts.setdefault(row, []).append(part)

    # output side

    def finish(self):
        """Rasterize every marked band not yet rasterized."""
        while self.next_band < len(self.band_gains):
            self._rasterize(self.next_band, self.band_gains[self.next_band])
            self.next_band += 1

    def _rasterize(self, band, gains):
        strips = [[] for _ in range(TILES)]
        for row in range(band * BAND_ROWS, (band + 1) * BAND_ROWS):
            parts = self.row_parts.get(row, [])
            carry = 0
            for tile in range(TILES):
                doses, carry, _, _ = tile_math.finish_row(parts, carry, gains[tile], tile)
                strips[tile].append(pack_doses(doses))
            self.row_carry[row] = carry
        for tile in range(TILES):
            self.beats.extend(strips[tile])


def pack_doses(doses):
    beat = 0
    for index, dose in enumerate(doses):
        beat |= dose << (8 * index)
    return beat
