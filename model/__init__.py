# ----------------------------------------------------------------------------
# __init__.py: reference model and filter compiler package
# ----------------------------------------------------------------------------
from .xfp_hash import POLYNOMIAL, gf_multiply, gf_power, key_schedule, name_hash
from .xfp_filters import TableOverflow, Tables, compile_filters, parse_filter
from .xfp_model import Error, Model, message_beats, verdict_fields, verdict_word
