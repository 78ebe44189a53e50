from dataclasses import dataclass, field

TILES = 8
MAX_ROWS = 2047
NNZ_LIMIT = 1 << 29
ACC_SLOTS = 4
WORD_MASK = 0xFFFFFFFF

FP32_POS_ZERO = 0x00000000
FP32_NEG_ZERO = 0x80000000
FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000


# fp32 arithmetic

def _decode(bits):
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return sign, ("nan" if fraction else "inf"), 0, 0
    if biased == 0:
        return sign, "zero", 0, 0
    return sign, "normal", (1 << 23) | fraction, biased - 150


def _round(sign, significand, exponent):
    width = significand.bit_length()

    # the flush test looks at the exact value, so a result that would round
    # up to 2^-126 is still zero
    if exponent + width - 1 < -126:
        return sign << 31

    shift = width - 24
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = significand << -shift
    biased = exponent + shift + 23 + 127

    if biased >= 0xFF:
        return (sign << 31) | FP32_INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fp32_mul(a, b):
    sign_a, kind_a, significand_a, exponent_a = _decode(a)
    sign_b, kind_b, significand_b, exponent_b = _decode(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return FP32_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return FP32_NAN
        return (sign << 31) | FP32_INF
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31
    return _round(sign, significand_a * significand_b, exponent_a + exponent_b)


def fp32_add(a, b):
    sign_a, kind_a, significand_a, exponent_a = _decode(a)
    sign_b, kind_b, significand_b, exponent_b = _decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return FP32_NAN
    if kind_a == "inf" and kind_b == "inf":
        return (sign_a << 31) | FP32_INF if sign_a == sign_b else FP32_NAN
    if kind_a == "inf":
        return (sign_a << 31) | FP32_INF
    if kind_b == "inf":
        return (sign_b << 31) | FP32_INF
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31

    # a zero operand is taken as significand 0 at the other operand's exponent
    if kind_a == "zero":
        exponent_a = exponent_b
    if kind_b == "zero":
        exponent_b = exponent_a
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return FP32_POS_ZERO
    return _round(1 if total < 0 else 0, abs(total), exponent)


# block inputs

@dataclass
class Block:
    first_row: int
    ptr: list
    operands: list

    @property
    def rows(self):
        return len(self.ptr) - 1

    @property
    def nnz(self):
        return self.ptr[-1] - self.ptr[0]


def check_block(block):
    rows = block.rows
    if rows < 0 or rows > MAX_ROWS:
        raise ValueError(f"R = {rows} is outside 0 to {MAX_ROWS}")
    if not 0 <= block.first_row <= WORD_MASK:
        raise ValueError(f"FIRST_ROW {block.first_row:#x} is not a 32-bit word")
    for index, entry in enumerate(block.ptr):
        if not 0 <= entry <= WORD_MASK:
            raise ValueError(f"ptr[{index}] = {entry:#x} is not a 32-bit word")
    for index in range(rows):
        if block.ptr[index + 1] < block.ptr[index]:
            raise ValueError(f"ptr[{index + 1}] is below ptr[{index}]")
    if block.nnz >= NNZ_LIMIT:
        raise ValueError(f"N = {block.nnz} is not below 2^29")
    if len(block.operands) != block.nnz:
        raise ValueError(f"{len(block.operands)} operand pairs for N = {block.nnz}")
    for index, (value, x) in enumerate(block.operands):
        if not (0 <= value <= WORD_MASK and 0 <= x <= WORD_MASK):
            raise ValueError(f"operand pair {index} is not two 32-bit words")


# merge path and split search

def path_position(ptr, row):
    return ptr[row + 1] - ptr[0] + row


def start_split(ptr, diagonal):
    rows = len(ptr) - 1
    nnz = ptr[rows] - ptr[0]
    if not 0 <= diagonal <= rows + nnz:
        raise ValueError(f"diagonal {diagonal} is outside the path of length {rows + nnz}")

    low = max(0, diagonal - nnz)
    high = min(diagonal, rows)
    probes = []
    while low < high:
        middle = (low + high) // 2
        probes.append(middle + 1)
        if path_position(ptr, middle) >= diagonal:
            high = middle
        else:
            low = middle + 1
    return low, diagonal - low, probes


@dataclass
class Distribution:
    length: int
    diagonals: list
    starts: list
    ends: list
    probes: list
    claims: list


def distribute(ptr):
    rows = len(ptr) - 1
    nnz = ptr[rows] - ptr[0]
    length = rows + nnz
    diagonals = [tile * length // TILES for tile in range(TILES + 1)]

    starts = []
    probes = []
    for tile in range(TILES):
        row, nonzero, probed = start_split(ptr, diagonals[tile])
        starts.append((row, nonzero))
        probes.append(probed)
    ends = starts[1:] + [(rows, nnz)]

    claims = []
    for (start_row, start_nonzero), (end_row, end_nonzero) in zip(starts, ends):
        claims.append(((ptr[0] + start_nonzero) & WORD_MASK, end_nonzero - start_nonzero))
    return Distribution(length, diagonals, starts, ends, probes, claims)


# tile step machine

def lane_tree(lanes, values):
    if lanes == 2:
        return fp32_add(values[0], values[1])
    if lanes == 3:
        return fp32_add(fp32_add(values[0], values[1]), values[2])
    if lanes == 4:
        return fp32_add(fp32_add(values[0], values[1]), fp32_add(values[2], values[3]))
    raise ValueError(f"LANES = {lanes} is outside 2 to 4")


def segment_sum(products, first, stop, lanes):
    values = [FP32_NEG_ZERO] * lanes
    for position in range(first, stop):
        values[position % lanes] = products[position]
    return lane_tree(lanes, values)


def piece_sum(segments):
    if not segments:
        return None
    slots = [FP32_NEG_ZERO] * ACC_SLOTS
    for index, segment in enumerate(segments):
        if index < ACC_SLOTS:
            slots[index] = segment
        else:
            slots[index % ACC_SLOTS] = fp32_add(slots[index % ACC_SLOTS], segment)
    return fp32_add(fp32_add(slots[0], slots[1]), fp32_add(slots[2], slots[3]))


@dataclass
class Piece:
    row: int
    value: object

    @property
    def empty(self):
        return self.value is None


@dataclass
class TileRun:
    tile: int
    diagonal: int
    start: tuple
    end: tuple
    steps: int = 0
    segments: list = field(default_factory=list)
    own_results: list = field(default_factory=list)
    head: object = None
    carry: object = None


def run_tile(tile, ptr, products, diagonal, start, end, lanes=3):
    rows = len(ptr) - 1
    start_row, start_nonzero = start
    end_row, end_nonzero = end
    count = end_nonzero - start_nonzero
    share_products = products[start_nonzero:end_nonzero]
    row_ends = [ptr[start_row + 1 + k] - ptr[0] - start_nonzero for k in range(end_row - start_row)]
    run = TileRun(tile, diagonal, start, end)

    # the step loop only ends on a consistent share, so a bad split is
    # reported here instead of hanging
    if count < 0 or row_ends != sorted(row_ends) or any(not 0 <= position <= count for position in row_ends):
        raise AssertionError(f"tile {tile}: share {start} to {end} does not match the row pointers")

    position = 0
    next_end = 0
    open_segments = []

    def take(first, stop, row):
        if first < stop:
            open_segments.append(segment_sum(share_products, first, stop, lanes))
            run.segments.append((row, first, stop))

    while position < count or next_end < len(row_ends):
        beat_end = count if position == count else min(lanes * (position // lanes + 1), count)
        run.steps += 1
        row = start_row + next_end

        if next_end < len(row_ends) and row_ends[next_end] <= beat_end:
            take(position, row_ends[next_end], row)
            piece = piece_sum(open_segments)
            open_segments = []
            if next_end == 0 and diagonal > 0:
                run.head = Piece(row, piece)
            else:
                run.own_results.append((row, FP32_POS_ZERO if piece is None else piece))
            following = next_end + 1
            if following == len(row_ends) or row_ends[following] > beat_end:
                take(row_ends[next_end], beat_end, row + 1)
                position = beat_end
            else:
                position = row_ends[next_end]
            next_end += 1
        else:
            take(position, beat_end, row)
            position = beat_end

    if end_row < rows:
        run.carry = Piece(end_row, piece_sum(open_segments))
    return run


# whole block

@dataclass
class BlockRun:
    block: Block
    lanes: int
    distribution: Distribution
    products: list
    tiles: list
    fixups: list
    results: list

    @property
    def stream_cycles(self):
        return max(tile.steps for tile in self.tiles)

    @property
    def nnz_per_cycle(self):
        cycles = self.stream_cycles
        return self.block.nnz / cycles if cycles else 0.0

    def port_results(self, tile):
        own = [((self.block.first_row + row) & WORD_MASK, bits) for row, bits in self.tiles[tile].own_results]
        fixed = [((self.block.first_row + row) & WORD_MASK, bits) for port, row, bits in self.fixups if port == tile]
        return own, fixed


def run_block(block, lanes=3):
    if not 2 <= lanes <= 4:
        raise ValueError(f"LANES = {lanes} is outside 2 to 4")
    check_block(block)

    ptr = block.ptr
    distribution = distribute(ptr)
    products = [fp32_mul(value, x) for value, x in block.operands]
    tiles = []
    for tile in range(TILES):
        tiles.append(run_tile(tile, ptr, products, distribution.diagonals[tile],
                              distribution.starts[tile], distribution.ends[tile], lanes))

    results = [None] * block.rows
    for run in tiles:
        for row, bits in run.own_results:
            if results[row] is not None:
                raise AssertionError(f"row {row} finished twice")
            results[row] = (run.tile, bits)

    # fix-up in tile order
    fixups = []
    for run in tiles:
        if run.head is None:
            continue
        row = run.head.row
        pieces = [earlier.carry for earlier in tiles[:run.tile] if earlier.carry is not None and earlier.carry.row == row]
        pieces.append(run.head)
        total = None
        for piece in pieces:
            if piece.empty:
                continue
            total = piece.value if total is None else fp32_add(total, piece.value)
        bits = FP32_POS_ZERO if total is None else total
        if results[row] is not None:
            raise AssertionError(f"row {row} finished twice")
        results[row] = (run.tile, bits)
        fixups.append((run.tile, row, bits))

    headed = {run.head.row for run in tiles if run.head is not None}
    for run in tiles:
        if run.carry is not None and run.carry.row not in headed and not run.carry.empty:
            raise AssertionError(f"tile {run.tile} carries row {run.carry.row} with no head")
    missing = [row for row, result in enumerate(results) if result is None]
    if missing:
        raise AssertionError(f"rows without a result: {missing[:8]}")

    return BlockRun(block, lanes, distribution, products, tiles, fixups, results)


# case files

CASE_HEADER = "// generated by python3 model/gen_cases.py for LANES = {lanes}, do not edit"


def case_words(runs):
    words = [len(runs)]
    for run in runs:
        block = run.block
        words.append(block.rows)
        words.append(block.first_row)
        words.extend(block.ptr)
        words.append(block.nnz)
        for value, x in block.operands:
            words.extend((value, x))
        for first, count in run.distribution.claims:
            words.extend((first, count))
        for port, bits in run.results:
            words.extend((port, bits))
    return words


def format_case(runs):
    lines = [CASE_HEADER.format(lanes=runs[0].lanes)]
    lines.extend(f"{word:08x}" for word in case_words(runs))
    return "\n".join(lines) + "\n"


def read_case(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != 8 or any(char not in "0123456789abcdefABCDEF" for char in text):
                raise ValueError(f"{path}:{number}: not a 32-bit hex word: {text!r}")
            words.append(int(text, 16))
    if not words:
        raise ValueError(f"{path}: no words")

    cursor = 0

    def take(count):
        nonlocal cursor
        if cursor + count > len(words):
            raise ValueError(f"{path}: ends after {len(words)} words, inside a block")
        chunk = words[cursor:cursor + count]
        cursor += count
        return chunk

    blocks = []
    for _ in range(take(1)[0]):
        rows, first_row = take(2)
        if rows > MAX_ROWS:
            raise ValueError(f"{path}: R = {rows} is above {MAX_ROWS}")
        ptr = take(rows + 1)
        nnz = take(1)[0]
        if nnz != ptr[-1] - ptr[0]:
            raise ValueError(f"{path}: N = {nnz} does not match the row pointers")
        pairs = take(2 * nnz)
        claims = take(2 * TILES)
        results = take(2 * rows)
        blocks.append({
            "block": Block(first_row, ptr, list(zip(pairs[0::2], pairs[1::2]))),
            "claims": list(zip(claims[0::2], claims[1::2])),
            "results": list(zip(results[0::2], results[1::2])),
        })
    if cursor != len(words):
        raise ValueError(f"{path}: {len(words) - cursor} words after the last block")
    return blocks
