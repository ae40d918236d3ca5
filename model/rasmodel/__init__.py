"""Williton-RAS reference model"""

from .words import encode_record, encode_config, encode_marker
from .raster import Rasterizer
from . import decoder, curves, tile, raster, words

__all__ = ["Rasterizer", "encode_record", "encode_config", "encode_marker",
           "decoder", "curves", "tile", "raster", "words"]
