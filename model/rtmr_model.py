#!/usr/bin/env python3
# ====================================================================
# rtmr_model.py  reference model of the switch-retimer core
# ====================================================================

import argparse
import os
import random
import re
import sys

# --------------------------------------------------------------------
# Line format
# --------------------------------------------------------------------

CODE_SB_START = 0xE4
CODE_B_START = 0xB1
CODE_GAP = 0x72

HDR_DATA = 0b01
HDR_CONTROL = 0b10

DATA_CHARS = 60
BLOCKS_PER_SB = 4
LOCK_LOSS = 4
GROUP_WORDS = 144
BLOCK_MAX = 66
LOCK_DELAY = 5
DESKEW_SLOTS = 64
DESKEW_MAX_SKEW = 60

FORCE_PATTERN = (0x01, 0x02, 0x04, 0x08)
GENERATOR = (1, 15, 54, 120, 64)


def control_char(code):
    return (HDR_CONTROL << 16) | (code << 8) | (~code & 0xFF)


def data_char(high, low):
    return (HDR_DATA << 16) | (high << 8) | low


CHAR_SB_START = control_char(CODE_SB_START)
CHAR_B_START = control_char(CODE_B_START)
CHAR_GAP = control_char(CODE_GAP)
START_CHARS = (CHAR_SB_START, CHAR_B_START)


def char_symbols(char):
    return [(char >> 8) & 0xFF, char & 0xFF]


def char_valid(char):
    header = char >> 16
    if header == HDR_DATA:
        return True
    if header != HDR_CONTROL:
        return False
    code = (char >> 8) & 0xFF
    if (char & 0xFF) != (~code & 0xFF):
        return False
    return code in (CODE_SB_START, CODE_B_START, CODE_GAP)


# --------------------------------------------------------------------
# GF(2^8) and the block code
# --------------------------------------------------------------------

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow_alpha(power):
    return EXP[power % 255]


def check_generator():
    poly = [1]
    for root in range(4):
        factor = [1, gf_pow_alpha(root)]
        product = [0] * (len(poly) + 1)
        for i, a in enumerate(poly):
            for j, b in enumerate(factor):
                product[i + j] ^= gf_mul(a, b)
        poly = product
    return tuple(poly) == GENERATOR


def rs_parity(message):
    """Remainder of message * x^4 by g(x), as [p3, p2, p1, p0]."""
    remainder = [0, 0, 0, 0]
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(4):
                remainder[k] ^= gf_mul(feedback, GENERATOR[k + 1])
    return remainder


def syndromes(codeword):
    result = []
    for j in range(4):
        root = gf_pow_alpha(j)
        value = 0
        for symbol in codeword:
            value = gf_mul(value, root) ^ symbol
        result.append(value)
    return result


def decode_two(codeword):
    """Bounded-distance decoder for up to two symbol errors.

    Returns (verdict, errors) with verdict 'clean', 'corrected' or
    'uncorrectable' and errors a list of (line index, value).
    """
    length = len(codeword)
    s0, s1, s2, s3 = syndromes(codeword)
    if s0 == s1 == s2 == s3 == 0:
        return "clean", []

    # one error
    determinant = gf_mul(s1, s1) ^ gf_mul(s0, s2)
    if determinant == 0:
        if s0 == 0 or s1 == 0:
            return "uncorrectable", []
        locator = gf_div(s1, s0)
        if gf_mul(s1, locator) != s2 or gf_mul(s2, locator) != s3:
            return "uncorrectable", []
        power = LOG[locator]
        if power >= length:
            return "uncorrectable", []
        return "corrected", [(length - 1 - power, s0)]

    # two errors
    sigma1 = gf_div(gf_mul(s1, s2) ^ gf_mul(s0, s3), determinant)
    sigma2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), determinant)
    roots = []
    for power in range(length):
        z = gf_pow_alpha(power)
        if gf_mul(z, z) ^ gf_mul(sigma1, z) ^ sigma2 == 0:
            roots.append(power)
    if len(roots) != 2:
        return "uncorrectable", []
    x1 = gf_pow_alpha(roots[0])
    x2 = gf_pow_alpha(roots[1])
    e1 = gf_div(s1 ^ gf_mul(s0, x2), x1 ^ x2)
    e2 = s0 ^ e1
    if e1 == 0 or e2 == 0:
        return "uncorrectable", []
    return "corrected", [(length - 1 - roots[0], e1), (length - 1 - roots[1], e2)]


def pattern_syndromes(pattern):
    """Syndromes of a pattern added to the four parity symbols (x^3..x^0)."""
    result = []
    for j in range(4):
        value = 0
        for k, symbol in enumerate(pattern):
            value ^= gf_mul(symbol, gf_pow_alpha(j * (3 - k)))
        result.append(value)
    return result


def explains(syndrome, length):
    """Every error of one or two symbols within length that gives syndrome."""
    s0, s1, s2, s3 = syndrome
    found = []
    for i in range(length):
        xi = gf_pow_alpha(i)
        if s0 and gf_mul(s0, xi) == s1 and gf_mul(s1, xi) == s2 and gf_mul(s2, xi) == s3:
            found.append(((i, s0),))
    for i in range(length):
        xi = gf_pow_alpha(i)
        for k in range(i + 1, length):
            xk = gf_pow_alpha(k)
            e1 = gf_div(s1 ^ gf_mul(s0, xk), xi ^ xk)
            e2 = s0 ^ e1
            if e1 == 0 or e2 == 0:
                continue
            if gf_mul(e1, gf_mul(xi, xi)) ^ gf_mul(e2, gf_mul(xk, xk)) != s2:
                continue
            if gf_mul(e1, gf_mul(xi, gf_mul(xi, xi))) ^ gf_mul(e2, gf_mul(xk, gf_mul(xk, xk))) != s3:
                continue
            found.append(((i, e1), (k, e2)))
    return found


# --------------------------------------------------------------------
# Blocks and super blocks
# --------------------------------------------------------------------

def block_message(start, gaps, data):
    symbols = char_symbols(start)
    for _ in range(gaps):
        symbols += char_symbols(CHAR_GAP)
    for char in data:
        symbols += char_symbols(char)
    return symbols


def parity_chars(parity):
    return [data_char(parity[0], parity[1]), data_char(parity[2], parity[3])]


def force(parity):
    return [p ^ f for p, f in zip(parity, FORCE_PATTERN)]


def make_block(start, gaps, data):
    parity = rs_parity(block_message(start, gaps, data))
    return [start] + [CHAR_GAP] * gaps + list(data) + parity_chars(parity)


def random_data(rng, avoid):
    chars = []
    while len(chars) < DATA_CHARS:
        char = data_char(rng.randrange(256), rng.randrange(256))
        if char in avoid:
            continue
        chars.append(char)
    return chars


def split_blocks(stream):
    """Cut a character stream at its start characters."""
    blocks = []
    for char in stream:
        if char in START_CHARS or not blocks:
            blocks.append([])
        blocks[-1].append(char)
    return blocks


def check_block(block):
    """Block check of 2.3: structure, headers and syndromes."""
    if not block or block[0] not in START_CHARS:
        return False
    if any(not char_valid(char) for char in block):
        return False
    gaps = 0
    while 1 + gaps < len(block) and block[1 + gaps] == CHAR_GAP:
        gaps += 1
    if gaps > 3 or len(block) != 1 + gaps + DATA_CHARS + 2:
        return False
    if any(char >> 16 != HDR_DATA for char in block[1 + gaps:]):
        return False
    codeword = []
    for char in block:
        codeword += char_symbols(char)
    return syndromes(codeword) == [0, 0, 0, 0]


def block_gaps(block):
    gaps = 0
    while 1 + gaps < len(block) and block[1 + gaps] == CHAR_GAP:
        gaps += 1
    return gaps


# --------------------------------------------------------------------
# Line and alignment
# --------------------------------------------------------------------

def line_words(chars, offset, rng):
    """Serialize characters, first bit bit 0, after offset filler bits."""
    bits = [rng.randrange(2) for _ in range(offset)]
    for char in chars:
        bits += [(char >> k) & 1 for k in range(18)]
    while len(bits) % 18:
        bits.append(rng.randrange(2))
    words = []
    for index in range(0, len(bits), 18):
        words.append(sum(bit << k for k, bit in enumerate(bits[index:index + 18])))
    return words


def window_char(older, newer, offset):
    window = older | (newer << 18)
    return (window >> offset) & 0x3FFFF


def block_complete(block):
    gaps = block_gaps(block)
    return gaps > 3 or (len(block) > 1 + gaps and len(block) >= 1 + gaps + DATA_CHARS + 2)


def block_broken(block):
    """A block under check that can no longer pass on its structure."""
    gaps = block_gaps(block)
    return gaps > 3 or any(char >> 16 != HDR_DATA for char in block[1 + gaps:])


