#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-test of the reference model and vectors
# =============================================================================

import argparse
import sys
import tempfile
import traceback
from pathlib import Path

import gen_cases
import pec_model as model


def uniform_grid(value):
    return [[value] * model.GRID for _ in range(model.GRID)]


def interior(grid, term):
    span = model.valid_span(term)
    return {grid[y][x] for y in span for x in span}


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

def test_round_ties():
    ties = [
        (5, 1, 2),        # 2.5
        (7, 1, 4),        # 3.5
        (1, 1, 0),        # 0.5
        (-1, 1, 0),       # -0.5
        (-3, 1, -2),      # -1.5
        (-5, 1, -2),      # -2.5
        (-7, 1, -4),      # -3.5
        (384, 8, 2),      # 1.5
        (640, 8, 2),      # 2.5
        (-384, 8, -2),    # -1.5
        (-640, 8, -2),    # -2.5
        (6144, 12, 2),    # 1.5
        (-6144, 12, -2),  # -1.5
        (10240, 12, 2),   # 2.5
        (-10240, 12, -2), # -2.5
    ]
    for value, shift, expected in ties:
        assert model.round_half_even(value, shift) == expected, (value, shift)


def test_round_near_ties():
    cases = [
        (383, 8, 1),
        (385, 8, 2),
        (639, 8, 2),
        (641, 8, 3),
        (-383, 8, -1),
        (-385, 8, -2),
        (-639, 8, -2),
        (-641, 8, -3),
        (-1, 12, 0),
        (-2049, 12, -1),
    ]
    for value, shift, expected in cases:
        assert model.round_half_even(value, shift) == expected, (value, shift)


def test_weight():
    assert model.weight(255, 255) == 254  # 65025 / 256 = 254.004
    assert model.weight(128, 128) == 64   # exact
    assert model.weight(1, 128) == 0      # 0.5
    assert model.weight(3, 128) == 2      # 1.5
    assert model.weight(5, 128) == 2      # 2.5
    assert model.weight(255, 0) == 0
    assert model.weight(0, 255) == 0


# -----------------------------------------------------------------------------
# Term stage
# -----------------------------------------------------------------------------

def test_term_saturation():
    # Only v = -32768 saturates, because -v does not fit in 16 bits.
    # u = RNE(254 * 32767 / 256) = RNE(32511.008) = 32511.
    assert model.term_cell(-32768, 16384, 254) == (32767, 49151, 32511)
    assert model.term_cell(-32767, 16384, 254) == (32767, 49151, 32511)
    assert model.term_cell(32767, 16384, 0) == (-32767, 0, 0)


def test_dose_saturation():
    assert model.term_cell(-32000, 40000, 0)[1] == 65535
    assert model.term_cell(20000, 100, 0)[1] == 0
    assert model.term_cell(-1, 65535, 0)[1] == 65535
    assert model.term_cell(1, 0, 0)[1] == 0


# -----------------------------------------------------------------------------
# Whole tiles
# -----------------------------------------------------------------------------

def test_zero_coverage():
    for terms in range(1, model.MAX_TERMS + 1):
        dose = model.correct(uniform_grid(0), 255, terms)
        assert interior(dose, terms) == {16384}, terms


def test_full_coverage():
    # Worked by hand for c = 255, r = 255. The taps sum to 4096, so both passes
    # return a uniform input unchanged and only the weight products round.
    #   w    = RNE(65025 / 256) = 254
    #   u(0) = 254 * 64 = 16256
    # term 1: h = v = 16256, t = -16256, d = 16384 - 16256 = 128
    #   u(1) = RNE(254 * -16256 / 256) = -16129 (exact)
    # term 2: h = v = -16129, t = 16129, d = 128 + 16129 = 16257
    #   u(2) = RNE(254 * 16129 / 256) = RNE(4096766 / 256) = RNE(16002.992) = 16003
    # term 3: t = -16003, d = 16257 - 16003 = 254
    #   u(3) = RNE(254 * -16003 / 256) = RNE(-4064762 / 256) = RNE(-15877.977) = -15878
    # term 4: t = 15878, d = 254 + 15878 = 16132
    coverage = uniform_grid(255)
    weights = model.weight_grid(coverage, 255)
    first = model.first_input(weights)
    assert interior(weights, 0) == {254}
    assert interior(first, 0) == {16256}

    h = model.horizontal_pass(first, 1)
    v = model.vertical_pass(h, 1)
    assert interior(h, 1) == {16256}
    assert interior(v, 1) == {16256}

    assert model.term_cell(16256, 16384, 254) == (-16256, 128, -16129)
    assert model.term_cell(-16129, 128, 254) == (16129, 16257, 16003)
    assert model.term_cell(16003, 16257, 254) == (-16003, 254, -15878)
    assert model.term_cell(-15878, 254, 254)[:2] == (15878, 16132)

    for terms, expected in zip(range(1, 5), (128, 16257, 254, 16132)):
        dose = model.correct(coverage, 255, terms)
        assert interior(dose, terms) == {expected}, terms
        words = model.output_words(dose, terms)
        assert set(words) == {sum(expected << (16 * lane) for lane in range(8))}


