#!/usr/bin/env python3
"""Reference model of Bonette-TRU: storage-format encoder, stream decoder, tuple model and testbench cases.

Run `python3 model/tru_model.py cases` to write every case into tests/cases, or
`python3 model/tru_model.py cases --only NAME` for one of them.
"""

import argparse
import os
import random
import sys

LINE_BITS = 512
LINE_MASK = (1 << LINE_BITS) - 1
ROW_BITS = 40
BATCH = 8
LANES = 8
MAX_PAGE_ROWS = 65535

PAGE_MAGIC = 0x50
KIND_REPEAT = 0x52
KIND_LITERAL = 0x4C

# ERROR register bits
PAGE = 0
RUN = 1
BEYOND = 2
TAG = 3
ORDER = 4
COUNT = 5
ERROR_NAMES = ["PAGE", "RUN", "BEYOND", "TAG", "ORDER", "COUNT"]

# case file layout: 32-bit words, one block per stream
STREAM_WORDS = 128
COLUMN_WORDS = 8
COLUMN_OFFSET = 16

CASE_NAMES = [
    "workload", "review_r1", "review_r2", "review_r4", "review_r5",
    "review_r6", "handshakes", "resets", "reset_sweep", "errors", "registers", "lane_timing",
    "prefetch_flush", "last_row", "second_return",
]


def width_bits(code):
    return 8 << code


# ---------------------------------------------------------------- encoder

class Run:
    """One run of a page. Literal runs carry their values, repeat runs one value and a row count."""

    def __init__(self, kind, rows, value=0, values=None, kind_code=None, rows_field=None):
        self.kind = kind
        self.rows = rows
        self.value = value
        self.values = values
        self.kind_code = kind_code
        self.rows_field = rows_field

    @staticmethod
    def repeat(rows, value):
        return Run("R", rows, value=value)

    @staticmethod
    def literal(values):
        return Run("L", len(values), values=list(values))

    def data_lines(self, width):
        if self.kind != "L":
            return 0
        return (self.rows * width + LINE_BITS - 1) // LINE_BITS


class Page:
    """A page of runs. The header fields follow from the runs unless a case overrides them."""

    def __init__(self, runs, magic=None, rows_field=None, lines_field=None):
        self.runs = runs
        self.magic = magic
        self.rows_field = rows_field
        self.lines_field = lines_field

    def rows(self):
        return sum(run.rows for run in self.runs)

    def lines(self, width):
        return 1 + sum(1 + run.data_lines(width) for run in self.runs)


