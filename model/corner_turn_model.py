from dataclasses import dataclass, field
from functools import lru_cache

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
MISSING = 0xF   # row code of a row sent as missing


# SIZES

class Sizes:
    def __init__(self, streams=32):
        if streams not in (16, 24, 32, 40):
            raise ValueError(f"unsupported stream count {streams}")
        self.S = streams
        self.B = 64 // streams
        self.F = 2 * self.B
        self.blocks = streams // 8   # antenna blocks per partition, also egress beats per pair

    @property
    def beats_per_frame(self):
        return self.S * self.F

    def round_of(self, time):
        return time // self.B


# SAMPLES AND FLAGS
# The bench computes the same functions, so that neither side needs the data
# in a file. Every byte depends on port, stream, spectrum and channel.

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def row_seed(port, stream, spectrum):
    high = ((spectrum >> 32) & 0xFFFF) ^ (port << 24) ^ ((stream & 0x3F) << 16)
    return mix32((spectrum & MASK32) ^ mix32(high))


def sample(port, stream, spectrum, channel):
    return mix32((row_seed(port, stream, spectrum) + channel * 0x9E3779B9) & MASK32) & 0xFF


@lru_cache(maxsize=1 << 16)
def beat_data(port, stream, spectrum):
    return bytes(sample(port, stream, spectrum, channel) for channel in range(64))


FLAGS_NONE = 0
FLAGS_SPARSE = 1
FLAGS_DENSE = 2


def burst_flags(port, stream, time, mode):
    if mode == FLAGS_NONE:
        return 0
    hashed = mix32(row_seed(port, stream, time) ^ 0xF1A9C0DE)
    threshold = 20 if mode == FLAGS_SPARSE else 77
    flags = 0
    for bit in range(4):
        if ((hashed >> (8 * bit)) & 0xFF) < threshold:
            flags |= 1 << bit
    return flags


# INGRESS ITEMS
# Each port is driven by a list of these, in the order in which its partition
# sees them. A burst carries the header of its first beat and its beat count.

@dataclass
class Burst:
    stream: int
    time: int
    flags: int
    beats: int


@dataclass
class SetDelay:
    stream: int
    value: int


@dataclass
class SetStart:
    time: int


@dataclass
class ResetHalf:
    pass


# Only for a block at rest: every port paused, nothing in flight and every
# frame that the readers could finish already sent.
@dataclass
class ResetCore:
    pass


@dataclass
class Row:
    frame: int
    flags: int
    spectrum: int   # input spectrum held by the row


@dataclass
class PartitionFrame:
    number: int
    rows: dict = field(default_factory=dict)   # (slot, stream) -> Row or None for missing
    blocks_read: int = 0


class ModelError(Exception):
    pass


# PARTITION

