# ============================================================================
# dcmp_cycles.py : lane cycle model
# ============================================================================

from .dcmp_format import PAGE_SIZE

# Both constants are estimates until the testbench measures the lane.
BUILD_CYCLES = 260
PAGE_START_CYCLES = 20
TOKEN_CYCLES = 2
PIECE_BYTES = 16
TARGET_BYTES_PER_CYCLE = 4
TARGET_CYCLES = PAGE_SIZE // TARGET_BYTES_PER_CYCLE


def match_pieces(length, offset):
    step = min(PIECE_BYTES, offset)
    return (length + step - 1) // step


def output_side(literals, pieces, chunks):
    return literals + pieces + BUILD_CYCLES * chunks + PAGE_START_CYCLES


def token_side(tokens, chunks):
    return TOKEN_CYCLES * tokens + BUILD_CYCLES * chunks


def page_cycles(literals, pieces, tokens, chunks):
    return max(output_side(literals, pieces, chunks), token_side(tokens, chunks))


def bytes_per_cycle(cycles, size=PAGE_SIZE):
    return size / cycles if cycles else 0.0
