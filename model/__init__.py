"""Lovebird-TDOA reference model package"""

from .tdoa_model import *  # noqa: F401,F403
from .tdoa_model import TdoaModel  # noqa: F401
