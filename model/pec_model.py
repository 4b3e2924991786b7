#!/usr/bin/env python3
# =============================================================================
# pec_model.py : bit-exact reference model of the dose correction
# =============================================================================

import argparse
import sys

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

GRID         = 64
LANES        = 8
REACH        = 4
MAX_TERMS    = 4
TILE_WORDS   = GRID * GRID // LANES

TAPS         = (113, 272, 507, 738, 836, 738, 507, 272, 113)
TAP_SHIFT    = 12
RATIO_SHIFT  = 8
WEIGHT_SHIFT = 8
TERM_SCALE   = 6

CELL_MIN     = -32768
CELL_MAX     = 32767
DOSE_ONE     = 16384
DOSE_MAX     = 65535

COVERAGE_BITS = 8
DOSE_BITS     = 16


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------

def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, low, high):
    return max(low, min(high, value))


def to_cell(value):
    # Legal inputs never leave the 16-bit range here, so a value outside it
    # is a fault of the model, not a case to saturate.
    assert CELL_MIN <= value <= CELL_MAX, value
    return value


# -----------------------------------------------------------------------------
# Grids
# -----------------------------------------------------------------------------

def empty_grid(fill=None):
    return [[fill] * GRID for _ in range(GRID)]


def valid_span(term):
    return range(REACH * term, GRID - REACH * term)


def weight(coverage, ratio):
    return round_half_even(coverage * ratio, RATIO_SHIFT)


def weight_grid(coverage, ratio):
    return [[weight(c, ratio) for c in row] for row in coverage]


def first_input(weights):
    return [[w << TERM_SCALE for w in row] for row in weights]


# -----------------------------------------------------------------------------
# Convolution passes
# -----------------------------------------------------------------------------

# Cells outside a pass's valid region stay None, so any read of a value the
# hardware treats as don't-care fails at once.

def horizontal_pass(grid, term):
    result = empty_grid()
    for y in valid_span(term - 1):
        row = grid[y]
        for x in valid_span(term):
            window = row[x - REACH:x + REACH + 1]
            total = sum(tap * value for tap, value in zip(TAPS, window))
            result[y][x] = to_cell(round_half_even(total, TAP_SHIFT))
    return result


def vertical_pass(grid, term):
    result = empty_grid()
    for y in valid_span(term):
        for x in valid_span(term):
            window = [grid[y + j][x] for j in range(-REACH, REACH + 1)]
            total = sum(tap * value for tap, value in zip(TAPS, window))
            result[y][x] = to_cell(round_half_even(total, TAP_SHIFT))
    return result


# -----------------------------------------------------------------------------
# Term stage
# -----------------------------------------------------------------------------

def term_cell(v, dose, weight_value):
    t = saturate(-v, CELL_MIN, CELL_MAX)
    dose = saturate(dose + t, 0, DOSE_MAX)
    next_input = to_cell(round_half_even(weight_value * t, WEIGHT_SHIFT))
    return t, dose, next_input


def correct(coverage, ratio, terms):
    assert 1 <= terms <= MAX_TERMS, terms
    weights = weight_grid(coverage, ratio)
    grid = first_input(weights)
    dose = empty_grid(DOSE_ONE)

    for term in range(1, terms + 1):
        v = vertical_pass(horizontal_pass(grid, term), term)
        next_grid = empty_grid()
        for y in valid_span(term):
            for x in valid_span(term):
                _, dose[y][x], next_grid[y][x] = term_cell(v[y][x], dose[y][x], weights[y][x])
        grid = next_grid

    return dose


# -----------------------------------------------------------------------------
# Port framing
# -----------------------------------------------------------------------------

def coverage_grid(words):
    assert len(words) <= TILE_WORDS, len(words)
    words = list(words) + [0] * (TILE_WORDS - len(words))
    grid = empty_grid(0)
    per_row = GRID // LANES
    for index, word in enumerate(words):
        y, column = divmod(index, per_row)
        for lane in range(LANES):
            grid[y][LANES * column + lane] = (word >> (COVERAGE_BITS * lane)) & 0xFF
    return grid


def coverage_words(grid):
    words = []
    for row in grid:
        for start in range(0, GRID, LANES):
            word = 0
            for lane in range(LANES):
                word |= row[start + lane] << (COVERAGE_BITS * lane)
            words.append(word)
    return words


def output_word_count(terms):
    return (LANES - terms) * (GRID - 2 * REACH * terms)


def output_words(dose, terms):
    span = valid_span(terms)
    words = []
    for y in span:
        for start in range(span.start, span.stop, LANES):
            word = 0
            for lane in range(LANES):
                word |= dose[y][start + lane] << (DOSE_BITS * lane)
            words.append(word)
    return words


def run_tile(words, ratio, terms):
    return output_words(correct(coverage_grid(words), ratio, terms), terms)


# -----------------------------------------------------------------------------
# DOSEMAX register
# -----------------------------------------------------------------------------

def dose_max(dose, terms):
    span = valid_span(terms)
    return max(dose[y][x] for y in span for x in span)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def read_hex_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print the dose words of one tile, one per line, in port order.")
    parser.add_argument("coverage",
                        help="coverage words, one hex word a line; missing words are zero")
    parser.add_argument("--ratio", type=int, required=True, help="backscatter ratio, 0 to 255")
    parser.add_argument("--terms", type=int, default=MAX_TERMS, help="terms, 1 to 4")
    options = parser.parse_args(argv)

    if not 0 <= options.ratio <= 255 or not 1 <= options.terms <= MAX_TERMS:
        parser.error("ratio must be 0 to 255 and terms 1 to 4")

    for word in run_tile(read_hex_words(options.coverage), options.ratio, options.terms):
        print(f"{word:032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
