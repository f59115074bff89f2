# ============================================================================
#  __init__.py
#  Reference model of the clipper and culler
# ============================================================================

from . import fp32, recip
from .block import Block, Config, apply, run, unpack_beat

__all__ = ["Block", "Config", "apply", "run", "unpack_beat", "fp32", "recip"]
