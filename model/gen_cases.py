#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench vectors for tests/cases
# =============================================================================

import argparse
import random
import sys
from collections import namedtuple
from pathlib import Path

import pec_model as model

CASE_DIR   = Path(__file__).resolve().parent.parent / "tests" / "cases"
DOSE_LINES = model.output_word_count(1)

Case = namedtuple("Case", "name ratio terms sent coverage description")


# -----------------------------------------------------------------------------
# Coverage patterns
# -----------------------------------------------------------------------------

def pattern(rule):
    return [[255 if rule(x, y) else 0 for x in range(model.GRID)] for y in range(model.GRID)]


def random_grid(rng):
    return [[rng.getrandbits(8) for _ in range(model.GRID)] for _ in range(model.GRID)]


def truncate(grid, sent):
    words = model.coverage_words(grid)[:sent]
    return model.coverage_grid(words)


# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------

# Every random case draws its coverage and then any random ratio from its own
# seed, so adding or reordering cases leaves the others unchanged.

def random_case(name, seed, terms, ratio=None, sent=model.TILE_WORDS):
    rng = random.Random(seed)
    grid = random_grid(rng)
    if ratio is None:
        ratio = rng.getrandbits(8)
    if sent < model.TILE_WORDS:
        grid = truncate(grid, sent)
    return Case(name, ratio, terms, sent, grid, f"random bytes, seed {seed}")


def build_cases():
    full = model.TILE_WORDS
    cases = [Case("zero", 255, 4, full, pattern(lambda x, y: False), "all 0")]

    for terms in range(1, model.MAX_TERMS + 1):
        cases.append(Case(f"full_terms{terms}", 255, terms, full,
                          pattern(lambda x, y: True), "all 255"))

    cases.append(random_case("ratio_zero", 11, 4, ratio=0))

    for terms in range(1, model.MAX_TERMS + 1):
        seed = 100 * terms
        edge = 1 if terms % 2 else 254
        cases.append(random_case(f"random_terms{terms}_a", seed + 1, terms))
        cases.append(random_case(f"random_terms{terms}_b", seed + 2, terms))
        cases.append(random_case(f"random_terms{terms}_ratio{edge}", seed + 3, terms, ratio=edge))

    structured = [
        ("single_cell",   lambda x, y: x == 29 and y == 34,  "255 at x = 29, y = 34"),
        ("one_column",    lambda x, y: x == 30,              "255 on column x = 30"),
        ("one_row",       lambda x, y: y == 33,              "255 on row y = 33"),
        ("checkerboard",  lambda x, y: (x + y) % 2 == 0,     "255 where x + y is even"),
        ("left_half",     lambda x, y: x < 32,               "255 where x < 32"),
        ("diagonal_edge", lambda x, y: x >= y,               "255 where x >= y"),
    ]
    for name, rule, description in structured:
        cases.append(Case(name, 255, 4, full, pattern(rule), description))

    cases.append(random_case("short_word0", 21, 1, sent=1))
    cases.append(random_case("short_word99", 22, 3, sent=100))
    cases.append(random_case("short_word510", 23, 2, sent=511))
    return cases


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def parameter_word(case):
    count = model.output_word_count(case.terms)
    return case.ratio | case.terms << 8 | count << 16 | case.sent << 32


def case_files(cases):
    params, coverage, dose, dose_max = [], [], [], []
    for case in cases:
        words = model.coverage_words(case.coverage)
        grid = model.correct(case.coverage, case.ratio, case.terms)
        expected = model.output_words(grid, case.terms)
        assert len(expected) == model.output_word_count(case.terms)
        assert all(word == 0 for word in words[case.sent:])

        params.append(f"{parameter_word(case):016x}")
        coverage.extend(f"{word:016x}" for word in words)
        expected += [0] * (DOSE_LINES - len(expected))
        dose.extend(f"{word:032x}" for word in expected)
        dose_max.append(f"{model.dose_max(grid, case.terms):04x}")

    return {
        "params.hex":   "\n".join(params) + "\n",
        "coverage.hex": "\n".join(coverage) + "\n",
        "dose.hex":     "\n".join(dose) + "\n",
        "dosemax.hex":  "\n".join(dose_max) + "\n",
        "README.rst":   readme(cases),
    }


def write_cases(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    files = case_files(build_cases())
    for name, text in files.items():
        (directory / name).write_text(text)
    return sorted(files)


# -----------------------------------------------------------------------------
# Case list document
# -----------------------------------------------------------------------------

def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


README_HEAD = """\
Dose correction test vectors
============================

This folder holds the stimulus and the expected output of every tile that the
engine testbench checks against the reference model (``model/pec_model.py``).
The files are generated by ``python3 model/gen_cases.py`` and must not be
edited by hand. The model self-test (``python3 model/test_model.py``)
regenerates them in a temporary folder and fails when any file differs from
the copy here, so the vectors are rewritten and committed together with every
change of the model or of the case list.

1 Files
-------

Each vector file contains one hexadecimal word a line, in case order, and is
read with ``$readmemh``. The files are listed in the following table.

{files}

The parameter word of a case holds the fields of the following table.

{fields}

The line of a case in ``dosemax.hex`` is the largest dose cell among the
case's expected output words, which DOSEMAX reads once TILES has counted the
tile. Cells outside the interior of the last term are not sent and do not
count.

A short tile is sent as its first k words with ``cov_last`` on word k-1. Its
remaining coverage words are zero in ``coverage.hex`` and the expected output
is computed with them at zero, as the engine fills a short tile with zero
coverage.

2 Cases
-------

The {count} cases are listed in the following table in file order. Words sent
is the number of coverage words driven, and output words is the number of
dose words expected.

{cases}
"""


def readme(cases):
    files = rst_table(
        ("File", "Lines per case", "Digits", "Contents"),
        [("params.hex", 1, 16, "parameter word"),
         ("coverage.hex", model.TILE_WORDS, 16, "coverage words in port order"),
         ("dose.hex", DOSE_LINES, 32, "expected dose words in port order, zero padded"),
         ("dosemax.hex", 1, 4, "expected DOSEMAX[15:0]")])
    fields = rst_table(
        ("Bits", "Field"),
        [("[7:0]", "ratio (RATIO register value)"),
         ("[15:8]", "terms, 1 to 4 (CTRL TERMS)"),
         ("[31:16]", "output words expected, (8 - terms) * (64 - 8 * terms)"),
         ("[47:32]", "coverage words sent, 1 to 512"),
         ("[63:48]", "zero")])
    rows = [(index, case.name, case.ratio, case.terms, case.sent,
             model.output_word_count(case.terms), case.description)
            for index, case in enumerate(cases)]
    table = rst_table(("Index", "Name", "Ratio", "Terms", "Words sent", "Output words",
                       "Coverage"), rows)
    return README_HEAD.format(files=files, fields=fields, count=len(cases), cases=table)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default=str(CASE_DIR), help="output folder (tests/cases)")
    options = parser.parse_args(argv)

    for name in write_cases(options.out):
        print(Path(options.out) / name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