def align_lane_d(words, candidates):
    """Candidate search of revision D: every candidate watches its offsets."""
    groups = -(-18 // candidates)
    previous = 0
    trials = {}
    for index, word in enumerate(words):
        for slot in range(candidates):
            offsets = [group * candidates + slot for group in range(groups) if group * candidates + slot < 18]
            trial = trials.get(slot)
            if trial is None:
                starts = [offset for offset in offsets if window_char(previous, word, offset) in START_CHARS]
                if starts:
                    trials[slot] = (starts[0], [window_char(previous, word, starts[0])])
                continue
            offset, block = trial
            char = window_char(previous, word, offset)
            if char in START_CHARS:
                trials[slot] = (offset, [char])
                continue
            block.append(char)
            if block_broken(block):
                del trials[slot]
            elif len(block) == 1 + block_gaps(block) + DATA_CHARS + 2:
                if check_block(block):
                    return offset, index
                del trials[slot]
        previous = word
    return None


def align_lane(words, candidates=18, revision="C"):
    """Candidate search of 3.2. Returns (offset, word index of lock) or None."""
    if revision == "D":
        return align_lane_d(words, candidates)
    groups = -(-18 // candidates)
    previous = 0
    trials = {}
    for index, word in enumerate(words):
        group = (index // GROUP_WORDS) % groups
        if index % GROUP_WORDS == 0:
            trials = {}
        for slot in range(candidates):
            offset = group * candidates + slot
            if offset >= 18:
                continue
            char = window_char(previous, word, offset)
            block = trials.get(offset)
            if char in START_CHARS:
                trials[offset] = [char]
            elif block is not None:
                block.append(char)
                if block_complete(block):
                    if check_block(block):
                        return offset, index
                    del trials[offset]
        previous = word
    return None


def aligned_chars(words, offset):
    previous = 0
    chars = []
    for word in words:
        chars.append(window_char(previous, word, offset))
        previous = word
    return chars


def frame_blocks(chars, revision="C"):
    """Follow the block structure of a locked lane.

    A block is framed from its start position by its gaps, 60 data and
    two parity characters. A start character inside a frame cuts the
    block short and opens the next one. Returns (block, judged) pairs,
    where judged is False for a block cut short. In revision D a GAP
    between blocks is a frame of its own with judged None.
    """
    frames = []
    index = 0
    while index < len(chars):
        if revision == "D" and chars[index] == CHAR_GAP:
            frames.append(([CHAR_GAP], None))
            index += 1
            continue
        block = [chars[index]]
        index += 1
        gaps = 0
        while index < len(chars) and chars[index] == CHAR_GAP and gaps < 3 and block[0] in START_CHARS:
            block.append(chars[index])
            index += 1
            gaps += 1
        cut = False
        while index < len(chars) and len(block) < 1 + gaps + DATA_CHARS + 2:
            if chars[index] in START_CHARS:
                cut = True
                break
            block.append(chars[index])
            index += 1
        if len(block) < 1 + gaps + DATA_CHARS + 2 and not cut:
            break
        frames.append((block, not cut))
    return frames


def lane_lock_trace(chars, revision="C"):
    """Block results of a locked lane and the lock state after each block."""
    locked = True
    failures = 0
    trace = []
    for block, judged in frame_blocks(chars, revision):
        if judged is None:
            continue
        passed = judged and check_block(block)
        failures = 0 if passed else failures + 1
        if failures >= LOCK_LOSS:
            locked = False
        trace.append((passed, locked))
    return trace


def mark_blocks(chars, revision="C"):
    """Characters with the failed-block mark on each second parity character.

    In revision D a failed block that a start character reports (cut
    short, or characters other than GAP between blocks) has its mark on
    that start character.
    """
    marked = []
    cut = False
    for block, judged in frame_blocks(chars, revision):
        if judged is None:
            marked.append((block[0], False))
            continue
        failed = not check_block(block)
        for index, char in enumerate(block):
            reported = revision == "D" and cut and index == 0 and char in START_CHARS
            marked.append((char, (failed and judged and index == len(block) - 1) or reported))
        cut = not judged
    return marked


# --------------------------------------------------------------------
# Deskew
# --------------------------------------------------------------------

def deskew(lanes, active=4):
    """Deskew of 3.4 on character arrival lists.

    lanes holds, per lane, the arrival time of every character and the
    character. Returns (aligned streams, deskew errors).
    """
    errors = 0
    cursor = [0] * active
    while True:
        firsts = []
        for lane in range(active):
            stream = lanes[lane]
            index = cursor[lane]
            while index < len(stream) and stream[index][1] != CHAR_SB_START:
                index += 1
            firsts.append(index)
        if any(index >= len(lanes[lane]) for lane, index in enumerate(firsts)):
            return None, errors
        opening = min(lanes[lane][firsts[lane]][0] for lane in range(active))
        closing = max(lanes[lane][firsts[lane]][0] for lane in range(active))
        overflow = False
        for lane in range(active):
            written = sum(1 for time, _ in lanes[lane][firsts[lane]:] if time < closing)
            if written >= DESKEW_SLOTS:
                overflow = True
        if not overflow:
            return [[char for _, char in lanes[lane][firsts[lane]:]] for lane in range(active)], errors
        errors += 1
        for lane in range(active):
            cursor[lane] = firsts[lane]
            while cursor[lane] < len(lanes[lane]) and lanes[lane][cursor[lane]][0] <= closing:
                cursor[lane] += 1


def read_in_step(lanes, active=4):
    """Lock-step read of 3.4 in revision D.

    lanes holds, per lane, the characters that the closed window delivers,
    each lane from its own SB_START. An SB_START read on some active lanes
    while another reads a valid character other than SB_START is a deskew
    error, and the window opens again: every lane waits for its next
    SB_START, and a window in which a lane takes DESKEW_SLOTS characters
    before the last lane's SB_START fails with one more error. The index
    of a character in its lane stands for its arrival time, and the first
    character of each lane after the window carries a mark. Returns (per
    lane the characters read as (char, mark), deskew errors).
    """
    sent = [[] for _ in range(active)]
    cursor = [0] * active
    errors = 0
    mark = False
    while all(cursor[lane] < len(lanes[lane]) for lane in range(active)):
        chars = [lanes[lane][cursor[lane]] for lane in range(active)]
        for lane in range(active):
            sent[lane].append((chars[lane], mark))
        mark = False
        starts = [char == CHAR_SB_START for char in chars]
        others = [char != CHAR_SB_START and char_valid(char) for char in chars]
        if any(starts) and any(others):
            errors += 1
            mark = True
            time = cursor[0]
            while True:
                for lane in range(active):
                    index = time + 1
                    while index < len(lanes[lane]) and lanes[lane][index] != CHAR_SB_START:
                        index += 1
                    cursor[lane] = index
                opening = min(cursor)
                if max(cursor) - opening < DESKEW_SLOTS:
                    break
                errors += 1
                time = opening + DESKEW_SLOTS
        else:
            cursor = [index + 1 for index in cursor]
    return sent, errors


# --------------------------------------------------------------------
# Selection, elastic buffer and parity regeneration
# --------------------------------------------------------------------

def switch(old, new, request):
    """Port switch of 4.1 at full rate, one character a cycle per port.

    old and new are (char, mark) lists on one time base, and the switch is
    requested in cycle request. The old port runs to the end of its block,
    GAP fills at the old port's rate, and the new port's next SB_START
    after that end is the splice.
    """
    end = request
    while old[end][0] not in START_CHARS:
        end += 1
    start = end
    while new[start][0] != CHAR_SB_START:
        start += 1
    head = [(char, mark, False) for char, mark in old[:end]]
    fill = [(CHAR_GAP, False, False)] * (start - end)
    tail = [(char, mark, index == 0) for index, (char, mark) in enumerate(new[start:])]
    return head + fill + tail


def trailing_gaps(block):
    """Number of GAP characters after a block's second parity character."""
    count = 0
    while count < len(block) and block[len(block) - 1 - count] == CHAR_GAP:
        count += 1
    return count


def block_length(stream):
    """Length of the first block of a stream, from its start to its parity."""
    return stream.index(CHAR_B_START, 1) if CHAR_B_START in stream[1:] else len(stream)


def fill_decision(fill, start_words, margin):
    """Add (+1), drop (-1) or keep (0) from lane 0's fill in characters."""
    target = 3 * max(start_words, 1)
    if fill > target + margin:
        return -1
    if fill < target - margin:
        return 1
    return 0


def elastic(stream, decisions, revision="C"):
    """Add or drop a gap at block starts.

    decisions maps the block number to +1 (add) or -1 (drop). A splice
    start takes none and keeps the decision for the next block. An add
    puts a GAP after the start, and in revision D before it, between
    blocks.
    """
    out = []
    block = -1
    pending = 0
    index = 0
    while index < len(stream):
        char, mark, spliced = stream[index]
        if char in START_CHARS:
            block += 1
            pending = decisions.get(block, pending)
            if revision == "D" and pending > 0 and not spliced:
                out.append((CHAR_GAP, False, False))
                pending = 0
            out.append((char, mark, spliced))
            index += 1
            if spliced:
                continue
            if pending > 0:
                out.append((CHAR_GAP, False, False))
                pending = 0
            elif pending < 0 and index < len(stream) and stream[index][0] == CHAR_GAP:
                index += 1
                pending = 0
            continue
        out.append((char, mark, spliced))
        index += 1
    return out


def elastic_lanes(lanes, decisions, three_lane=False):
    """Revision D's adds and drops on lanes that share one read pointer.

    lanes holds each lane's buffer slots in read order, all of one
    length, and lane 0's starts take the decisions of elastic(). A drop
    steps over the slot after the start on every lane, so it is made only
    where every active lane holds a GAP there, and otherwise waits for
    the next start. Lane 3 is not active in three-lane mode.
    """
    active = 3 if three_lane else 4
    out = [[] for _ in lanes]
    block = -1
    pending = 0
    index = 0
    while index < len(lanes[0]):
        char, _, spliced = lanes[0][index]
        starts = char in START_CHARS
        if starts:
            block += 1
            pending = decisions.get(block, pending)
            if pending > 0 and not spliced:
                for sent in out:
                    sent.append((CHAR_GAP, False, False))
                pending = 0
                starts = False
        for lane, sent in enumerate(out):
            sent.append(lanes[lane][index])
        index += 1
        if starts and not spliced and pending < 0 and index < len(lanes[0]) \
                and all(lanes[lane][index][0] == CHAR_GAP for lane in range(active)):
            index += 1
            pending = 0
    return out


def move_marks(stream):
    """Copy each failed-block mark onto the first parity character.

    The second parity character keeps its mark, which decides the forcing
    of a block that the regenerator frames later than the checker did.
    """
    moved = [list(entry) for entry in stream]
    for index in range(1, len(moved)):
        if stream[index][1]:
            moved[index - 1][1] = True
    return [tuple(entry) for entry in moved]


FILLER = data_char(0, 0)
CUT = ("cut",)


def regenerate(stream, revision="C"):
    """Parity regeneration, forcing and block completion of 4.3.

    CUT in the stream stands for a buffer restart or an empty take inside
    a block. An open block is then completed with filler and forced
    parity, as it is before a splice start, and in revision D before any
    start. In revision D a first parity character that CUT or the end of
    the stream follows is never taken: the block is completed from it.
    """
    out = []
    message = []
    state = "closed"
    data = 0
    regenerated = []

    def complete():
        nonlocal message, data
        if state == "second":
            out.append(regenerated[1])
            return
        if state == "parity":
            out.extend(parity_chars(force(rs_parity(message))))
            return
        while data < DATA_CHARS:
            out.append(FILLER)
            message += char_symbols(FILLER)
            data += 1
        out.extend(parity_chars(force(rs_parity(message))))

    for position, entry in enumerate(stream):
        if entry == CUT:
            if state != "closed":
                complete()
            state = "closed"
            continue
        char, mark, spliced = entry
        if char in START_CHARS:
            if (spliced or revision == "D") and state != "closed":
                complete()
            out.append(char)
            message = char_symbols(char)
            state = "gaps"
            data = 0
            continue
        if state == "gaps" and char != CHAR_GAP:
            state = "data"
        if state in ("gaps", "data"):
            out.append(char)
            message += char_symbols(char)
            if state == "data":
                data += 1
                if data == DATA_CHARS:
                    state = "parity"
            continue
        if state == "parity":
            if revision == "D" and (position + 1 == len(stream) or stream[position + 1] == CUT):
                continue
            parity = rs_parity(message)
            if mark:
                parity = force(parity)
            regenerated = parity_chars(parity)
            out.append(regenerated[0])
            state = "second"
            continue
        if state == "second":
            out.append(regenerated[1])
            state = "closed"
            continue
        out.append(CHAR_GAP)
    return out


# --------------------------------------------------------------------
# Link training patterns
# --------------------------------------------------------------------

LTP_SEEDS = {5: 0xFFFF, 6: 0x8000, 7: 0x0001, 8: 0x00FF}


def ltp_chars(request, count):
    if request == 1:
        return [0x3FFFF] * count
    if request == 2:
        return [0] * count
    if request == 3:
        return [0x15555] * count
    if request in LTP_SEEDS:
        state = LTP_SEEDS[request]
        chars = []
        for _ in range(count):
            char = 0
            for bit in range(18):
                out = (state >> 15) & 1
                char |= out << bit
                feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
                state = ((state << 1) & 0xFFFF) | feedback
            chars.append(char)
        return chars
    return None


def lane_requests(reg41, reg42, ltp_ctrl=0):
    if ltp_ctrl & 1:
        return [ltp_ctrl >> 4] * 4
    return [reg41 & 0xF, reg41 >> 4, reg42 & 0xF, reg42 >> 4]


# --------------------------------------------------------------------
# SCDC snoop
# --------------------------------------------------------------------

SCDC_WRITE = 0xA8
SCDC_READ = 0xA9
SNOOP_OFFSETS = (0x31, 0x41, 0x42)


def snoop(events, captured=None):
    """Follow I2C events of one channel.

    events: ('start',), ('stop',) or ('byte', value, acked). Returns the
    captured registers as a dict of offset to value.
    """
    captured = dict(captured or {})
    state = "idle"
    offset = None
    for event in events:
        kind = event[0]
        if kind == "start":
            state = "address"
            continue
        if kind == "stop":
            state = "idle"
            continue
        value, acked = event[1], event[2]
        if state == "address":
            if value == SCDC_WRITE:
                state = "offset"
            elif value == SCDC_READ and offset is not None:
                state = "read"
            else:
                state = "ignore"
        elif state == "offset":
            offset = value
            state = "write"
        elif state in ("write", "read"):
            if offset in SNOOP_OFFSETS:
                captured[offset] = value
            offset = (offset + 1) & 0xFF
    return captured


# --------------------------------------------------------------------
# Interrupt registers and revision
# --------------------------------------------------------------------

REVISION = {"A": 0x01, "B": 0x01, "C": 0x03, "C1": 0x04, "D": 0x05}
IRQ_MASK = 0x07
IRQ_STATUS = 0x08


def irq_registers(cycles, revision="C"):
    """IRQ_STATUS, IRQ_MASK and ctl_irq_n over housekeeping cycles.

    cycles: one list of steps a housekeeping cycle, taken in order:
    ('pulse', P) a failed block of port P on the core side, ('event', B)
    a core-side event of bit B (0 lock change, 1 deskew error, 2 elastic
    error), ('request_change',) a training request change seen by the
    output's snoop, ('load',) a status word loaded with the sticky bits,
    ('capture',) that word captured, ('ack',) its transfer acknowledged
    on the core side, ('write', offset, value), ('core_reset',) and
    ('hk_reset',).
    Returns (IRQ_STATUS, IRQ_MASK, ctl_irq_n) after each cycle's edge.
    """
    block_events = revision in ("C", "C1", "D")
    width = 0xFF if block_events else 0x0F
    sticky, loaded, status, mask, irq_n = 0, None, 0, 0, 1
    held = False
    trace = []
    for steps in cycles:
        pulses, set_bits, clear_bits, reset = 0, 0, 0, False
        strobe = False
        mask_next = mask
        for step in steps:
            if step[0] == "pulse" and block_events:
                pulses |= 0x10 << step[1]
                sticky |= 0x10 << step[1]
            elif step[0] == "event":
                pulses |= 1 << step[1]
                sticky |= 1 << step[1]
            elif step[0] == "request_change":
                set_bits |= 0x08
            elif step[0] == "load":
                loaded = sticky
            elif step[0] == "capture" and loaded is not None:
                set_bits |= loaded
            elif step[0] == "ack" and loaded is not None:
                sticky &= ~loaded | pulses
                loaded = None
            elif step[0] == "write" and step[1] == IRQ_STATUS:
                clear_bits |= step[2] & width
                strobe = True
            elif step[0] == "write" and step[1] == IRQ_MASK:
                mask_next = step[2] & width
            elif step[0] == "core_reset":
                sticky, loaded = 0, None
            elif step[0] == "hk_reset":
                reset = True

        # IRQ_MASK is a register, so ctl_irq_n sees a new mask one edge
        # after its write, as it sees a cleared status bit.
        if reset:
            status, mask, irq_n = 0, 0, 1
        else:
            rearm = revision in ("C1", "D") and (strobe or held)
            irq_n = 1 if rearm or not status & mask else 0
            status = (status & ~clear_bits) | set_bits
            mask = mask_next

        # the held copy of the IRQ_STATUS write strobe has no reset
        held = strobe
        trace.append((status, mask, irq_n))
    return trace


def irq_pin(cycles, revision="C1", first=0):
    """ctl_irq_n after each edge from cycle first on, as a string."""
    return "".join(str(irq_n) for _, _, irq_n in irq_registers(cycles, revision)[first:])


# --------------------------------------------------------------------
# Interrupt re-arm cases of revision C1
# --------------------------------------------------------------------
# The testbench runs these sequences and compares ctl_irq_n with the
# expected string at every housekeeping edge, from two cycles before
# the write under test (the first write where there are two).

WRITE_SPACING = 3000
BENCH_PATCH = "eco/tb_c1.patch"


def settle(ports, mask):
    """Cycles that leave the events of ports set and IRQ_MASK written."""
    cycles = [[("pulse", port) for port in ports], [("load",)], [("capture",)], [("ack",)],
              [("write", IRQ_MASK, mask)], [], []]
    return cycles


def window(length, steps):
    """length empty cycles, then steps added as (cycle, step)."""
    cycles = [[] for _ in range(length)]
    for cycle, step in steps:
        cycles[cycle].append(step)
    return cycles


def rearm_cases():
    """(name, cycles, first checked cycle, expected ctl_irq_n) per case."""
    cases = []

    def add(name, prefix, length, steps, pins):
        cases.append((name, prefix + window(length, steps), len(prefix), pins))

    # IRQ_MASK writes that turn the set bit 6 off and bit 7 on
    port_events = settle((0, 1, 2, 3), 0x40)
    add("mask_off", port_events, 8, [(2, ("write", IRQ_MASK, 0x00))], "00011111")
    add("mask_on", port_events + [[("write", IRQ_MASK, 0x00)]], 8,
        [(2, ("write", IRQ_MASK, 0x80))], "11100000")

    # An event of port 3 captured before, in and after the cycle of a
    # write that clears bit 7, the only enabled bit.
    trial = settle((0, 1, 2, 3), 0x80) + [[("pulse", 3)], [("load",)]]
    clear = (2, ("write", IRQ_STATUS, 0x80))
    add("clear_last", trial, 8, [clear], "00111111")
    add("event_after_write", trial, 8, [clear, (3, ("capture",))], "00110000")
    add("event_second_after_write", trial, 8, [clear, (4, ("capture",))], "00111000")
    add("event_in_write", trial, 8, [clear, (2, ("capture",))], "00110000")
    add("event_before_write", trial, 8, [clear, (1, ("capture",))], "00111111")

    # write-one-to-clear of bits 7:4 with all four enabled
    three = settle((0, 1, 2), 0x80)
    add("mask_all", three, 8, [(2, ("write", IRQ_MASK, 0xF0))], "11100000")
    three_enabled = settle((0, 1, 2), 0xF0)
    add("clear_two_of_three", three_enabled, 8, [(2, ("write", IRQ_STATUS, 0x5A))], "00110000")
    add("clear_last_of_three", three_enabled + [[("write", IRQ_STATUS, 0x5A)], []], 8,
        [(2, ("write", IRQ_STATUS, 0xA5))], "00111111")

    # Port 3's event captured with IRQ_STATUS clear, and a failed block
    # of the port in the cycle of that transfer's acknowledge, or one
    # core cycle before it. IRQ_STATUS is cleared two cycles after the
    # capture, and the next transfer is captured four cycles later.
    acknowledge = settle((), 0xF0) + [[("pulse", 3)], [("load",)]]
    add("pulse_in_acknowledge", acknowledge, 10,
        [(0, ("capture",)), (1, ("pulse", 3)), (1, ("ack",)), (2, ("write", IRQ_STATUS, 0xF0)),
         (3, ("load",)), (6, ("capture",)), (7, ("ack",))], "1011111000")
    add("pulse_before_acknowledge", acknowledge, 10,
        [(0, ("capture",)), (0, ("pulse", 3)), (1, ("ack",)), (2, ("write", IRQ_STATUS, 0xF0)),
         (3, ("load",)), (6, ("capture",)), (7, ("ack",))], "1011111111")

    # port 2's event masked, then enabled
    add("mask_enable_port_two", settle((2,), 0x10), 8, [(2, ("write", IRQ_MASK, 0x50))], "11100000")

    # re-arm after both resets, ports 0 to 2 set
    after_resets = settle((0, 1, 2), 0x00)
    add("mask_two", after_resets, 8, [(2, ("write", IRQ_MASK, 0x30))], "11100000")
    two_enabled = settle((0, 1, 2), 0x30)
    add("clear_one_of_two", two_enabled, 8, [(2, ("write", IRQ_STATUS, 0x10))], "00110000")
    one_left = two_enabled + [[("write", IRQ_STATUS, 0x10)], []]
    add("write_zero", one_left, 8, [(2, ("write", IRQ_STATUS, 0x00))], "00110000")
    add("mask_no_rearm", one_left, 8, [(2, ("write", IRQ_MASK, 0x70))], "00000000")
    both = one_left + [[("write", IRQ_MASK, 0x70)], []]
    add("consecutive_writes", both, WRITE_SPACING + 8,
        [(2, ("write", IRQ_STATUS, 0x40)), (2 + WRITE_SPACING, ("write", IRQ_STATUS, 0x20))],
        "0011" + "0" * (WRITE_SPACING - 2) + "111111")

    # housekeeping reset over the pulse of a write that leaves bit 6 set
    reset = settle((1, 2), 0x70)
    add("hk_reset_in_pulse", reset, 11,
        [(2, ("write", IRQ_STATUS, 0x20))] + [(cycle, ("hk_reset",)) for cycle in range(3, 8)],
        "00111111111")
    return cases


def bench_pins(path=BENCH_PATCH):
    """The testbench's string for each re-arm case, from its patch."""
    pins = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\+\s+"(\w+)":\s+return (.+);$', line)
            if not found or found.group(1) == "default":
                continue
            text = ""
            for literal, zeros in re.findall(r'"([01]*)"|zeros\(WRITE_SPACING - (\d+)\)', found.group(2)):
                text += "0" * (WRITE_SPACING - int(zeros)) if zeros else literal
            pins[found.group(1)] = text
    return pins


# --------------------------------------------------------------------
# Idle port hold of revision D
# --------------------------------------------------------------------

PORT_MASK = 0xF
IDLE_WORD = {"lane_char": 0, "lane_valid": 0, "lane_mark": 0}
REQUEST_CYCLES = 5

# Cycles after the core-side PORT_SELECT first reads P (8.1)
HOLD_TABLE = (("requested", 0, 1), ("hold", 1, 0), ("held", 2, 0), ("live", 3, 1), ("selector", 5, 1))


def port_hold(cycles):
    """Hold of every port, a core cycle at a time.

    cycles: one (select, current, reset) a cycle, as each stands in that
    cycle: the core-side PORT_SELECT, the selector's current port (None
    while it forwards nothing) and the core reset. Returns, for every
    cycle, the ports requested, the top's hold register (hold), the
    partition's register of cfg_hold (held) and the ports whose north
    outputs carry characters (live), each as a mask, and the port that
    the selector reads as requested.
    """
    # The request delay is not reset here. Its copies follow the
    # core-side copy, which holds the strap while the core is in reset.
    delay = None
    hold = held = live = 0
    partition_reset = True
    trace = []
    for select, current, reset in cycles:
        if delay is None:
            delay = [select] * REQUEST_CYCLES
        requested = 1 << select
        for port in delay:
            requested |= 1 << port
        trace.append({"requested": requested, "hold": hold, "held": held, "live": live,
                      "selector": delay[-1]})

        # registers at the edge that ends the cycle
        kept = requested | (1 << current if current is not None else 0)
        live = 0 if partition_reset else PORT_MASK & ~held
        held = 0 if partition_reset else hold
        hold = 0 if reset else PORT_MASK & ~kept
        partition_reset = reset
        delay = [select] + delay[:-1]
    return trace


def hold_bits(trace, key, port, first=0):
    """One port's bit of a port_hold field from cycle first on, as a string."""
    if key == "selector":
        return "".join("1" if state[key] == port else "0" for state in trace[first:])
    return "".join(str((state[key] >> port) & 1) for state in trace[first:])


def north_word(trace, cycle, port, chars):
    """Port's north outputs in a cycle: its characters where live, else the idle word."""
    if (trace[cycle]["live"] >> port) & 1:
        return chars
    return IDLE_WORD


def lock_bound(candidates, revision="C"):
    """Valid words within which a lane locks after a reset or a lock loss (3.2, 8.2).

    Revision D counts from the first start character at the lane's offset
    to the word of that block's last character.
    """
    if revision == "D":
        return BLOCK_MAX
    return -(-18 // candidates) * GROUP_WORDS


# --------------------------------------------------------------------
# Figures of revision D's testbench
# --------------------------------------------------------------------
# The testbench holds these as constants, and the selftest reads them
# from its patch.

BENCH_PATCH_D = "eco/tb_d.patch"


def bench_figures(path=BENCH_PATCH_D):
    """The localparam values that a patch adds, by name."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\+\s+localparam\s+(?:logic\s+\[\d+:0\]|int)\s+(\w+)\s*=\s*([^;]+);", line)
            if not found:
                continue
            value = found.group(2).strip()
            number = re.fullmatch(r"(?:\d+'h([0-9A-Fa-f]+))|(\d+)", value)
            if number:
                figures[found.group(1)] = int(number.group(1), 16) if number.group(1) else int(number.group(2))
    return figures


# --------------------------------------------------------------------
# Case generation
# --------------------------------------------------------------------

PORTS = 4
LANES = 4
LOOP_BLOCKS = 16
LTP_SAMPLES = 64


def port_streams(rng, used_first):
    """Sixteen blocks (four super blocks) per lane, equal gaps on all lanes."""
    avoid = {0x15555}
    for request in LTP_SEEDS:
        avoid.update(ltp_chars(request, 4))
    lanes = [[] for _ in range(LANES)]
    blocks = []
    for block in range(LOOP_BLOCKS):
        gaps = rng.randrange(3)
        start = CHAR_SB_START if block % BLOCKS_PER_SB == 0 else CHAR_B_START
        lane_data = []
        for lane in range(LANES):
            while True:
                data = random_data(rng, avoid)
                if data[0] not in used_first:
                    break
            used_first.add(data[0])
            lanes[lane] += make_block(start, gaps, data)
            lane_data.append(data)
        blocks.append((start, gaps, lane_data))
    return lanes, blocks


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def generate_cases(seed, out_dir):
    rng = random.Random(seed)
    header = "generated by python3 model/rtmr_model.py cases --seed %d" % seed
    os.makedirs(out_dir, exist_ok=True)
    used_first = set()
    parity_table = []
    for port in range(PORTS):
        lanes, blocks = port_streams(rng, used_first)
        words = []
        for index in range(len(lanes[0])):
            word = 0
            for lane in range(LANES):
                word |= lanes[lane][index] << (18 * lane)
            words.append(word)
        write_hex(os.path.join(out_dir, "source_p%d.hex" % port), header, words, 18)
        for start, _, lane_data in blocks:
            for lane in range(LANES):
                for gaps in range(4):
                    parity = rs_parity(block_message(start, gaps, lane_data[lane]))
                    parity_table.append(parity)
                for gaps in range(4):
                    parity = force(rs_parity(block_message(start, gaps, lane_data[lane])))
                    parity_table.append(parity)
    packed = [(p[0] << 24) | (p[1] << 16) | (p[2] << 8) | p[3] for p in parity_table]
    write_hex(os.path.join(out_dir, "parity.hex"), header, packed, 8)
    samples = []
    for request in sorted(LTP_SEEDS):
        samples += ltp_chars(request, LTP_SAMPLES)
    write_hex(os.path.join(out_dir, "ltp.hex"), header, samples, 5)
    return 0


# --------------------------------------------------------------------
# Proof of the forced pattern
# --------------------------------------------------------------------

def prove(pattern, lengths):
    syndrome = pattern_syndromes(pattern)
    print("pattern %s  syndrome %s" % (
        " ".join("%02x" % p for p in pattern), " ".join("%02x" % s for s in syndrome)))
    if syndrome == [0, 0, 0, 0]:
        print("FAIL  the pattern has a zero syndrome and is not detected")
        return 1
    failures = 0
    for length in lengths:
        found = explains(syndrome, length)
        verdict = decode_two([0] * (length - 4) + list(pattern))[0]
        if found or verdict != "uncorrectable":
            failures += 1
            first = found[0] if found else ()
            print("FAIL  n=%3d  %d explaining errors, first %s, decoder %s" % (
                length, len(found), first, verdict))
        else:
            print("ok    n=%3d  no error of one or two symbols, decoder %s" % (length, verdict))
    if failures:
        print("PROOF FAILED for %d lengths" % failures)
        return 1
    print("PROOF PASSED for lengths %d to %d" % (lengths[0], lengths[-1]))
    return 0


# --------------------------------------------------------------------
# Self-test of the model
# --------------------------------------------------------------------

def selftest(seed, bench_patch=BENCH_PATCH, bench_patch_d=BENCH_PATCH_D):
    rng = random.Random(seed)
    failures = []
    checks = [0]

    def expect(condition, text):
        checks[0] += 1
        if not condition:
            failures.append(text)

    # code
    expect(check_generator(), "generator polynomial does not match its roots")
    data = random_data(rng, set())
    for gaps in range(4):
        block = make_block(CHAR_B_START, gaps, data)
        expect(check_block(block), "fresh block with %d gaps fails" % gaps)
        codeword = []
        for char in block:
            codeword += char_symbols(char)
        expect(len(codeword) == 126 + 2 * gaps, "codeword length")
        for errors in (1, 2):
            damaged = list(codeword)
            where = rng.sample(range(len(damaged)), errors)
            for index in where:
                damaged[index] ^= rng.randrange(1, 256)
            verdict, fixes = decode_two(damaged)
            for index, value in fixes:
                damaged[index] ^= value
            expect(verdict == "corrected" and damaged == codeword,
                   "decoder misses %d errors" % errors)
        forced = codeword[:-4] + force(codeword[-4:])
        expect(decode_two(forced)[0] == "uncorrectable", "forced block decodes")

    # alignment, lock and lock loss
    lanes, _ = port_streams(rng, set())
    stream = lanes[0] * 2
    for offset in (0, 7, 17):
        words = [rng.randrange(1 << 18) for _ in range(5)] + line_words(stream, offset, rng)
        found = align_lane(words, candidates=6)
        expect(found is not None and found[0] == offset, "aligner misses offset %d" % offset)
        chars = aligned_chars(words, offset)
        expect(stream[:len(chars) - 6] == chars[6:], "aligned characters")
    slipped = line_words(stream[:300], 0, rng) + line_words(stream[300:], 1, rng)
    trace = lane_lock_trace(aligned_chars(slipped, 0))
    expect(any(not locked for _, locked in trace), "bit slip keeps lock")

    # marks
    damaged = list(stream)
    damaged[70] ^= 0x0100
    marks = mark_blocks(damaged)
    marked = [index for index, (_, mark) in enumerate(marks) if mark]
    expect(len(marked) == 1 and damaged[marked[0] + 1] in START_CHARS, "mark position")

    # deskew
    for skew, errors_wanted in ((0, 0), (DESKEW_MAX_SKEW, 0), (DESKEW_MAX_SKEW + 10, 1)):
        arrivals = []
        for lane in range(4):
            delay = skew * lane // 3
            arrivals.append([(time + delay, char) for time, char in enumerate(lanes[lane] * 3)])
        aligned, errors = deskew(arrivals)
        if errors_wanted == 0:
            expect(errors == 0 and aligned is not None and aligned[0][0] == CHAR_SB_START,
                   "deskew at skew %d" % skew)
        else:
            expect(errors >= 1, "no deskew error at skew %d" % skew)

    # revision D: lanes that no longer read their SB_START together are
    # brought back into step within two super blocks of the loss
    def super_blocks(count):
        stream = []
        for block in range(count * BLOCKS_PER_SB):
            start = CHAR_SB_START if block % BLOCKS_PER_SB == 0 else CHAR_B_START
            stream += make_block(start, rng.choice((0, 1, 2)), random_data(rng, START_CHARS + (CHAR_GAP,)))
        return stream

    source = super_blocks(8)
    blocks = split_blocks(source)
    loss_at = sum(len(block) for block in blocks[:13]) - 4
    for lane_lost in (0, 2):
        streams = [list(source) for _ in range(4)]
        streams[lane_lost] = source[:loss_at] + source[loss_at + 4:]
        sent, errors = read_in_step(streams)
        marked = [index for index, (_, mark) in enumerate(sent[0]) if mark]
        expect(errors in (1, 2) and len(marked) == 1, "revision D, lane %d apart: %d deskew errors" % (lane_lost, errors))
        if marked:
            first = marked[0]
            tail = [[char for char, _ in sent[lane][first:]] for lane in range(4)]
            expect(first <= loss_at + 8 * BLOCK_MAX and all(entry == tail[0] for entry in tail)
                   and tail[0] == source[len(source) - len(tail[0]):] and tail[0][0] == CHAR_SB_START
                   and all(sent[lane][first][1] for lane in range(4)),
                   "revision D, lane %d apart not back in step and marked within two super blocks" % lane_lost)
    damaged = [list(source) for _ in range(4)]
    for index, char in enumerate(source):
        if char == CHAR_SB_START and index > 0:
            damaged[1][index] = char ^ 0x100
            break
    sent, errors = read_in_step(damaged)
    expect(errors == 0 and [char for char, _ in sent[1]] == damaged[1],
           "revision D, an invalid character beside SB_START restarts the deskew")
    sent, errors = read_in_step([list(source) for _ in range(3)] + [[0] * len(source)], active=3)
    expect(errors == 0 and len(sent) == 3, "revision D, an inactive lane takes part in the in-step check")

    # switch, elastic and regeneration
    other, _ = port_streams(rng, set())
    old = [(char, False) for char in lanes[0] * 3]
    new = [(char, False) for char in other[0] * 3]
    old_starts = [index for index, (char, _) in enumerate(old) if char in START_CHARS]
    new_starts = [index for index, (char, _) in enumerate(new) if char == CHAR_SB_START]
    # the new port's SB_START lands at the old block's 50th character
    shift = old_starts[1] + 50 - new_starts[0]
    new = new[-shift:] + new[:-shift]
    sent = regenerate(elastic(move_marks(switch(old, new, old_starts[1] + 10)), {}))
    blocks = split_blocks(sent)
    expect(all(check_block(block[:len(block) - trailing_gaps(block)]) for block in blocks[:2]),
           "old blocks not complete at a switch")
    expect(sent[old_starts[2]:old_starts[2] + 1] == [CHAR_GAP], "no fill after the old block")
    expect(sent[:old_starts[2]] == [char for char, _ in old[:old_starts[2]]],
           "SB_START inside the old block taken")
    next_start = [index for index, (char, _) in enumerate(new) if char == CHAR_SB_START and index >= old_starts[2]][0]
    expect(sent.index(CHAR_SB_START, old_starts[2]) == next_start, "switch not at the next SB_START")
    expect(all(check_block(block[:len(block) - trailing_gaps(block)]) for block in blocks[2:-1]),
           "blocks after the switch")
    fill_chars = set(sent[old_starts[2]:sent.index(CHAR_SB_START, old_starts[2])])
    expect(fill_chars == {CHAR_GAP}, "fill holds other characters")

    # completion of a cut block
    stream = [(char, False, False) for char in lanes[0]]
    cut_stream = stream[:40] + [CUT] + stream[55:]
    sent = regenerate(cut_stream)
    first = sent[:block_length(lanes[0])]
    codeword = [s for char in first for s in char_symbols(char)]
    expect(first[:40] == lanes[0][:40] and first[40:-2] == [FILLER] * (len(first) - 42),
           "cut block not completed with filler")
    expect(first[-2:] == parity_chars(force(rs_parity(codeword[:-4]))), "cut block parity not forced")
    expect(decode_two(codeword)[0] == "uncorrectable", "completed block decodes")
    after = sent[len(first):]
    expect(set(after[:after.index(CHAR_B_START)]) == {CHAR_GAP}, "characters between blocks not GAP")
    length = block_length(lanes[0])
    sent = regenerate(stream[:length - 1] + [CUT] + stream[length:])
    expect(sent[:length] == lanes[0][:length], "whole block cut before its last parity character changed")

    damaged_stream = list(lanes[0])
    damaged_stream[10] ^= 0x0001
    marked_stream = move_marks([(c, m, False) for c, m in mark_blocks(damaged_stream)])
    regenerated = split_blocks(regenerate(elastic(marked_stream, {1: -1, 2: 1})))
    codeword = [s for char in regenerated[0] for s in char_symbols(char)]
    expect(decode_two(codeword)[0] == "uncorrectable", "marked block decodes")
    expect(check_block(regenerated[1]) and check_block(regenerated[2]), "add or drop parity")

    # training patterns and snoop
    expect(ltp_chars(5, 1)[0] & 0xFFFF == 0xFFFF, "LFSR seed 0xFFFF opens with ones")
    expect(ltp_chars(7, 1)[0] & 0xFFFF == 0x8000, "LFSR seed 0x0001 sends bit 15 first")
    expect(lane_requests(0x21, 0x85) == [1, 2, 5, 8], "request fields")
    events = [("start",), ("byte", SCDC_WRITE, True), ("byte", 0x41, True),
              ("byte", 0x21, True), ("byte", 0x85, True), ("stop",),
              ("start",), ("byte", 0x54, True), ("byte", 0x41, True), ("byte", 0x99, True), ("stop",),
              ("start",), ("byte", SCDC_WRITE, True), ("byte", 0x31, True),
              ("start",), ("byte", SCDC_READ, True), ("byte", 0x07, False), ("stop",)]
    expect(snoop(events) == {0x41: 0x21, 0x42: 0x85, 0x31: 0x07}, "snoop capture")

    # fill decision
    expect(fill_decision(96 + 17, 32, 16) == -1 and fill_decision(96 - 17, 32, 16) == 1, "fill thresholds")
    expect(fill_decision(3, 0, 16) == 0 and fill_decision(20, 1, 16) == -1, "ELASTIC_START 0 acts as 1")

    # interrupt registers of revision C: an event of each port alone, the
    # mask, an event and its clear in one cycle, resets
    def run(cycles, revision="C"):
        return irq_registers(cycles, revision)[-1]

    for port in range(4):
        bit = 0x10 << port
        trace = irq_registers([[("write", IRQ_MASK, bit)], [("pulse", port)], [("load",)],
                               [("capture",)], [("ack",)], []])
        expect(trace[3][0] == bit and trace[3][2] == 1 and trace[4][2] == 0,
               "port %d event not set alone or ctl_irq_n not low the cycle after" % port)
    event = [[("pulse", 2)], [("load",)], [("capture",)], [("ack",)]]
    expect(run([[("write", IRQ_MASK, 0x10)]] + event + [[]]) == (0x40, 0x10, 1), "masked event interrupts")
    expect(run([[("write", IRQ_MASK, 0x10)]] + event + [[("write", IRQ_MASK, 0x50)], []]) == (0x40, 0x50, 0),
           "enabled event does not interrupt")
    expect(run(event + [[("write", IRQ_STATUS, 0x5A)]]) == (0x00, 0, 1), "a one does not clear")
    expect(run(event + [[("write", IRQ_STATUS, 0xA5)]]) == (0x40, 0, 1), "a zero clears")
    carried = [[("pulse", 3)], [("load",)], [("capture",)], [("ack",)]]
    again = [[("pulse", 3)], [("load",)], [("capture",), ("write", IRQ_STATUS, 0x80)]]
    expect(run(carried + again)[0] == 0x80, "a clear in the cycle of its event beats it")
    expect(run(carried + again + [[("ack",), ("write", IRQ_STATUS, 0x80)]])[0] == 0x00,
           "a clear a cycle after its event does not clear")
    expect(run([[("pulse", 1)], [("load",)], [("capture",)], [("pulse", 1)], [("ack",)],
                [("write", IRQ_STATUS, 0x20)], [("load",)], [("capture",)]])[0] == 0x00,
           "a pulse between the load and the acknowledge of a transfer that carried the bit is sent again")
    expect(run([[("load",)], [("pulse", 1)], [("ack",)], [("load",)], [("capture",)]])[0] == 0x20,
           "a pulse after the load is lost")
    expect(run([[("pulse", 1)], [("load",)], [("pulse", 1), ("ack",)], [("load",)], [("capture",)]])[0] == 0x20,
           "a pulse in the cycle of the acknowledge is lost")
    expect(run(carried + [[("write", IRQ_MASK, 0x80)], [("pulse", 0)], [("core_reset",)],
                          [("load",)], [("capture",)], []]) == (0x80, 0x80, 0),
           "a core reset clears IRQ_STATUS or an unsent event is reported")
    expect(run(carried + [[("write", IRQ_MASK, 0x80), ("load",)], [("pulse", 0), ("hk_reset",)],
                          [("capture",)], [("ack",)], [("load",)], [("capture",)]]) == (0x10, 0, 1),
           "housekeeping reset: registers not cleared or unsent event lost")
    expect(run(carried + [[("write", IRQ_MASK, 0xFF), ("write", IRQ_STATUS, 0x0F)]], "B") == (0, 0x0F, 1)
           and REVISION["B"] == 0x01 and REVISION["C"] == 0x03, "revision B reads block-error bits")
    expect(irq_registers(carried + [[("write", IRQ_MASK, 0xFF)], [("write", IRQ_STATUS, 0x0F)], []], "A")
           == irq_registers(carried + [[("write", IRQ_MASK, 0xFF)], [("write", IRQ_STATUS, 0x0F)], []], "B"),
           "revisions A and B differ")

    # events of bits 3:0, in every revision, as C's testbench reads them:
    # a deskew error carried like a block error, a request change set by
    # the snoop in its own cycle, neither cleared but by a write of one,
    # and a housekeeping reset that clears every bit
    def transfer(*events):
        return [list(events), [("load",)], [("capture",)], [("ack",)]]

    idle = [[] for _ in range(20)]
    for revision in ("B", "C", "C1"):
        deskew_errors = [[("hk_reset",)]] + transfer(("event", 1)) + [[("write", IRQ_MASK, 0x02)]] + idle
        trace = irq_registers(deskew_errors, revision)
        expect(all(state == (0x02, 0x02, 0) for state in trace[-len(idle):]),
               "revision %s: deskew error not held in IRQ_STATUS bit 1 with ctl_irq_n low" % revision)
        cleared = deskew_errors + [[("write", IRQ_STATUS, 0x02)]] + idle
        expect(irq_registers(cleared, revision)[-1] == (0x00, 0x02, 1),
               "revision %s: IRQ_STATUS bit 1 not cleared by a one" % revision)
        repeated = cleared + transfer(("event", 1)) + 5 * (transfer(("event", 1)) + [[], [], []])
        trace = irq_registers(repeated, revision)
        expect(all(state == (0x02, 0x02, 0) for state in trace[len(cleared) + 3:]),
               "revision %s: ctl_irq_n rises between deskew errors" % revision)

        training = transfer(("event", 0), ("event", 1)) + [[("request_change",)]] + idle
        trace = irq_registers(training, revision)
        expect(all(state[0] == 0x0B for state in trace[4:]),
               "revision %s: request change not held in IRQ_STATUS bit 3" % revision)
        enabled = training + [[("write", IRQ_MASK, 0x08)]] + idle
        cleared = enabled + [[("write", IRQ_STATUS, 0x08)]] + idle
        changed = cleared + [[("request_change",)]] + idle
        expect(irq_registers(enabled, revision)[-1] == (0x0B, 0x08, 0)
               and irq_registers(cleared, revision)[-1] == (0x03, 0x08, 1)
               and all(state == (0x0B, 0x08, 0) for state in irq_registers(changed, revision)[len(cleared) + 1:]),
               "revision %s: IRQ_STATUS bit 3 with IRQ_MASK 0x08 set, cleared and set again" % revision)

    for revision in ("C", "C1"):
        before = transfer(("event", 0), ("event", 2)) + [[("request_change",)], [("write", IRQ_MASK, 0xFF)], []]
        reset = before + [[("pulse", port) for port in range(4)] + [("hk_reset",)]] + 3 * [[("hk_reset",)]]
        trace = irq_registers(reset + transfer() + idle, revision)
        expect(trace[len(before) - 1] == (0x0D, 0xFF, 0) and trace[len(reset) - 1] == (0x00, 0x00, 1)
               and trace[-1] == (0xF0, 0x00, 1),
               "revision %s: housekeeping reset leaves a bit of 3:0 set or loses a block error" % revision)

    # IRQ_MASK and IRQ_STATUS are both registers, so a write to either
    # reaches ctl_irq_n at the same edge (C's testbench checks this)
    enabled = settle((3,), 0x80)
    for revision in ("C", "C1"):
        unmask = irq_pin(enabled + window(8, [(2, ("write", IRQ_MASK, 0x00))]), revision, len(enabled))
        clear = irq_pin(enabled + window(8, [(2, ("write", IRQ_STATUS, 0x80))]), revision, len(enabled))
        expect(unmask == "00011111" and clear == ("00011111" if revision == "C" else "00111111"),
               "revision %s: IRQ_MASK write shows at %s, IRQ_STATUS write at %s" % (revision, unmask, clear))

    # revision C1: every IRQ_STATUS write re-arms ctl_irq_n. The cases are
    # the testbench's, with ctl_irq_n from two cycles before the write.
    expect(REVISION["C1"] == 0x04 and REVISION["C"] == 0x03 and REVISION["A"] == REVISION["B"] == 0x01,
           "REVISION of C1")
    for name, cycles, first, pins in rearm_cases():
        trace = irq_pin(cycles, "C1", first)
        expect(trace == pins, "C1 case %s: ctl_irq_n %s, expected %s" % (name, trace, pins))
    by_name = {case[0]: case for case in rearm_cases()}
    expect(all(irq_pin(by_name[name][1], "C", by_name[name][2]) == "00000000"
               for name in ("event_in_write", "clear_one_of_two", "write_zero")), "revision C re-arms")
    expect(irq_pin(by_name["pulse_in_acknowledge"][1], "C", by_name["pulse_in_acknowledge"][2]) == "1001111000",
           "revision C: a pulse in the cycle of the acknowledge is lost")

    # revision D: C1's function with its own REVISION
    expect(REVISION["D"] == 0x05 and REVISION["C1"] == 0x04, "REVISION of D")
    expect(all(irq_pin(cycles, "D", first) == pins for _, cycles, first, pins in rearm_cases()),
           "revision D does not re-arm as C1")

    # idle port hold: a request to port 2 while port 0 is current, cycle
    # t = 10, and the table of 8.1 from it
    request = [(0, None, True)] * 3 + [(0, 0, False)] * 7 + [(2, 0, False)] * 12
    trace = port_hold(request)
    for key, offset, value in HOLD_TABLE:
        bits = hold_bits(trace, key, 2, 9)
        expect(bits[offset] != str(value) and bits[offset + 1:] == str(value) * (len(bits) - offset - 1),
               "port 2's %s is not %d from t + %d (%s from t - 1)" % (key, value, offset, bits))
    expect(hold_bits(trace, "hold", 0) == "0" * len(trace), "the current port is held during a request")
    expect(all(hold_bits(trace, "hold", port, 5) == "1" * (len(trace) - 5) for port in (1, 3)),
           "ports neither current nor requested are not held")
    expect(all(north_word(trace, cycle, 2, "chars") == ("chars" if cycle >= 13 else IDLE_WORD)
               for cycle in range(6, len(trace))), "port 2's north outputs before and after t + 3")
    expect(IDLE_WORD == {"lane_char": 0, "lane_valid": 0, "lane_mark": 0}, "idle word")

    # the switch ends at a splice in cycle 30, after which port 0 is
    # neither current nor requested and is held from the cycle after
    splice = request[:10] + [(2, 0, False)] * 20 + [(2, 2, False)] * 6
    trace = port_hold(splice)
    expect(hold_bits(trace, "hold", 0) == "0" * 31 + "1" * 5, "old port held before the splice or kept after it")
    expect(hold_bits(trace, "held", 0)[30:] == "001111" and hold_bits(trace, "live", 0)[30:] == "111000",
           "old port's north outputs after the splice")

    # a cancelled switch: port 2 requested in cycles 10 and 11 only, and
    # port 0 current throughout
    cancel = request[:10] + [(2, 0, False)] * 2 + [(0, 0, False)] * 12
    trace = port_hold(cancel)
    expect(hold_bits(trace, "requested", 2)[10:] == "1" * 7 + "0" * 7, "port 2 not requested for five cycles after it left")
    expect(hold_bits(trace, "hold", 2)[10:] == "1" + "0" * 7 + "1" * 6, "port 2's hold does not rise a cycle after its request ends")
    expect(hold_bits(trace, "live", 2)[10:] == "000" + "1" * 7 + "000" + "0", "port 2's outputs in a cancelled switch")
    expect(hold_bits(trace, "hold", 0) == "0" * len(trace), "the current port is held in a cancelled switch")

    # A core reset in cycles 15 to 18 over held ports 2 and 3 opens every
    # hold from its first edge, and the partition's a cycle later, where
    # the output registers take their reset values whatever the hold
    # was. The strap selects port 1, and the selector has no current
    # port until a splice.
    reset = request[:10] + [(0, 0, False)] * 5 + [(1, None, True)] * 4 + [(1, None, False)] * 8
    trace = port_hold(reset)
    expect(all(hold_bits(trace, "hold", port)[14:24] == "11" + "0000" + "1111" for port in (2, 3)),
           "a core reset does not open the top's hold, or it does not rise again after it")
    expect(all(hold_bits(trace, "held", port)[15:25] == "11" + "0000" + "1111" for port in (2, 3)),
           "the partition's hold does not follow the reset a cycle late")
    expect(all(hold_bits(trace, "live", port)[17:21] == "0000" for port in range(4))
           and hold_bits(trace, "live", 1)[19:] == "00" + "1" * 6,
           "north outputs not at their reset values in the partition's reset, or port 1 not live after it")
    expect(hold_bits(trace, "hold", 0)[19:] == "00" + "1" * 6, "port 0 not held once its request has left the delay")

    # a lane that restarts its search at any word, clear as at reset,
    # locks on its offset within 288 valid words at 16 candidates
    lanes, _ = port_streams(rng, set())
    stream = lanes[1] * 3
    slowest = 0
    for offset in range(18):
        words = line_words(stream, offset, rng)
        for start in (0, 37, 101, 190):
            found = align_lane(words[start:], candidates=16)
            expect(found is not None and found[0] == offset and found[1] + 1 <= lock_bound(16),
                   "offset %d, search from word %d: lock %s" % (offset, start, found))
            if found:
                slowest = max(slowest, found[1] + 1)
    expect(lock_bound(16) == 288 and lock_bound(18) == 144 and slowest > GROUP_WORDS,
           "lock bound, or no offset of the second group tested (slowest %d words)" % slowest)

    # revision D: a lane locks one block after the first start character
    # at its offset, from any word of the search and at every N
    for candidates in (6, 9, 16, 18):
        for offset in (0, 5, 11, 17):
            words = line_words(stream, offset, rng)
            for start in (0, 37, 101, 190):
                found = align_lane(words[start:], candidates, revision="D")
                chars = aligned_chars(words[start:], offset)
                first = min(index for index, char in enumerate(chars) if char in START_CHARS)
                expect(found is not None and found[0] == offset
                       and found[1] - first + 1 <= lock_bound(candidates, "D"),
                       "revision D, %d candidates, offset %d, search from word %d: lock %s, first start %d"
                       % (candidates, offset, start, found, first))

    # revision D: GAP between blocks is line content, other characters
    # fail a block, and a start that reports a failed block is marked
    blocks = split_blocks(lanes[1])
    spaced = []
    for block in blocks:
        spaced += block + [CHAR_GAP] * 3
    expect(all(passed for passed, _ in lane_lock_trace(spaced, "D")), "revision D fails GAP between blocks")
    expect(not all(passed for passed, _ in lane_lock_trace(spaced)), "GAP between blocks passes before D")
    junk = blocks[0] + [data_char(1, 2)] + blocks[1]
    trace = lane_lock_trace(junk, "D")
    expect([passed for passed, _ in trace] == [True, False, True], "revision D, junk between blocks: %s" % trace)
    marks = mark_blocks(junk, "D")
    expect([index for index, (_, mark) in enumerate(marks) if mark] == [len(blocks[0]) + 1],
           "revision D, junk between blocks: mark not on the next start")
    cut = blocks[0][:-1] + blocks[1]
    marks = move_marks([(c, m, False) for c, m in mark_blocks(cut, "D")])
    sent = regenerate(marks, "D")
    first = sent[:len(blocks[0])]
    codeword = [s for char in first for s in char_symbols(char)]
    expect(decode_two(codeword)[0] == "uncorrectable" and sent[len(blocks[0]):len(blocks[0]) + len(blocks[1])] == blocks[1],
           "revision D, block cut at its second parity character not forced, or the next block not whole")

    # revision D: an add leaves every block's gaps as they were
    three = [make_block(CHAR_B_START, 3, random_data(rng, START_CHARS + (CHAR_GAP,))) for _ in range(4)]
    stream = [(char, False, False) for block in three for char in block]
    sent = regenerate(elastic(stream, {1: 1, 2: 1, 3: 1}, "D"), "D")
    expect(all(block_gaps(block) == 3 and check_block(block[:len(block) - trailing_gaps(block)])
               for block in split_blocks(sent)) and len(sent) == len(stream) + 3,
           "revision D, an add changes a three-gap block")
    sent = regenerate(elastic(stream, {1: 1}))
    expect(block_gaps(split_blocks(sent)[1]) == 4, "an add before D does not reach a three-gap block")

    # revision D: a drop takes only a GAP, from every active lane at once
    def lane_blocks(count):
        return [make_block(CHAR_B_START, 1, random_data(rng, START_CHARS + (CHAR_GAP,))) for _ in range(count)]

    def without_gaps(entries):
        return [entry[0] for entry in entries if entry[0] != CHAR_GAP]

    aligned = [[(char, False, False) for block in lane_blocks(6) for char in block] for _ in range(4)]
    sent = elastic_lanes(aligned, {1: -1})
    expect(all(len(sent[lane]) == len(aligned[lane]) - 1 and without_gaps(sent[lane]) == without_gaps(aligned[lane])
               and block_gaps([entry[0] for entry in sent[lane]][block_length([entry[0] for entry in sent[lane]]):]) == 0
               for lane in range(4)), "revision D, a drop on aligned lanes")
    apart = [list(lane) for lane in aligned]
    length = block_length([entry[0] for entry in apart[0]])
    apart[0] = apart[0][:2 * length - 4] + apart[0][2 * length:] + [(CHAR_GAP, False, False)] * 4
    sent = elastic_lanes(apart, {3: -1})
    expect(all(without_gaps(sent[lane]) == without_gaps(apart[lane]) for lane in range(4))
           and len(sent[0]) == len(apart[0]), "revision D, a drop takes a character from a lane that stands apart")
    idle = [list(lane) for lane in aligned[:3]] + [[(0, False, False)] * len(aligned[0])]
    sent = elastic_lanes(idle, {1: -1}, three_lane=True)
    expect(len(sent[0]) == len(idle[0]) - 1 and len(sent[3]) == len(idle[3]) - 1,
           "revision D, lane 3 in three-lane mode stops a drop")
    sent = elastic_lanes(idle, {1: -1})
    expect(len(sent[0]) == len(idle[0]), "revision D, a drop over a lane without a GAP")
    sent = elastic_lanes(aligned, {1: 1, 2: -1})
    firsts = split_blocks([entry[0] for entry in sent[0]])
    expect(len(sent[0]) == len(aligned[0]) and block_gaps(firsts[1]) == 1 and block_gaps(firsts[2]) == 0,
           "revision D, a start that waited for an added GAP loses a gap")

    # revision D: a start inside a block completes it, and a first parity
    # character without its follower is never taken
    stream = [(char, False, False) for char in lanes[1]]
    length = block_length(lanes[1])
    inside = stream[:38] + stream[length:]
    sent = regenerate(inside, "D")
    codeword = [s for char in sent[:length] for s in char_symbols(char)]
    expect(sent[:38] == lanes[1][:38] and sent[38:length - 2] == [FILLER] * (length - 40)
           and decode_two(codeword)[0] == "uncorrectable" and sent[length] in START_CHARS,
           "revision D, a start inside a block")
    sent = regenerate(stream[:length - 1] + [CUT] + stream[length - 1:], "D")
    codeword = [s for char in sent[:length] for s in char_symbols(char)]
    expect(sent[:length - 2] == lanes[1][:length - 2] and decode_two(codeword)[0] == "uncorrectable",
           "revision D, a first parity character taken alone")

    # revision D's testbench holds the model's figures
    if os.path.exists(bench_patch_d):
        figures = bench_figures(bench_patch_d)
        wanted = {"REVISION_D": REVISION["D"], "REQUEST_CYCLES": REQUEST_CYCLES,
                  "RELOCK_WORDS": lock_bound(16, "D"), "LOCK_DELAY": LOCK_DELAY}
        for name, value in wanted.items():
            expect(figures.get(name) == value, "%s of %s is %s, the model's %d"
                   % (name, bench_patch_d, figures.get(name), value))
    else:
        expect(False, "%s not found" % bench_patch_d)

    # the testbench's strings are the model's
    if os.path.exists(bench_patch):
        bench = bench_pins(bench_patch)
        expect(sorted(bench) == sorted(by_name), "re-arm cases only in the testbench: %s; only in the model: %s"
               % (" ".join(sorted(set(bench) - set(by_name))) or "none", " ".join(sorted(set(by_name) - set(bench))) or "none"))
        for name in sorted(set(bench) & set(by_name)):
            expect(bench[name] == by_name[name][3], "testbench string of %s differs from the model's" % name)
    else:
        expect(False, "%s not found" % bench_patch)

    for text in failures:
        print("FAIL  %s" % text)
    print("selftest: %d passed, %d failed" % (checks[0] - len(failures), len(failures)))
    return 1 if failures else 0


# --------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------

def parse_pattern(text):
    value = int(text, 16)
    return ((value >> 24) & 0xFF, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF)


def main():
    parser = argparse.ArgumentParser(
        description="Reference model of the Mollymawk-RTMR core.")
    commands = parser.add_subparsers(dest="command", required=True)

    proof = commands.add_parser(
        "prove", help="show that the forced parity pattern is uncorrectable")
    proof.add_argument("--pattern", default="01020408",
                       help="p3 p2 p1 p0 as eight hex digits (default 01020408)")
    proof.add_argument("--min-length", type=int, default=126)
    proof.add_argument("--max-length", type=int, default=132)

    cases = commands.add_parser("cases", help="write the testbench case files")
    cases.add_argument("--seed", type=int, default=1)
    cases.add_argument("--out", default="tests/cases")

    test = commands.add_parser("selftest", help="check the model against its own rules")
    test.add_argument("--seed", type=int, default=1)
    test.add_argument("--bench", default=BENCH_PATCH, help="testbench patch with the re-arm strings")
    test.add_argument("--bench-d", default=BENCH_PATCH_D, help="revision D's testbench patch with the model's figures")

    args = parser.parse_args()
    if args.command == "prove":
        lengths = list(range(args.min_length, args.max_length + 1))
        return prove(parse_pattern(args.pattern), lengths)
    if args.command == "cases":
        return generate_cases(args.seed, args.out)
    return selftest(args.seed, args.bench, args.bench_d)


if __name__ == "__main__":
    sys.exit(main())
