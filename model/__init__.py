"""Bit-exact reference model of wgacc."""

from .block import Block, Tile, run
from .fp import add, multiply, multiply_add