def test_impulse_row():
    # A single cell of w = 254 gives u(0) = 16256, so h on its row is
    # RNE(g * 16256 / 4096) = RNE(g * 127 / 32):
    #   113 -> 448.469 -> 448     272 -> 1079.5 -> 1080 (tie, to even)
    #   507 -> 2012.156 -> 2012   738 -> 2928.938 -> 2929
    #   836 -> 3317.875 -> 3318
    column, row = 29, 34
    coverage = uniform_grid(0)
    coverage[row][column] = 255
    h = model.horizontal_pass(model.first_input(model.weight_grid(coverage, 255)), 1)

    taps = [448, 1080, 2012, 2929, 3318, 2929, 2012, 1080, 448]
    assert h[row][column - 4:column + 5] == taps
    assert all(value == 0 for value in h[row][4:column - 4] + h[row][column + 5:60])
    assert all(h[y][x] == 0 for y in range(64) if y != row for x in range(4, 60))


def test_output_framing():
    dose = [[(y << 8) | x for x in range(64)] for y in range(64)]
    for terms in range(1, model.MAX_TERMS + 1):
        words = model.output_words(dose, terms)
        low, high = 4 * terms, 63 - 4 * terms
        assert len(words) == (8 - terms) * (64 - 8 * terms) == model.output_word_count(terms)
        first = [(low << 8) | x for x in range(low, low + 8)]
        last = [(high << 8) | x for x in range(high - 7, high + 1)]
        assert words[0] == sum(cell << (16 * lane) for lane, cell in enumerate(first))
        assert words[-1] == sum(cell << (16 * lane) for lane, cell in enumerate(last))
        second_row = words[8 - terms]
        assert second_row & 0xFFFF == ((low + 1) << 8) | low


def test_coverage_framing():
    words = [(index * 0x0123456789ABCDEF) & (2**64 - 1) for index in range(512)]
    grid = model.coverage_grid(words)
    assert grid[0][0] == words[0] & 0xFF
    assert grid[0][15] == (words[1] >> 56) & 0xFF
    assert grid[63][63] == words[511] >> 56
    assert model.coverage_words(grid) == words
    short = model.coverage_grid(words[:100])
    assert short[12][31] == words[99] >> 56
    assert short[12][32] == 0 and short[63][63] == 0


# -----------------------------------------------------------------------------
# DOSEMAX
# -----------------------------------------------------------------------------

def word_cells(word):
    return [(word >> (model.DOSE_BITS * lane)) & 0xFFFF for lane in range(model.LANES)]


def test_dose_max_border():
    # With full coverage the cells outside the interior keep 16384 or an
    # earlier term's dose, which is above the interior value of every term.
    coverage = uniform_grid(255)
    for terms, expected in zip(range(1, 5), (128, 16257, 254, 16132)):
        dose = model.correct(coverage, 255, terms)
        assert model.dose_max(dose, terms) == expected, terms


def test_dose_max_words():
    # A peak on the last cell of the last word counts, and a higher one just
    # outside the interior does not.
    for terms in range(1, model.MAX_TERMS + 1):
        span = model.valid_span(terms)
        dose = uniform_grid(1000)
        dose[span.stop - 1][span.stop - 1] = 40000
        dose[span.start - 1][span.start] = 65535
        dose[span.start][span.stop] = 65535
        cells = [cell for word in model.output_words(dose, terms) for cell in word_cells(word)]
        assert model.dose_max(dose, terms) == max(cells) == 40000, terms


def check_dose_max_vectors(reference):
    folder = Path(reference)
    params = model.read_hex_words(folder / "params.hex")
    dose = model.read_hex_words(folder / "dose.hex")
    maxima = model.read_hex_words(folder / "dosemax.hex")
    assert len(maxima) == len(params), (len(maxima), len(params))
    for index, (parameter, expected) in enumerate(zip(params, maxima)):
        count = (parameter >> 16) & 0xFFFF
        first = index * gen_cases.DOSE_LINES
        words = dose[first:first + count]
        assert max(max(word_cells(word)) for word in words) == expected, index


def test_dose_max_vectors(options):
    check_dose_max_vectors(options.cases)


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def check_vectors(reference):
    with tempfile.TemporaryDirectory() as scratch:
        names = gen_cases.write_cases(scratch)
        for name in names:
            fresh = (Path(scratch) / name).read_bytes()
            stored_path = Path(reference) / name
            assert stored_path.exists(), f"{stored_path} is missing"
            stored = stored_path.read_bytes()
            if fresh != stored:
                fresh_lines = fresh.splitlines()
                stored_lines = stored.splitlines()
                line = next((i for i, pair in enumerate(zip(fresh_lines, stored_lines))
                             if pair[0] != pair[1]), min(len(fresh_lines), len(stored_lines)))
                raise AssertionError(f"{stored_path} is stale from line {line + 1}, "
                                     f"rerun model/gen_cases.py")


def test_vectors_current(options):
    check_vectors(options.cases)


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

TESTS = [
    test_round_ties,
    test_round_near_ties,
    test_weight,
    test_term_saturation,
    test_dose_saturation,
    test_zero_coverage,
    test_full_coverage,
    test_impulse_row,
    test_output_framing,
    test_coverage_framing,
    test_dose_max_border,
    test_dose_max_words,
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--cases", default=str(gen_cases.CASE_DIR),
                        help="folder of the stored vectors (tests/cases)")
    options = parser.parse_args(argv)

    runs = [(test.__name__, test) for test in TESTS]
    runs.append(("test_vectors_current", lambda: test_vectors_current(options)))
    runs.append(("test_dose_max_vectors", lambda: test_dose_max_vectors(options)))

    passed = failed = 0
    for name, test in runs:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print(f"pass {name}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
