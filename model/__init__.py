from .vectors import (FIELD_PAIR, WOVEN, NO_LOCK, LOCK_22, LOCK_32, pack_vector,
                      unpack_vector, pack_word, unpack_word, convert, clamp, lane_shift)
from .registers import Registers
from .cadence import CadenceDetector, find_lock, field_differences
from .core import Core, ModelError, Result
from .fetch import FetchEngine
from .case import Case
from . import video