class Partition:
    def __init__(self, sizes, port):
        self.sizes = sizes
        self.port = port
        self.frames = []
        self.error_bursts = 0
        self.overwritten_rows = 0
        self.missing_rows = 0
        self.outcomes = []
        self.newest_read = None   # newest frame handed to the link, kept over resets
        self.reset()

    def reset(self):
        S = self.sizes.S
        self.delay = [0] * S
        self.start = 0
        self.locked = False
        self.expected = None
        self.previous = None
        self.rows = {}
        self.position = None
        self.reader_frame = None
        self.reader_block = 0
        self.current = None
        self.error_bursts = 0
        self.overwritten_rows = 0
        self.missing_rows = 0

    # register writes

    def set_delay(self, stream, value):
        if stream < self.sizes.S:
            self.delay[stream] = min(value, self.sizes.B)

    def set_start(self, time):
        self.start = time - time % self.sizes.F

    # header checks

    def successor(self, header):
        stream, time = header
        if stream < self.sizes.S - 1:
            return (stream + 1, time)
        return (0, time + self.sizes.B)

    def is_round_start(self, stream, time):
        return stream == 0 and time % self.sizes.B == 0

    def check_header(self, burst):
        """Return 'take' or 'drop' and whether a drop is counted."""
        S = self.sizes.S
        header = (burst.stream, burst.time)
        if burst.stream >= S:
            return "drop", True
        if self.locked:
            if header == self.expected:
                return "take", False
            # A round start that disagrees relocks at once, so a lost round
            # costs that round only.
            if self.is_round_start(*header):
                return "take", False
            return "drop", True
        if self.is_round_start(*header):
            return "take", False
        if self.previous is not None and header == self.successor(self.previous):
            return "take", False
        return "drop", False

    def burst(self, burst):
        sizes = self.sizes
        verdict, counted = self.check_header(burst)
        header = (burst.stream, burst.time)
        was_locked = self.locked
        expected = self.expected
        self.previous = header

        if verdict == "drop":
            if counted:
                self.error_bursts += 1
            # The expectation outlives the lock, so every drop after the first
            # lock moves it and the write position on by one burst.
            if expected is not None:
                self.advance_position(expected)
                self.expected = self.successor(expected)
            self.locked = False
            self.outcomes.append("dropped" if counted else "ignored")
            return

        # A lock on the expected header continues the port's own sequence.
        if header != expected:
            self.relock(burst)
        self.locked = True
        self.expected = self.successor(header)

        if burst.time < self.start:
            self.advance_position(header)
            self.outcomes.append("discarded")
            return

        delay = self.delay[burst.stream]
        # Beats for a frame that the reader has passed are not written.
        written = [beat for beat in range(min(burst.beats, sizes.B))
                   if self.reader_frame is None or (burst.time + beat + delay) // sizes.F >= self.reader_frame]
        for beat in written:
            self.prepare_row(burst.stream, burst.time + beat + delay)
            self.count_overwrite(burst.stream, burst.time + beat + delay)

        if burst.beats < sizes.B:
            for beat in written:
                self.clear_row(burst.stream, burst.time + beat + delay)
            self.error_bursts += 1
            self.locked = False
            self.outcomes.append("short")
        else:
            for beat in written:
                self.commit_row(burst, beat, delay)
            if burst.beats > sizes.B:
                self.error_bursts += 1
                self.locked = False
                self.outcomes.append("long")
            else:
                self.outcomes.append("written")

        # A short burst starts the reader too, since its header was checked and
        # its first beat written.
        if self.reader_frame is None:
            self.reader_frame = (burst.time + delay) // sizes.F
            self.reader_block = 0
        self.advance_position(header)

    def relock(self, burst):
        """A lock off the expected header moves the write position to the lock point.
        One behind the reader's frame, or more than one frame ahead of both the reader
        and the expected header, clears every row and restarts the reader at the lock
        point, or past the newest frame handed to the link."""
        sizes = self.sizes
        stream, time = burst.stream, burst.time
        if stream == 0:
            self.position = (sizes.round_of(time) - 1, sizes.S - 1)
        else:
            self.position = (sizes.round_of(time), stream - 1)
        if self.reader_frame is None:
            return
        lock_frame = time // sizes.F
        # A lock at most one frame past the expected header, after a lost round,
        # is the port's own sequence too.
        own_frames = self.expected is not None and lock_frame <= self.expected[1] // sizes.F + 1
        if lock_frame < self.reader_frame or (lock_frame > self.reader_frame + 1 and not own_frames):
            self.rows = {}
            self.current = None
            floor = lock_frame if self.newest_read is None else self.newest_read + 1
            self.reader_frame = max(lock_frame, floor)
            self.reader_block = 0

    # first-stage rows

    def row_key(self, output):
        F = self.sizes.F
        return ((output // F) % 2, output % F)

    def prepare_row(self, stream, output):
        """Make the row free for a write of output spectrum 'output'."""
        F = self.sizes.F
        frame = output // F
        parity, slot = self.row_key(output)
        row = self.rows.get((parity, slot, stream))
        if row is None or row.frame == frame:
            return
        if row.frame > frame:
            raise ModelError(f"port {self.port}: write of frame {frame} meets a row of frame {row.frame}")
        if self.reader_frame is not None and row.frame < self.reader_frame:
            del self.rows[(parity, slot, stream)]
            return
        self.read_until(lambda: (parity, slot, stream) not in self.rows)
        if (parity, slot, stream) in self.rows:
            raise ModelError(f"port {self.port}: write of frame {frame} waits for ever on stream {stream} slot {slot}")

    def clear_row(self, stream, output):
        parity, slot = self.row_key(output)
        self.rows.pop((parity, slot, stream), None)

    def count_overwrite(self, stream, output):
        """A beat written over a row of its own frame counts, even when its burst turns out short."""
        parity, slot = self.row_key(output)
        row = self.rows.get((parity, slot, stream))
        if row is not None and row.frame == output // self.sizes.F:
            self.overwritten_rows += 1

    def commit_row(self, burst, beat, delay):
        output = burst.time + beat + delay
        frame = output // self.sizes.F
        parity, slot = self.row_key(output)
        self.rows[(parity, slot, burst.stream)] = Row(frame, burst.flags, burst.time + beat)

    # reader

    def advance_position(self, header):
        stream, time = header
        key = (self.sizes.round_of(time), stream)
        if self.position is None or key > self.position:
            self.position = key
        self.read_until(lambda: False)

    def block_ready(self, frame, block):
        sizes = self.sizes
        slot, antenna_block = divmod(block, sizes.blocks)
        if self.position is None:
            return False
        need = (sizes.round_of(frame * sizes.F + slot), 8 * antenna_block + 7)
        return self.position >= need

    def read_until(self, done):
        sizes = self.sizes
        blocks_per_frame = sizes.F * sizes.blocks
        while not done() and self.reader_frame is not None:
            if not self.block_ready(self.reader_frame, self.reader_block):
                return
            self.read_block(self.reader_frame, self.reader_block)
            self.reader_block += 1
            if self.reader_block == blocks_per_frame:
                self.current = None
                self.reader_frame += 1
                self.reader_block = 0

    def read_block(self, frame, block):
        sizes = self.sizes
        slot, antenna_block = divmod(block, sizes.blocks)
        if self.current is None or self.current.number != frame:
            self.current = PartitionFrame(frame)
            self.frames.append(self.current)
        self.newest_read = frame
        parity = frame % 2
        for stream in range(8 * antenna_block, 8 * antenna_block + 8):
            row = self.rows.pop((parity, slot, stream), None)
            if row is not None and row.frame == frame:
                self.current.rows[(slot, stream)] = row
            else:
                self.current.rows[(slot, stream)] = None
                self.missing_rows += 1
        self.current.blocks_read += 1

    def hard_reset(self):
        self.reset()

    def core_reset(self):
        """rst_core_n: rows written so far are lost and the port relocks on the next header."""
        self.rows = {}
        self.locked = False

    def finished(self, frame):
        return frame.blocks_read == self.sizes.F * self.sizes.blocks


# X-PORT
# Frames are paired by number. A partition that offers a newer frame gives up
# every older one that it has not finished, and a frame is sent once every
# partition has finished it or given it up.

@dataclass
class EgressFrame:
    number: int
    codes: list     # [antenna][slot] delay code, or MISSING
    flags: list     # [antenna] 4 flag bits
    tolerant: bool = False
    beats_may_drop: bool = False


def xport_frames(sizes, partitions):
    offered = {}
    for partition in partitions:
        latest = {}
        for frame in partition.frames:
            if latest and frame.number < max(latest):
                raise ModelError(f"port {partition.port} offers frame {frame.number} after a newer one")
            latest[frame.number] = frame
        partition.frames = list(latest.values())
        for frame in partition.frames:
            offered.setdefault(frame.number, {})[partition.port] = frame

    sent = []
    for number in sorted(offered):
        complete = True
        for partition in partitions:
            frame = offered[number].get(partition.port)
            finished = frame is not None and partition.finished(frame)
            gone = any(other.number > number for other in partition.frames)
            if not finished and not gone:
                complete = False
        if not complete:
            break
        sent.append(egress_frame(sizes, number, offered[number], partitions))
    return sent


def egress_frame(sizes, number, by_port, partitions):
    S, F = sizes.S, sizes.F
    codes = []
    flags = []
    for antenna in range(4 * S):
        port, stream = divmod(antenna, S)
        frame = by_port.get(port)
        usable = frame is not None and partitions[port].finished(frame)
        antenna_codes = []
        antenna_flags = 0
        for slot in range(F):
            row = frame.rows.get((slot, stream)) if usable else None
            if row is None:
                antenna_codes.append(MISSING)
                antenna_flags |= 8
            else:
                antenna_codes.append(number * F + slot - row.spectrum)
                antenna_flags |= row.flags
        codes.append(antenna_codes)
        flags.append(antenna_flags)
    return EgressFrame(number, codes, flags)


# LINK WORDS, SECOND STAGE AND EGRESS BEATS
# The data path in the order that the hardware builds it. The bench uses the
# direct formula of the interface instead, and the unit checks hold the two equal.

def row_bytes(sizes, frame, port, antenna_stream, slot, code):
    if code == MISSING:
        return bytes(64)
    spectrum = frame * sizes.F + slot - code
    return beat_data(port, antenna_stream, spectrum)


def link_word(sizes, frame, port, group, pair, block, slot, codes):
    word = bytearray(16)
    for k in range(2):
        for a in range(8):
            stream = 8 * block + a
            channel = 16 * group + 2 * pair + k
            data = row_bytes(sizes, frame, port, stream, slot, codes[port * sizes.S + stream][slot])
            word[8 * k + a] = data[channel]
    return bytes(word)


def second_stage_address(sizes, slot, pair, port, block):
    return (((slot % (sizes.F // 2)) * 8 + pair) * 4 + port) * sizes.blocks + block


def second_stage_sram(sizes, frame, slot):
    half = frame % 2
    return 2 * half + (0 if slot < sizes.F // 2 else 1)


def egress_beat_from_words(words):
    beat = bytearray(64)
    for q, word in enumerate(words):
        for k in range(2):
            for a in range(8):
                beat[32 * k + 8 * q + a] = word[8 * k + a]
    return bytes(beat)


def egress_beats_by_data_path(sizes, egress, group):
    """Beats of one egress frame, built through link words and the second stage."""
    srams = {}
    for slot in range(sizes.F):
        for pair in range(8):
            for port in range(4):
                for block in range(sizes.blocks):
                    word = link_word(sizes, egress.number, port, group, pair, block, slot, egress.codes)
                    sram = second_stage_sram(sizes, egress.number, slot)
                    address = second_stage_address(sizes, slot, pair, port, block)
                    if (sram, address) in srams:
                        raise ModelError("two words at one second-stage address")
                    srams[(sram, address)] = (word, slot)
    beats = []
    words = []
    for sram in sorted({key[0] for key in srams}):
        for address in sorted(key[1] for key in srams if key[0] == sram):
            word, slot = srams[(sram, address)]
            words.append((word, slot))
            if len(words) == 4:
                beats.append((egress.number * sizes.F + words[0][1], egress_beat_from_words([w for w, _ in words])))
                words = []
    return beats


def egress_beats_direct(sizes, egress, group):
    """Beats of one egress frame, by the interface's formula."""
    S = sizes.S
    beats = []
    for slot in range(sizes.F):
        for pair in range(8):
            for m in range(sizes.blocks):
                beat = bytearray(64)
                for k in range(2):
                    for i in range(32):
                        antenna = 32 * m + i
                        port, stream = divmod(antenna, S)
                        channel = 16 * group + 2 * pair + k
                        data = row_bytes(sizes, egress.number, port, stream, slot, egress.codes[antenna][slot])
                        beat[32 * k + i] = data[channel]
                beats.append((egress.number * sizes.F + slot, bytes(beat)))
    return beats


def egress_flag_word(egress, m):
    flags = 0
    for i in range(32):
        flags |= egress.flags[32 * m + i] << (4 * i)
    return flags


# WHOLE BLOCK

class Block:
    def __init__(self, sizes):
        self.sizes = sizes
        self.partitions = [Partition(sizes, port) for port in range(4)]

    def run(self, items_by_port):
        for port, items in enumerate(items_by_port):
            partition = self.partitions[port]
            for item in items:
                if isinstance(item, Burst):
                    partition.burst(item)
                elif isinstance(item, SetDelay):
                    partition.set_delay(item.stream, item.value)
                elif isinstance(item, SetStart):
                    partition.set_start(item.time)
                elif isinstance(item, ResetHalf):
                    partition.hard_reset()
                elif isinstance(item, ResetCore):
                    partition.core_reset()
                else:
                    raise ModelError(f"unknown item {item}")
        return xport_frames(self.sizes, self.partitions)

    def counters(self, sent):
        result = {}
        for partition in self.partitions:
            result[f"ERROR_BURSTS{partition.port}"] = partition.error_bursts
            result[f"OVERWRITTEN_ROWS{partition.port}"] = partition.overwritten_rows
            result[f"MISSING_ROWS{partition.port}"] = partition.missing_rows
        result["XPORT_DISCARDED"] = 0
        result["XPORT_ABANDONED"] = 0
        result["XPORT_FRAME"] = sent[-1].number & MASK32 if sent else 0
        return result