def encode_run(run, width, rng):
    """Header and data lines of one run. Reserved and ignored bits get noise to show that they are ignored."""
    kind_code = run.kind_code
    if kind_code is None:
        kind_code = KIND_REPEAT if run.kind == "R" else KIND_LITERAL
    rows_field = run.rows if run.rows_field is None else run.rows_field
    header = kind_code | (rows_field & 0xFFFF) << 8
    if rng is not None:
        header |= rng.getrandbits(40) << 24
        header |= rng.getrandbits(384) << 128
    if run.kind == "R":
        value = run.value & ((1 << width) - 1)
        if rng is not None and width < 64:
            value |= rng.getrandbits(64 - width) << width
        header |= value << 64
    elif rng is not None:
        header |= rng.getrandbits(64) << 64
    lines = [header & LINE_MASK]
    if run.kind == "L":
        count = run.data_lines(width)
        data = [0] * count
        for index, value in enumerate(run.values):
            bit = index * width
            data[bit // LINE_BITS] |= (value & ((1 << width) - 1)) << (bit % LINE_BITS)
        used = run.rows * width % LINE_BITS
        if rng is not None and used and count:
            data[-1] |= (rng.getrandbits(LINE_BITS - used) << used) & LINE_MASK
        lines.extend(data)
    return lines


def encode_page(page, width, rng):
    magic = PAGE_MAGIC if page.magic is None else page.magic
    rows = page.rows() if page.rows_field is None else page.rows_field
    lines = page.lines(width) if page.lines_field is None else page.lines_field
    header = magic | (rows & 0xFFFF) << 8 | (lines & 0xFFFF) << 24
    if rng is not None:
        header |= rng.getrandbits(LINE_BITS - 40) << 40
    out = [header]
    for run in page.runs:
        out.extend(encode_run(run, width, rng))
    return out


def encode_stream(pages, width, rng=None, tail=0):
    """Lines of a column stream. `tail` adds blank lines after the last page."""
    lines = []
    for page in pages:
        lines.extend(encode_page(page, width, rng))
    lines.extend([0] * tail)
    return lines


# ---------------------------------------------------------------- decoder

class DecodeError(Exception):
    def __init__(self, kind, text):
        super().__init__(text)
        self.kind = kind


def field(line, low, bits):
    return (line >> low) & ((1 << bits) - 1)


class ColumnDecoder:
    """Walks a column stream the way the lane does: pages in order, runs in order, rows only forward.

    lookup() returns a row's value or raises DecodeError with the error that the lane must set.
    A page that holds no requested row is skipped by its header alone.
    """

    def __init__(self, lines, width_code, first_row, length):
        self.lines = lines
        self.width = width_bits(width_code)
        self.first_row = first_row
        self.length = length
        self.page_line = 0
        self.page_row = first_row
        self.page_header = None
        self.runs = []
        self.run_cursor = (0, 1)

    def line(self, index):
        if index >= self.length or index >= len(self.lines):
            return 0
        return self.lines[index]

    def read_page_header(self):
        if self.page_line >= self.length:
            raise DecodeError(BEYOND, "row past the last page of the stream")
        header = self.line(self.page_line)
        magic = field(header, 0, 8)
        rows = field(header, 8, 16)
        lines = field(header, 24, 16)
        if magic != PAGE_MAGIC:
            raise DecodeError(PAGE, "page magic 0x%02x at stream line %d" % (magic, self.page_line))
        if rows == 0:
            raise DecodeError(PAGE, "page of 0 rows at stream line %d" % self.page_line)
        if lines < 2:
            raise DecodeError(PAGE, "page of %d lines at stream line %d" % (lines, self.page_line))
        if self.page_line + lines > self.length:
            raise DecodeError(PAGE, "page at stream line %d ends past the stream" % self.page_line)
        self.page_header = (rows, lines)

    def next_run(self):
        """Parse the page's next run header. Run faults are found here, in run order."""
        rows, lines = self.page_header
        offset, position = self.run_cursor
        if position >= lines:
            raise DecodeError(PAGE, "runs end past line L of the page at stream line %d" % self.page_line)
        at = self.page_line + position
        header = self.line(at)
        kind = field(header, 0, 8)
        count = field(header, 8, 16)
        if kind not in (KIND_REPEAT, KIND_LITERAL):
            raise DecodeError(RUN, "run kind 0x%02x at stream line %d" % (kind, at))
        if count == 0:
            raise DecodeError(RUN, "run of 0 rows at stream line %d" % at)
        if offset + count > rows:
            raise DecodeError(PAGE, "run ends past row N at stream line %d" % at)
        if kind == KIND_REPEAT:
            self.runs.append((offset, offset + count, "R", field(header, 64, self.width)))
            position += 1
        else:
            data = (count * self.width + LINE_BITS - 1) // LINE_BITS
            if position + 1 + data > lines:
                raise DecodeError(PAGE, "run lines end past line L at stream line %d" % at)
            self.runs.append((offset, offset + count, "L", at + 1))
            position += 1 + data
        self.run_cursor = (offset + count, position)

    def leave_page(self):
        """Moving on to the next page. If the runs were all parsed, their line count must be L."""
        rows, lines = self.page_header
        offset, position = self.run_cursor
        if offset == rows and position != lines:
            raise DecodeError(PAGE, "runs take %d lines, page header says %d" % (position, lines))
        self.page_line += lines
        self.page_row += rows
        self.page_header = None

    def lookup(self, row):
        if row < self.first_row:
            raise DecodeError(BEYOND, "row below the first row")
        while True:
            if self.page_header is None:
                self.read_page_header()
                self.runs = []
                self.run_cursor = (0, 1)
            rows, lines = self.page_header
            if row < self.page_row + rows:
                break
            self.leave_page()
        offset = row - self.page_row
        while self.run_cursor[0] <= offset:
            self.next_run()
        for first, end, kind, data in self.runs:
            if first <= offset < end:
                if kind == "R":
                    return data
                bit = (offset - first) * self.width
                return field(self.line(data + bit // LINE_BITS), bit % LINE_BITS, self.width)
        raise DecodeError(PAGE, "row not covered by the runs")


# ---------------------------------------------------------------- tuple model

class Column:
    def __init__(self, pages=None, width_code=3, first_row=0, tail=0, length=None, lines=None, noise=True):
        self.pages = pages or []
        self.width_code = width_code
        self.first_row = first_row
        self.tail = tail
        self.length_override = length
        self.lines_override = lines
        self.noise = noise
        self.lines = None
        self.base = 0

    def encode(self, rng):
        if self.lines_override is not None:
            self.lines = list(self.lines_override)
        else:
            self.lines = encode_stream(self.pages, width_bits(self.width_code), rng if self.noise else None, self.tail)
        return self.lines

    def length(self):
        if self.length_override is not None:
            return self.length_override
        return len(self.lines)


class Stream:
    """One START to STOP: eight column configurations, the batches and the expected result."""

    def __init__(self, columns, mask, batches, note=""):
        self.columns = columns
        self.mask = mask
        self.batches = batches
        self.note = note
        self.tuples = []
        self.fault = None
        self.error = 0
        self.extra = 0
        self.latency = None
        self.in_order = 0
        self.run_rows = 0
        self.page_runs = 0
        self.late_column = 0
        self.late_line = 0
        self.late_cycles = 0
        self.second_gap = 0
        self.second_kept = 0


def batch_error(batch, last_row):
    count, rows = batch
    if count == 0 or count > BATCH:
        return COUNT
    previous = last_row
    for row in rows[:count]:
        if previous is not None and row < previous:
            return ORDER
        previous = row
    return None


def run_stream(stream):
    """Tuples of a stream. A row that can't be decoded ends the valid prefix and sets the expected error."""
    decoders = {}
    for column, config in enumerate(stream.columns):
        if stream.mask >> column & 1:
            decoders[column] = ColumnDecoder(config.lines, config.width_code, config.first_row, config.length())
    failed = set()
    tuples = []
    fault = None
    error = 0
    last_row = None
    for batch in stream.batches:
        problem = batch_error(batch, last_row)
        if problem is not None:
            error |= 1 << problem
            if fault is None:
                fault = len(tuples)
            break
        count, rows = batch
        for row in rows[:count]:
            values = [0] * LANES
            good = True
            for column, decoder in decoders.items():
                if column in failed:
                    good = False
                    continue
                try:
                    values[column] = decoder.lookup(row)
                except DecodeError as problem_found:
                    failed.add(column)
                    error |= 1 << problem_found.kind | 1 << (8 + column)
                    good = False
            if not good and fault is None:
                fault = len(tuples)
            tuples.append(values if good and fault is None else None)
            last_row = row
    stream.tuples = tuples
    stream.fault = len(tuples) if fault is None else fault
    stream.error = error
    return stream


# ---------------------------------------------------------------- stream builders

def random_value(rng, width):
    choice = rng.random()
    if choice < 0.1:
        return (1 << width) - 1
    if choice < 0.2:
        return 1 << (width - 1) | rng.getrandbits(width - 1)
    return rng.getrandbits(width)


def mixed_pages(rng, width_code, rows, page_rows=(300, 3000), repeat_share=0.3, run_rows=(1, 600)):
    """Pages of repeat and literal runs that cover `rows` rows."""
    width = width_bits(width_code)
    pages = []
    left = rows
    while left > 0:
        size = min(left, rng.randint(*page_rows))
        runs = []
        covered = 0
        while covered < size:
            count = min(size - covered, rng.randint(*run_rows))
            if rng.random() < repeat_share:
                runs.append(Run.repeat(count, random_value(rng, width)))
            else:
                runs.append(Run.literal([random_value(rng, width) for _ in range(count)]))
            covered += count
        pages.append(Page(runs))
        left -= size
    return pages


def literal_pages(rng, width_code, rows, page_rows=MAX_PAGE_ROWS):
    width = width_bits(width_code)
    pages = []
    left = rows
    while left > 0:
        size = min(left, page_rows)
        pages.append(Page([Run.literal([random_value(rng, width) for _ in range(size)])]))
        left -= size
    return pages


def pick_rows(rng, first, count, gaps):
    """Sorted row IDs from `first`, with gaps drawn from a weighted table {gap: weight}."""
    table = []
    for gap, weight in gaps.items():
        table.extend([gap] * weight)
    rows = []
    row = first
    for _ in range(count):
        rows.append(row)
        row += rng.choice(table)
    return rows


def make_batches(rng, rows, full=False):
    """Split rows into batches of 1 to 8. Entries past the count get noise, which the block must ignore."""
    batches = []
    index = 0
    while index < len(rows):
        count = BATCH if full else rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8])
        count = min(count, len(rows) - index)
        chunk = rows[index:index + count]
        pad = [rng.getrandbits(ROW_BITS) for _ in range(BATCH - count)]
        batches.append((count, chunk + pad))
        index += count
    return batches


def uniform_stream(rng, rows, first_row, width_codes, mask=0xFF, styles=None, batches=None, note=""):
    """Eight columns that cover every requested row."""
    covered = rows[-1] - first_row + 1
    columns = []
    for column in range(LANES):
        code = width_codes[column]
        style = styles[column] if styles else "mixed"
        if not mask >> column & 1:
            junk = Column(lines=[rng.getrandbits(LINE_BITS) for _ in range(4)], width_code=rng.randint(0, 3),
                          first_row=rng.getrandbits(ROW_BITS))
            columns.append(junk)
            continue
        if style == "literal":
            pages = literal_pages(rng, code, covered, page_rows=rng.randint(2000, 6000))
        elif style == "repeat":
            pages = mixed_pages(rng, code, covered, repeat_share=1.0, run_rows=(50, 2000))
        else:
            pages = mixed_pages(rng, code, covered)
        columns.append(Column(pages, code, first_row))
    if batches is None:
        batches = make_batches(rng, rows)
    return Stream(columns, mask, batches, note)


# ---------------------------------------------------------------- cases

def case_workload(rng):
    first = 0x00_1000_0000 + rng.getrandbits(20)
    rows = pick_rows(rng, first, 6000, {0: 5, 1: 60, 2: 25, 3: 10})
    stream = uniform_stream(rng, rows, first, [0, 1, 2, 3, 0, 1, 2, 3],
                            batches=make_batches(rng, rows, full=True),
                            note="eight active columns of all four widths, full batches")
    return [stream]


def case_review_r1(rng):
    streams = []
    first = 0x20_0000_0000
    rows = pick_rows(rng, first, 2048, {1: 1})
    streams.append(uniform_stream(rng, rows, first, [3] * 8, styles=["literal"] * 8,
                                  batches=make_batches(rng, rows, full=True),
                                  note="eight 64-bit literal columns, every row"))
    first = 0x20_1000_0000
    rows = pick_rows(rng, first, 768, {5: 1})
    streams.append(uniform_stream(rng, rows, first, [3] * 8, styles=["literal"] * 8,
                                  batches=make_batches(rng, rows, full=True),
                                  note="eight 64-bit literal columns, every 5th row"))
    # Gaps of 9 to 20 rows put the next row one or two lines on, so the cursor must stop at a
    # row two lines ahead even when its word lies below the first row's word.
    first = 0x20_2000_0000
    rows = pick_rows(rng, first, 768, {gap: 1 for gap in range(9, 21)})
    streams.append(uniform_stream(rng, rows, first, [3] * 8, styles=["literal"] * 8,
                                  note="eight 64-bit literal columns, gaps of 9 to 20 rows"))
    # Short literal runs at 8, 16 and 32 bits, with rows 4, 2 and 1 apart. The cursor takes three rows a
    # cycle from one line and outruns the run headers, while a lane that saw each row start a new line
    # would take one a cycle and hold the output below a tuple a cycle.
    for code, gap in ((0, 4), (1, 2), (2, 1)):
        first = 0x20_3000_0000 + code * 0x100_0000
        rows = pick_rows(rng, first, 1536, {gap: 1})
        covered = rows[-1] - first + 1
        columns = [Column(mixed_pages(rng, code, covered, page_rows=(1500, 3000), repeat_share=0.0,
                                      run_rows=(24 * gap, 24 * gap)), code, first) for _ in range(LANES)]
        streams.append(Stream(columns, 0xFF, make_batches(rng, rows, full=True),
                              "eight %d-bit columns of short literal runs, rows %d apart" % (width_bits(code), gap)))

    # Rows two or three lines apart at 8, 16 and 32 bits, in literal runs of six lines. The decoder's run
    # header leaves time for the run's lines and rows to settle, so the cursor sees a head row in the last
    # word of its line together with a row two or three lines on, in a lower word and in the sixteenth of
    # its line that matches the number of the line after the head's. A lane that takes that row as a row of
    # the next line returns a value from the wrong line. From a generator of its own.
    apart_rng = random.Random("review_r1-apart")
    for code in (0, 1, 2):
        first = 0x20_4000_0000 + code * 0x100_0000
        pages, rows = lines_apart_pages(apart_rng, first, code, 120)
        columns = [Column(pages, code, first) for _ in range(LANES)]
        streams.append(Stream(columns, 0xFF, make_batches(apart_rng, rows),
                              "eight %d-bit literal columns, rows two or three lines apart in runs of six lines"
                              % width_bits(code)))
    return streams


def lines_apart_pages(rng, first, width_code, runs):
    """Pages of literal runs of six lines. Each run holds up to two early rows, a row in the last word of line
    0, 1 or 2, and a row two or three lines on, in the sixteenth of its line numbered one more than the
    first of the pair."""
    width = width_bits(width_code)
    per_line = LINE_BITS // width
    run_rows = 6 * per_line
    pages = []
    rows = []
    base = first
    for index in range(runs):
        if index % 20 == 0:
            pages.append(Page([]))
        pages[-1].runs.append(Run.literal([random_value(rng, width) for _ in range(run_rows)]))
        head_line = rng.randrange(3)
        for _ in range(rng.randrange(3) if head_line else 0):
            rows.append(base + rng.randrange(head_line * per_line))
        rows.sort()
        rows.append(base + head_line * per_line + 7 * per_line // 8 + rng.randrange(per_line // 8))
        part = head_line + 1
        rows.append(base + (head_line + rng.choice([2, 3])) * per_line + part * per_line // 16
                    + rng.randrange(per_line // 16))
        base += run_rows
    return pages, rows


def case_catch_up(rng, count, note):
    first = 0x30_0000_0000 + rng.getrandbits(16)
    rows = pick_rows(rng, first, count, {1: 1})
    return [uniform_stream(rng, rows, first, [3] * 8, styles=["literal"] * 8,
                           batches=make_batches(rng, rows, full=True), note=note)]


def case_review_r2(rng):
    streams = case_catch_up(rng, 4096, "eight 64-bit literal columns, every row, for the catch-up cases")

    # Every second row puts four rows in each line, so the cursor reaches three rows a cycle only by taking
    # rows of the next line that lie in words below the first row's word. With 128 lines in flight a column
    # gets at most 128 lines per round trip, so this stream's memory answers in 40 cycles and in stream order
    # to supply the 0.75 lines a cycle that the cursor needs. Each column is one page, so that no page header
    # falls into the measurement. A separate generator leaves stream 0 as it was.
    second_rng = random.Random("review_r2-second")
    first = 0x31_0000_0000 + second_rng.getrandbits(16)
    rows = pick_rows(second_rng, first, 4096, {2: 1})
    covered = rows[-1] - first + 1
    columns = [Column(literal_pages(second_rng, 3, covered), 3, first) for _ in range(LANES)]
    second = Stream(columns, 0xFF, make_batches(second_rng, rows, full=True),
                    "eight 64-bit literal columns of one page, every second row, 40-cycle memory, for the catch-up cases")
    second.latency = 40
    second.in_order = 1
    streams.append(second)
    return streams


def case_review_r4(rng):
    streams = []
    for index in range(2):
        first = 0x40_0000_0000 + index * 0x100_0000 + rng.getrandbits(16)
        rows = pick_rows(rng, first, 2400, {0: 3, 1: 70, 2: 20, 3: 7})
        streams.append(uniform_stream(rng, rows, first, [rng.randint(0, 3) for _ in range(8)],
                                      note="mixed stream %d for resets in mid-traffic" % index))
    return streams


def case_review_r5(rng):
    streams = []
    for count in (1, 7, 9, 13, 1003):
        first = rng.getrandbits(39)
        rows = pick_rows(rng, first, count, {0: 10, 1: 50, 2: 20, 7: 10, 40: 10})
        codes = [rng.randint(0, 3) for _ in range(8)]
        streams.append(uniform_stream(rng, rows, first, codes, note="stream of %d rows" % count))
    first = rng.getrandbits(39)
    rows = [first] * 20 + [first + 1] * 3 + [first + 5] * 12
    streams.append(uniform_stream(rng, rows, first, [0, 1, 2, 3, 3, 2, 1, 0],
                                  note="repeated row IDs"))
    for index in range(2):
        first = rng.getrandbits(39)
        rows = pick_rows(rng, first, 40, {1: 2, 3: 1})
        streams.append(uniform_stream(rng, rows, first, [3, 2, 1, 0, 3, 2, 1, 0],
                                      note="back to back stream %d" % index))
    first = rng.getrandbits(39)
    rows = pick_rows(rng, first, 300, {1: 25, 2: 5, 4000: 1})
    streams.append(uniform_stream(rng, rows, first, [0, 1, 0, 1, 1, 0, 1, 0],
                                  note="rows that skip whole pages"))

    # Column 7 alone, one 64-bit literal page of 166 lines (128 + 38). Its last request run is tags 32 to 37
    # and fits once 38 lines are released, while stream line 38 is held back 400 cycles. The new line of
    # tag 37 then comes back before tag 39 of the first lap is read. A separate generator leaves the streams
    # above as they were.
    late_rng = random.Random("review_r5-late")
    first = late_rng.getrandbits(39)
    values = [random_value(late_rng, 64) for _ in range(1312)]
    rows = [first + 2 * index for index in range(656)]
    others = [Column(lines=[late_rng.getrandbits(LINE_BITS) for _ in range(4)], width_code=late_rng.randint(0, 3),
                     first_row=late_rng.getrandbits(ROW_BITS)) for _ in range(LANES - 1)]
    late = Stream(others + [Column([Page([Run.literal(values)])], 3, first)], 0x80,
                  make_batches(late_rng, rows, full=True),
                  "column 7 alone, 166 lines, stream line 38 returned 400 cycles late, 40-cycle memory")
    late.latency = 40
    late.late_column = 7
    late.late_line = 38
    late.late_cycles = 400
    streams.append(late)
    return streams


def sparse_literal(rng, width, count, keep):
    """Literal values that are zero except near the rows in `keep`, so the memory image stays small."""
    values = [0] * count
    for index in keep:
        for near in range(max(0, index - 9), min(count, index + 10)):
            values[near] = random_value(rng, width) | 1
    return values


def case_review_r6(rng):
    first = (1 << ROW_BITS) - (1 << 18)
    full = MAX_PAGE_ROWS
    offsets = [0, full - 1, full, full + 1, 2 * full - 1, 2 * full, 2 * full + 1, 2 * full + 50]
    rows = [first + offset for offset in offsets]
    second = first + 2 * full
    columns = []
    for column in range(LANES):
        code = [3, 3, 0, 1, 2, 3, 2, 1][column]
        width = width_bits(code)
        literal_keep = [0, full - 1]
        repeat_page = Page([Run.repeat(full, random_value(rng, width))])
        literal_page = Page([Run.literal(sparse_literal(rng, width, full, literal_keep))])
        tail_page = Page(mixed_pages(rng, code, 120, page_rows=(120, 120), run_rows=(5, 40))[0].runs)
        if column == 0:
            pages = [repeat_page, literal_page, tail_page]
        elif column == 1:
            pages = [literal_page, repeat_page, tail_page]
        else:
            pages = [Page([Run.repeat(full, random_value(rng, width))]),
                     Page([Run.repeat(full - 7, random_value(rng, width)), Run.repeat(7, random_value(rng, width))]),
                     tail_page]
        columns.append(Column(pages, code, first))
    batches = [(3, rows[0:3] + [rng.getrandbits(ROW_BITS) for _ in range(5)]),
               (5, rows[3:8] + [rng.getrandbits(ROW_BITS) for _ in range(3)])]
    tail_rows = pick_rows(rng, second + 51, 60, {1: 1})
    batches += make_batches(rng, tail_rows)
    assert second + 51 + 60 < first + 2 * full + 120
    return [Stream(columns, 0xFF, batches, "pages of 65,535 rows: repeat and 64-bit literal")]


def case_handshakes(rng):
    first = 0x50_0000_0000 + rng.getrandbits(24)
    rows = pick_rows(rng, first, 3000, {0: 4, 1: 66, 2: 20, 3: 10})
    return [uniform_stream(rng, rows, first, [3, 2, 1, 0, 0, 1, 2, 3], note="ready toggling")]


def case_resets(rng):
    streams = []
    for index in range(3):
        first = 0x60_0000_0000 + index * 0x10_0000 + rng.getrandbits(16)
        rows = pick_rows(rng, first, 1200, {0: 3, 1: 70, 2: 20, 3: 7})
        streams.append(uniform_stream(rng, rows, first, [rng.randint(0, 3) for _ in range(8)],
                                      note="stream %d for resets in mid-traffic" % index))
    return streams


def case_reset_sweep(rng):
    first = 0x70_0000_0000 + rng.getrandbits(16)
    rows = pick_rows(rng, first, 24, {1: 1})
    return [uniform_stream(rng, rows, first, [0, 1, 2, 3, 0, 1, 2, 3], note="short stream after each reset")]


def error_base(rng, first, count, min_pages=4):
    """Eight mixed columns with short pages, so that a fault in page 2 has rows before and after it."""
    rows = pick_rows(rng, first, count, {1: 3, 2: 1})
    columns = []
    for column in range(LANES):
        code = rng.randint(0, 3)
        pages = mixed_pages(rng, code, rows[-1] - first + 1, page_rows=(40, 70), run_rows=(3, 30))
        assert len(pages) >= min_pages
        columns.append(Column(pages, code, first))
    return rows, columns


def set_magic(column, rows):
    column.pages[2].magic = 0x51


def set_rows_zero(column, rows):
    column.pages[2].rows_field = 0


def set_lines_one(column, rows):
    column.pages[2].lines_field = 1


def run_past_rows(column, rows):
    last = column.pages[2].runs[-1]
    if last.rows < 2:
        last.rows = 2
        last.values = (last.values or [0]) * 2 if last.kind == "L" else None
    column.pages[2].rows_field = column.pages[2].rows() - 1


def lines_short(column, rows):
    target = column.pages[2]
    target.runs = [Run.repeat(3, 5), Run.repeat(3, 6), Run.literal(list(range(1, 41)))]
    target.lines_field = 4


def header_at_end(column, rows):
    target = column.pages[2]
    target.runs = [Run.repeat(3, 5), Run.repeat(3, 6), Run.literal(list(range(1, 41)))]
    target.lines_field = 3


def lines_long(column, rows):
    target = column.pages[2]
    target.lines_field = target.lines(width_bits(column.width_code)) + 2


def past_length(column, rows):
    column.length_override = sum(page.lines(width_bits(column.width_code)) for page in column.pages) - 1


def bad_kind(column, rows):
    column.pages[2].runs[0].kind_code = 0x41


def zero_run(column, rows):
    column.pages[2].runs[0].rows_field = 0


def below_first(column, rows):
    column.first_row = rows[0] + 1


def beyond_end(column, rows):
    column.pages.pop()


DECODE_FAULTS = [
    ("PAGE: magic 0x51 in page 2 of column %d", set_magic),
    ("PAGE: N = 0 in page 2 of column %d", set_rows_zero),
    ("PAGE: L = 1 in page 2 of column %d", set_lines_one),
    ("PAGE: a run ends past row N in page 2 of column %d", run_past_rows),
    ("PAGE: runs end past line L in page 2 of column %d", lines_short),
    ("PAGE: a run header on line L in page 2 of column %d", header_at_end),
    ("PAGE: runs cover N rows in fewer lines than L in page 2 of column %d", lines_long),
    ("PAGE: last page of column %d ends past COL_LENGTH", past_length),
    ("RUN: kind 0x41 in page 2 of column %d", bad_kind),
    ("RUN: n = 0 in page 2 of column %d", zero_run),
    ("BEYOND: first row of column %d above the first requested row", below_first),
    ("BEYOND: rows past the last page of column %d", beyond_end),
]

# injected returns: (note, column, kind) with kind 1 a tag never requested, 2 a second return
# on a held tag, 3 a return for an inactive column
TAG_FAULTS = [
    ("TAG: return on a tag never requested, column 4", 4, 1),
    ("TAG: second return on a tag already held, column 5", 5, 2),
    ("TAG: return for inactive column 6", 6, 3),
]

# stray returns on the tag that an active column reads next, with nothing outstanding on it: kind 4 after
# the column's last line, kinds 5 and 6 before its first request is sent; kind 5 carries the line that the
# tag will hold, so the lane decodes it as the real line
NEXT_TAG_FAULTS = [
    ("TAG: stray return on the next tag of column 1, after its last line", 1, 4),
    ("TAG: stray return on the next tag of column 6, after its last line", 6, 4),
    ("TAG: stray return on tag 0 of column 0 before its first request, with line 0", 0, 5),
    ("TAG: stray return on tag 0 of column 3 before its first request, with line 0", 3, 5),
    ("TAG: stray return on tag 0 of column 5 before its first request, with noise", 5, 6),
]

# a second return on tag 0, a set number of cycles after stream line 0 (case second_return)
SECOND_RETURN = 7


def case_errors(rng):
    streams = []
    # Column 2 first, then the other seven, because each lane has its own decoder.
    for faulty in [2, 0, 1, 3, 4, 5, 6, 7]:
        for note, mutate in DECODE_FAULTS:
            first = 0x08_0000_0000 + len(streams) * 0x1000_0000 + rng.getrandbits(12)
            rows, columns = error_base(rng, first, 240)
            mutate(columns[faulty], rows)
            streams.append(Stream(columns, 0xFF, make_batches(rng, rows), note % faulty))

    for note, column, kind in TAG_FAULTS:
        first = 0x0F_0000_0000 + len(streams) * 0x100_0000
        rows, columns = error_base(rng, first, 400)
        mask = 0xFF & ~(1 << column) if kind == 3 else 0xFF
        stream = Stream(columns, mask, make_batches(rng, rows), note)
        stream.extra = column << 4 | kind
        streams.append(stream)

    for note in ("ORDER: decrease across batches", "ORDER: decrease within a batch",
                 "COUNT: count 0", "COUNT: count 9", "COUNT: count 15"):
        first = 0x0F_8000_0000 + len(streams) * 0x100_0000
        rows, columns = error_base(rng, first, 120, min_pages=1)
        batches = make_batches(rng, rows, full=True)
        last = rows[-1]
        if "across" in note:
            bad = (4, [last - 1, last, last + 1, last + 2] + [0] * 4)
        elif "within" in note:
            bad = (4, [last + 1, last + 3, last + 2, last + 4] + [0] * 4)
        else:
            count = int(note.split()[-1])
            bad = (count, [last + 1 + i for i in range(8)])
        streams.append(Stream(columns, 0xFF, batches + [bad], note))

    # These streams draw from a generator of their own, seeded from the case's, so that the streams above
    # and their encoding noise stay as they were.
    own = random.Random(str(rng.getstate()))
    for note, column, kind in NEXT_TAG_FAULTS:
        first = 0x0E_0000_0000 + len(streams) * 0x100_0000
        rows, columns = error_base(own, first, 400)
        stream = Stream(columns, 0xFF, make_batches(own, rows), note)
        stream.extra = column << 4 | kind
        streams.append(stream)
    return streams


def case_registers(rng):
    streams = []
    for mask in (0x01, 0x5A, 0x80, 0xFF):
        first = rng.getrandbits(39)
        rows = pick_rows(rng, first, 200, {0: 1, 1: 5, 2: 2, 9: 1})
        codes = [rng.randint(0, 3) for _ in range(8)]
        streams.append(uniform_stream(rng, rows, first, codes, mask=mask,
                                      note="mask 0x%02x, widths %s" % (mask, codes)))
    first = rng.getrandbits(39)
    rows = pick_rows(rng, first, 300, {1: 3, 2: 1})
    streams.append(uniform_stream(rng, rows, first, [0, 0, 1, 1, 2, 2, 3, 3],
                                  styles=["literal", "repeat"] * 4, note="all four widths, literal and repeat"))
    return streams


def single_column(rng, runs, code, first_row, rows, run_rows, note, pages=2):
    """Column 0 alone is active, so the tuple port shows that lane's own timing. The runs are split
    evenly into pages."""
    per_page = len(runs) // pages
    column = Column([Page(runs[i:i + per_page]) for i in range(0, len(runs), per_page)], code, first_row)
    others = [Column(lines=[rng.getrandbits(LINE_BITS) for _ in range(4)], width_code=rng.randint(0, 3),
                     first_row=rng.getrandbits(ROW_BITS)) for _ in range(LANES - 1)]
    stream = Stream([column] + others, 0x01, make_batches(rng, rows, full=True), note)
    stream.run_rows = run_rows
    stream.page_runs = per_page
    return stream


def case_lane_timing(rng):
    streams = []

    # Column c starts its literal page c rows before the first requested row, so the eight columns put
    # the line starts of a dense 64-bit run on all eight slot phases.
    first = 0x38_0000_0000 + rng.getrandbits(16)
    rows = pick_rows(rng, first, 4096, {1: 1})
    columns = []
    for column in range(LANES):
        start = first - column
        pages = literal_pages(rng, 3, rows[-1] - start + 1, page_rows=rng.randint(2000, 6000))
        columns.append(Column(pages, 3, start))
    streams.append(Stream(columns, 0xFF, make_batches(rng, rows, full=True),
                          "eight 64-bit literal columns, column c with its run starting c rows early"))

    # Runs of 9 to 13 requested rows, 48 runs in two pages. Run lengths that are odd put the first
    # row of the runs on every slot phase.
    for length in (9, 10, 11, 12, 13):
        first = 0x38_1000_0000 + length * 0x100_0000 + rng.getrandbits(16)
        runs = [Run.repeat(length, random_value(rng, 64)) for _ in range(48)]
        rows = list(range(first, first + length * 48))
        streams.append(single_column(rng, runs, 3, first, rows, length,
                                     "column 0 alone, 64-bit repeat runs of %d rows, every row" % length))

    first = 0x38_2000_0000 + rng.getrandbits(16)
    runs = [Run.repeat(80, random_value(rng, 64)) for _ in range(48)]
    rows = [first + 80 * run + offset for run in range(48) for offset in range(69, 80)]
    streams.append(single_column(rng, runs, 3, first, rows, 11,
                                 "column 0 alone, 64-bit repeat runs of 80 rows, rows 69 to 79 of each"))

    for code in (3, 0):
        width = width_bits(code)
        first = 0x38_3000_0000 + code * 0x100_0000 + rng.getrandbits(16)
        runs = [Run.literal([random_value(rng, width) for _ in range(11)]) for _ in range(48)]
        rows = list(range(first, first + 11 * 48))
        streams.append(single_column(rng, runs, code, first, rows, 11,
                                     "column 0 alone, %d-bit literal runs of 11 rows, every row" % width))

    # A column of more than 4096 lines, so that the decoder's line numbers pass bit 12.
    first = 0x38_4000_0000 + rng.getrandbits(16)
    keep = [100, 2000, 3900]
    runs = [Run.literal(sparse_literal(rng, 64, 4032, keep)) for _ in range(9)]
    rows = [first + page * 4032 + offset for page in range(9) for offset in keep]
    streams.append(single_column(rng, runs, 3, first, rows, 0,
                                 "column 0 alone, nine 64-bit literal pages of 4032 rows, 4554 lines", pages=9))
    return streams


def flush_pair_pages(rng, first, pairs, per_page=16):
    """64-bit literal pages of run pairs: a short run with no requested row, then a run of 32 rows whose
    requested rows are a row in line 0, two rows in line 1 and one in line 3 in a word below the second
    row's word. The short run's length puts the old offset of the third row in line 2 modulo 16 lines, and
    a few requested rows in the last line move the next pair's first row to another slot phase."""
    pages = []
    rows = []
    base = first
    for index in range(pairs):
        if index % per_page == 0:
            pages.append(Page([]))
        head_word = rng.randrange(1, 6)
        second = 8 + head_word
        third = 8 + rng.randrange(head_word + 1, 8)
        fourth = 24 + rng.randrange(head_word)
        short = 16 + rng.randrange(8) - third + 128 * rng.randrange(2)
        pages[-1].runs.append(Run.literal([random_value(rng, 64) for _ in range(short)]))
        pages[-1].runs.append(Run.literal([random_value(rng, 64) for _ in range(32)]))
        base += short
        tail = sorted(rng.sample(range(fourth + 1, 32), rng.randrange(min(8, 32 - fourth))))
        for offset in [rng.randrange(8), second, third, fourth] + tail:
            rows.append(base + offset)
        base += 32
    return pages, rows


def case_prefetch_flush(rng):
    streams = []
    for ready_mode in range(2):
        first = 0x50_0000_0000 + ready_mode * 0x100_0000 + rng.getrandbits(16)
        pages, rows = flush_pair_pages(rng, first, 100)
        columns = []
        for _ in range(LANES):
            values = random.Random(rng.getrandbits(32))
            own = [Page([Run.literal([random_value(values, 64) for _ in range(run.rows)]) for run in page.runs])
                   for page in pages]
            columns.append(Column(own, 3, first))
        streams.append(Stream(columns, 0xFF, make_batches(rng, rows),
                              "eight 64-bit literal columns of run pairs, a row stepping two lines after each flush"
                              + (", tup_ready random" if ready_mode else "")))
    return streams


def idle_columns(rng, count):
    return [Column(lines=[rng.getrandbits(LINE_BITS) for _ in range(4)], width_code=rng.randint(0, 3),
                   first_row=rng.getrandbits(ROW_BITS)) for _ in range(count)]


def alone(rng, column, active, note, rows):
    columns = idle_columns(rng, LANES)
    columns[column] = active
    return Stream(columns, 1 << column, make_batches(rng, rows, full=True), note)


def case_last_row(rng):
    streams = []
    last = (1 << ROW_BITS) - 1

    # one page of one 64-bit literal run, 15 lines, rows 2^40 - 100 to 2^40 - 1
    first = last - 99
    page = Page([Run.literal([random_value(rng, 64) for _ in range(100)])])
    rows = list(range(first, last + 1))
    streams.append(alone(rng, 2, Column([page], 3, first), "column 2 alone, a 64-bit literal page ending at row 2^40 - 1",
                         rows))

    # a repeat run at the end of the page
    page = Page([Run.literal([random_value(rng, 16) for _ in range(37)]), Run.repeat(63, random_value(rng, 16))])
    streams.append(alone(rng, 4, Column([page], 1, first), "column 4 alone, a 16-bit repeat run ending at row 2^40 - 1",
                         rows))

    # Eight columns of several pages and runs that end at the last row. Column 0 ends in a 64-bit literal
    # run of 50 data lines, far more than the line queue holds, so its queued end reaches the last row
    # only with the last lines. Column 1 ends in a repeat run, the others in runs of random kinds.
    first = last - 2999
    columns = []
    for column in range(LANES):
        code = [3, 1, 0, 1, 2, 3, 2, 0][column]
        width = width_bits(code)
        if column == 0:
            pages = mixed_pages(rng, code, 2600, page_rows=(300, 900))
            pages.append(Page([Run.repeat(7, random_value(rng, width)),
                               Run.literal([random_value(rng, width) for _ in range(393)])]))
        elif column == 1:
            pages = mixed_pages(rng, code, 2900, page_rows=(300, 900))
            pages.append(Page([Run.literal([random_value(rng, width) for _ in range(40)]),
                               Run.repeat(60, random_value(rng, width))]))
        else:
            pages = mixed_pages(rng, code, 3000, page_rows=(300, 1200), run_rows=(1, 300))
        columns.append(Column(pages, code, first))
    rows = pick_rows(rng, first, 700, {0: 1, 1: 10, 2: 3, 9: 1})
    rows = sorted(set(row for row in rows if row <= last - 64)) + list(range(last - 63, last + 1))
    streams.append(Stream(columns, 0xFF, make_batches(rng, rows),
                          "eight columns of several pages and runs, every last run ending at row 2^40 - 1"))

    # Columns 3 and 6 end in a literal run of whole lines (96 values of 64 bits, 112 of 32 bits) whose first
    # row is odd, so the run and the stream end at row 2^40 - 2. The last row needs the last line of the
    # stream, and no line follows to move the queued end past it. These streams draw from a generator of
    # their own, so that the streams above and their encoding noise stay as they were.
    own = random.Random(str(rng.getstate()))
    end = last - 1
    first = end - 135
    wide = [Page([Run.repeat(40, random_value(own, 64)),
                  Run.literal([random_value(own, 64) for _ in range(96)])])]
    narrow = [Page([Run.literal([random_value(own, 32) for _ in range(11)]), Run.repeat(13, random_value(own, 32)),
                    Run.literal([random_value(own, 32) for _ in range(112)])])]
    columns = idle_columns(own, LANES)
    columns[3] = Column(wide, 3, first)
    columns[6] = Column(narrow, 2, first)
    streams.append(Stream(columns, 0x48, make_batches(own, list(range(first, end + 1)), full=True),
                          "columns 3 and 6, a last literal run of whole lines from an odd row to row 2^40 - 2"))

    # Column 0 alone, 23 repeat runs of 6 rows and a last 64-bit literal run of one or seven whole lines, with
    # the last row of every run requested. All lines of the last run are queued when its row arrives, so that
    # row is resolved in the first cycle of the run and the run periods can be timed.
    for values in (8, 56):
        runs = [Run.repeat(6, random_value(own, 64)) for _ in range(23)]
        runs.append(Run.literal([random_value(own, 64) for _ in range(values)]))
        first = end + 1 - sum(run.rows for run in runs)
        rows = []
        row = first
        for run in runs:
            row += run.rows
            rows.append(row - 1)
        streams.append(single_column(own, runs, 3, first, rows, 1,
                                     "column 0 alone, the last row of each run, a last literal run of %d values "
                                     "from an odd row to row 2^40 - 2" % values))
    return streams


def case_second_return(rng):
    streams = []

    # One column of 20 to 60 lines, every row requested. Stream line 0 is kept back until the others are
    # in, and a second return on tag 0 follows it after 1 to 6 cycles.
    for gap in range(1, 7):
        column = gap + 1
        code = (gap + 2) % 4
        width = width_bits(code)
        first = 0x0D_0000_0000 + gap * 0x100_0000 + rng.getrandbits(16)
        while True:
            count = rng.randint(16, 40) * LINE_BITS // width
            pages = mixed_pages(rng, code, count, page_rows=(count // 2, count), run_rows=(8, count // 3))
            lines = sum(page.lines(width) for page in pages)
            if 20 <= lines <= 60:
                break
        stream = alone(rng, column, Column(pages, code, first),
                       "column %d alone, %d lines, a second return on tag 0 with a gap of %d after stream line 0"
                       % (column, lines, gap), list(range(first, first + count)))
        stream.extra = column << 4 | SECOND_RETURN
        stream.second_gap = gap
        streams.append(stream)

    # Column 5 alone, one 64-bit literal run of 1,600 values in 202 lines. Lines 0 and 100 are kept back
    # until lines 1 to 127 are in, and the second return on tag 0 comes 2 cycles after line 0. Stream line
    # 128 also uses tag 0 and comes back 4,000 cycles late, so a lane that kept the second return would
    # read it as line 128, that is rows 1,008 to 1,015.
    first = 0x0D_8000_0000 + rng.getrandbits(16)
    page = Page([Run.literal([random_value(rng, 64) for _ in range(1600)])])
    stream = alone(rng, 5, Column([page], 3, first),
                   "column 5 alone, 202 lines, a second return on tag 0 with a gap of 2, stream line 128 late",
                   list(range(first, first + 1600)))
    stream.extra = 5 << 4 | SECOND_RETURN
    stream.second_gap = 2
    stream.second_kept = 100
    stream.late_column = 5
    stream.late_line = 128
    stream.late_cycles = 4000
    streams.append(stream)
    return streams


CASES = {
    "workload": (case_workload, 300),
    "review_r1": (case_review_r1, 64),
    "review_r2": (case_review_r2, 300),
    "review_r4": (case_review_r4, 300),
    "review_r5": (case_review_r5, 300),
    "review_r6": (case_review_r6, 64),
    "handshakes": (case_handshakes, 300),
    "resets": (case_resets, 300),
    "reset_sweep": (case_reset_sweep, 40),
    "errors": (case_errors, 40),
    "registers": (case_registers, 100),
    "lane_timing": (case_lane_timing, 300),
    "prefetch_flush": (case_prefetch_flush, 64),
    "last_row": (case_last_row, 40),
    "second_return": (case_second_return, 5),
}


# ---------------------------------------------------------------- case files

def hex_word(value):
    return "%x" % value


def write_case(name, directory, seed):
    builder, latency = CASES[name]
    rng = random.Random("%s-%d" % (name, seed))
    streams = builder(rng)
    command = "python3 model/tru_model.py cases --only %s --seed %d" % (name, seed)
    banner = "// generated by model/tru_model.py (%s); do not edit\n" % command

    # COL_BASE is drawn apart from the memory image, which sits at the column's image line. Every other column
    # starts just below a multiple of 65,536 lines, so that its requests carry into the upper address bits.
    # A separate generator keeps the streams the same as with plain bases.
    placement = random.Random("%s-%d-base" % (name, seed))
    image = {}
    base = 0x400
    batches = []
    tuples = []
    config = []
    for stream in streams:
        for column in stream.columns:
            column.encode(rng)
            column.base = base
            for index, line in enumerate(column.lines):
                if line:
                    image[base + index] = line
            base += len(column.lines) + 64
            base = (base + 255) & ~255
        run_stream(stream)
        if stream.extra:
            stream.error |= 1 << TAG | 1 << (8 + (stream.extra >> 4))
        words = [0] * STREAM_WORDS
        words[0] = stream.mask
        words[1] = len(batches)
        words[2] = len(stream.batches)
        words[3] = len(tuples)
        words[4] = len(stream.tuples)
        words[5] = stream.fault
        words[6] = stream.error
        words[7] = stream.extra
        words[8] = latency if stream.latency is None else stream.latency
        words[9] = stream.in_order
        words[10] = stream.run_rows
        words[11] = stream.page_runs
        words[12] = stream.late_column
        words[13] = stream.late_line
        words[14] = stream.late_cycles
        words[15] = stream.second_kept << 8 | stream.second_gap
        for number, column in enumerate(stream.columns):
            at = COLUMN_OFFSET + COLUMN_WORDS * number
            span = max(column.length(), len(column.lines), 1)
            if number % 2:
                low = (1 << 16) - placement.randrange(1, min(span, 1 << 16) + 1)
            else:
                low = placement.getrandbits(16)
            address = placement.getrandbits(16) << 16 | low
            if address + span >= 1 << 32:
                address = column.base
            words[at] = address
            words[at + 1] = column.length()
            words[at + 2] = column.first_row & 0xFFFFFFFF
            words[at + 3] = column.first_row >> 32 & 0xFF
            words[at + 4] = column.width_code
            words[at + 5] = column.base
        config.append((stream, words))
        batches.extend(stream.batches)
        tuples.extend(stream.tuples)
    if base >= 1 << 18:
        raise SystemExit("%s: memory image of %d lines does not fit the memory model" % (name, base))

    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, name)
    with open(path + ".cfg", "w") as out:
        out.write(banner)
        out.write("// %d streams of %d words: mask, first batch, batches, first tuple, tuples, fault tuple,\n"
                  "// ERROR register, injected tag column, memory latency, returns in order; then per column at\n"
                  "// %d + %d c:\n"
                  "// COL_BASE, COL_LENGTH, COL_FIRST_LO, COL_FIRST_HI, COL_WIDTH, image line of stream line 0\n"
                  % (len(streams), STREAM_WORDS, COLUMN_OFFSET, COLUMN_WORDS))
        if any(stream.run_rows for stream in streams):
            out.write("// words 10 and 11 of a run-timing stream: requested rows a run, runs a page\n")
        if any(stream.late_cycles for stream in streams):
            out.write("// words 12 to 14 of a stream with a late line: column, stream line, extra memory latency\n")
        if any(stream.second_gap for stream in streams):
            out.write("// word 15 of a stream with a second return on tag 0: [7:0] cycles after stream line 0,\n"
                      "// [31:8] a stream line kept back with line 0 until the second return, 0 for none\n")
        for index, (stream, words) in enumerate(config):
            out.write("// stream %d: %s\n" % (index, stream.note))
            out.write("@%x\n" % (index * STREAM_WORDS))
            out.write(" ".join(hex_word(word) for word in words[:COLUMN_OFFSET + LANES * COLUMN_WORDS]) + "\n")
    with open(path + ".mem", "w") as out:
        out.write(banner)
        out.write("// memory image, one 512-bit line a word at its line address; absent lines are 0\n")
        previous = None
        for address in sorted(image):
            if previous is None or address != previous + 1:
                out.write("@%x\n" % address)
            out.write(hex_word(image[address]) + "\n")
            previous = address
    with open(path + ".rid", "w") as out:
        out.write(banner)
        out.write("// row-ID batches: count, then eight row IDs\n")
        for count, rows in batches:
            out.write(" ".join(hex_word(word) for word in [count] + rows) + "\n")
    with open(path + ".exp", "w") as out:
        out.write(banner)
        out.write("// expected tuples: the value of columns 0 to 7; rows past a fault hold 0 and are never emitted\n")
        for values in tuples:
            out.write(" ".join(hex_word(value) for value in (values or [0] * LANES)) + "\n")
    return streams


# ---------------------------------------------------------------- self test

def self_test():
    """The worked example of the storage format, decoded back."""
    repeat = Run.repeat(60, 7)
    literal = Run.literal([0x1000 + i for i in range(40)])
    page = Page([repeat, literal])
    lines = encode_stream([page], 16)
    assert len(lines) == 5
    assert lines[0] & 0xFFFFFFFFFF == 0x0005006450
    assert lines[1] & 0xFFFFFFFFFF == 0x0000003C52 and field(lines[1], 64, 16) == 7
    assert lines[2] & 0xFFFFFFFFFF == 0x000000284C
    decoder = ColumnDecoder(lines, 1, 1000, 5)
    assert decoder.lookup(1000) == 7 and decoder.lookup(1059) == 7
    assert decoder.lookup(1095) == 0x1000 + 35
    assert field(lines[4], 48, 16) == 0x1000 + 35
    try:
        decoder.lookup(1100)
        raise AssertionError("row 1100 must be beyond the stream")
    except DecodeError as problem:
        assert problem.kind == BEYOND
    stream = Stream([Column([page], 1, 1000)] + [Column([page], 1, 1000) for _ in range(7)], 0x03,
                    [(3, [1000, 1000, 1005] + [0] * 5), (2, [1005, 1200] + [0] * 6)])
    for column in stream.columns:
        column.encode(None)
    run_stream(stream)
    assert stream.fault == 4 and stream.error == (1 << BEYOND | 1 << 8 | 1 << 9)
    print("self test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    cases = sub.add_parser("cases", help="write the testbench cases")
    cases.add_argument("--only", action="append", choices=sorted(CASES))
    cases.add_argument("--seed", type=int, default=1)
    cases.add_argument("--out", default="tests/cases")
    sub.add_parser("check", help="run the model's own checks")
    args = parser.parse_args()
    if args.command == "check":
        self_test()
        return
    for name in args.only or CASE_NAMES:
        streams = write_case(name, args.out, args.seed)
        for index, stream in enumerate(streams):
            errors = [ERROR_NAMES[bit] for bit in range(6) if stream.error >> bit & 1]
            print("%-12s stream %d: %5d tuples, %4d batches, fault at %d, errors %s  (%s)"
                  % (name, index, len(stream.tuples), len(stream.batches), stream.fault,
                     ",".join(errors) or "none", stream.note))


if __name__ == "__main__":
    main()
