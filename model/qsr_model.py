# Reference model of the queue-context save and restore engine.

from collections import deque
from dataclasses import dataclass, field

# SIZES
SLICES = 4
FUNCTIONS = 64
LOCAL_QUEUES = 256
QUEUES_PER_SLICE_FUNCTION = 4
SHADOW_DEPTH = 16
SHADOW_DEPTH_MIN = 16
SHADOW_DEPTH_MAX = 48
COUNT_LIMIT = 48
DELIVER_LIMIT = 32
ALMOST_FULL_MARGIN = 8
BUFFER_DEPTH = 2
RECORDS_PER_BEAT = 12
RECORD_BITS = 41
SLICE_BODY_BEATS = 100
MSIX_VECTORS = 256
MSIX_BEATS = 64
BEAT_BYTES = 64
PROTOCOL_ERRORS_MAX = 0xFFFF

# ENCODINGS
READ_CONTEXT = 0
WRITE_CONTEXT = 1
WRITE_RETIRE = 2
WRITE_ISSUE = 3
READ_HANDLE = 4

STATUS_OK = 0
STATUS_STOPPED = 1
STATUS_BUSY = 2
STATUS_ERROR = 3

RUN = 0
STOPPING = 1
STOPPED = 2

DOORBELL = 0
COMPLETION = 1

FUNCTION_IDLE = 0
FUNCTION_STOPPING = 1
FUNCTION_STOPPED = 2
FUNCTION_SAVED = 3

CMD_STOP = 1
CMD_SAVE = 2
CMD_DISCARD = 3
CMD_RESUME = 4
CMD_RESTORE = 5
CMD_DEVICE_SAVE = 9
CMD_DEVICE_RESTORE = 12

ERROR_NONE = 0
ERROR_BAD_STATE = 1
ERROR_CRC = 2
ERROR_AXI = 3
ERROR_HEADER = 4
ERROR_NO_ROOM = 5
ERROR_RECORD_AFTER_SAVE = 6

IMAGE_MAGIC = 0x51535249
IMAGE_KIND_FUNCTION = 1
IMAGE_KIND_DEVICE = 2

MASK_32 = (1 << 32) - 1
MASK_64 = (1 << 64) - 1
MASK_128 = (1 << 128) - 1


# CRC-32C

def _crc32c_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ 0x82F63B78
            else:
                value >>= 1
        table.append(value)
    return table


_CRC_TABLE = _crc32c_table()


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = _CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


def beat_bytes(beat):
    """Byte k of a beat is bits 8k+7:8k, which is the byte at address 64i+k."""
    return beat.to_bytes(BEAT_BYTES, "little")


def beat_crc(beat):
    return crc32c(beat_bytes(beat))


# RECORDS

@dataclass(frozen=True)
class Record:
    queue: int              # local queue index
    kind: int
    data: int

    def function(self):
        return self.queue // QUEUES_PER_SLICE_FUNCTION


def pack_record(record):
    return (record.kind << 40) | (record.queue << 32) | (record.data & MASK_32)


def unpack_record(bits):
    return Record(queue=(bits >> 32) & 0xFF, kind=(bits >> 40) & 1, data=bits & MASK_32)


def record_beats(records):
    beats = []
    for start in range(0, len(records), RECORDS_PER_BEAT):
        beat = 0
        for position, record in enumerate(records[start:start + RECORDS_PER_BEAT]):
            beat |= pack_record(record) << (RECORD_BITS * position)
        beats.append(beat)
    return beats


def unpack_record_beats(beats, count):
    records = []
    for index in range(count):
        beat = beats[index // RECORDS_PER_BEAT]
        position = index % RECORDS_PER_BEAT
        records.append(unpack_record(beat >> (RECORD_BITS * position)))
    return records


def record_beat_count(count):
    return -(-count // RECORDS_PER_BEAT)


# IMAGE FIELDS

def header_beat(kind, function, shadow_depth, record_counts, beats):
    beat = IMAGE_MAGIC
    beat |= kind << 32
    beat |= function << 40
    beat |= shadow_depth << 48
    for slice_index, count in enumerate(record_counts):
        beat |= count << (64 + 8 * slice_index)
    beat |= beats << 96
    return beat


HEADER_FIELDS = MASK_32 | (0xF << 32) | (0xFF << 40) | (0xFF << 48) | (MASK_32 << 64) | (0xFFFF << 96)


def parse_header(beat):
    return {
        "magic": beat & MASK_32,
        "kind": (beat >> 32) & 0xF,
        "function": (beat >> 40) & 0xFF,
        "shadow_depth": (beat >> 48) & 0xFF,
        "record_counts": [(beat >> (64 + 8 * slice_index)) & 0xFF for slice_index in range(SLICES)],
        "beats": (beat >> 96) & 0xFFFF,
        "other_bits": beat & ~HEADER_FIELDS,
    }


def header_valid(header, kind, image_length):
    counts = header["record_counts"]
    expected = function_image_beats(counts) if kind == IMAGE_KIND_FUNCTION else device_image_beats(counts)
    return (header["magic"] == IMAGE_MAGIC and header["kind"] == kind and header["other_bits"] == 0
            and all(count <= SHADOW_DEPTH_MAX for count in counts)
            and header["beats"] == expected and image_length == expected)


def state_byte(run_state, count):
    return (run_state << 6) | count


def pack_fields(values, width):
    beat = 0
    for index, value in enumerate(values):
        beat |= value << (width * index)
    return beat


def unpack_fields(beat, width, count):
    mask = (1 << width) - 1
    return [(beat >> (width * index)) & mask for index in range(count)]


def function_image_beats(record_counts):
    return 1 + sum(record_beat_count(count) for count in record_counts) + 2 * SLICES + 1


def device_image_beats(record_counts):
    return 1 + sum(record_beat_count(count) for count in record_counts) + SLICES * SLICE_BODY_BEATS + MSIX_BEATS


def device_body_schedule():
    """Source of each body beat of a device image: a slice index or 'msix'."""
    schedule = []
    for _ in range(MSIX_BEATS):
        schedule.extend([0, 1, 2, 3, "msix"])
    while len(schedule) < SLICES * SLICE_BODY_BEATS + MSIX_BEATS:
        schedule.extend([0, 1, 2, 3])
    return schedule


# SLICE

@dataclass
class Entry:
    record: Record
    saved: bool = False
    from_image: bool = False
    restoring: bool = False         # written by the restore in progress


@dataclass
class Slice:
    shadow_depth: int = SHADOW_DEPTH
    contexts: list = field(default_factory=lambda: [0] * LOCAL_QUEUES)
    handles: list = field(default_factory=lambda: [0] * LOCAL_QUEUES)
    run: list = field(default_factory=lambda: [RUN] * LOCAL_QUEUES)
    count: list = field(default_factory=lambda: [0] * LOCAL_QUEUES)
    shadow: list = field(default_factory=list)
    reserved: int = 0
    doorbell_buffer: deque = field(default_factory=deque)
    completion_buffer: deque = field(default_factory=deque)
    delivered: deque = field(default_factory=deque)
    stopped_functions: set = field(default_factory=set)
    protocol_errors: int = 0

    # CONTEXT PORT

    def request(self, operation, queue, data=0):
        """One context port request in order; returns (status, response data)."""
        state = self.run[queue]
        if operation == READ_CONTEXT:
            return STATUS_OK, self.contexts[queue]
        if operation == READ_HANDLE:
            return STATUS_OK, self.handles[queue]
        if operation not in (WRITE_CONTEXT, WRITE_RETIRE, WRITE_ISSUE):
            return STATUS_ERROR, 0
        if state == STOPPED:
            return STATUS_STOPPED, 0
        if operation == WRITE_RETIRE and self.count[queue] == 0:
            return STATUS_ERROR, 0
        if operation == WRITE_ISSUE and self.count[queue] >= COUNT_LIMIT:
            return STATUS_BUSY, 0
        if operation == WRITE_ISSUE:
            self.handles[queue] = data & MASK_64
            self.count[queue] += 1
        else:
            self.contexts[queue] = data & MASK_128
        if operation == WRITE_RETIRE:
            self.count[queue] -= 1
        self.settle()
        return STATUS_OK, 0

    # SHADOW QUERIES

    def free_entries(self):
        return self.shadow_depth - len(self.shadow) - self.reserved

    def almost_full(self):
        return len(self.shadow) + self.reserved >= self.shadow_depth - ALMOST_FULL_MARGIN

    def replaying(self, function):
        return function not in self.stopped_functions and any(
            entry.record.function() == function and not entry.restoring for entry in self.shadow)

    def oldest_of_queue(self, queue):
        for index, entry in enumerate(self.shadow):
            if entry.record.queue == queue and not entry.restoring:
                return index
        return None

    def records_of(self, function):
        return [entry.record for entry in self.shadow if entry.record.function() == function and not entry.restoring]

    # DELIVERY

    def deliver(self, record):
        assert self.count[record.queue] < COUNT_LIMIT
        self.count[record.queue] += 1
        self.delivered.append(record)

    def take_record(self):
        return self.delivered.popleft() if self.delivered else None

    def offer(self, record):
        """A record offered by the top; False while its buffer is full."""
        buffer = self.doorbell_buffer if record.kind == DOORBELL else self.completion_buffer
        if len(buffer) >= BUFFER_DEPTH:
            return False
        buffer.append(record)
        self.settle()
        return True

    def handle_doorbell(self, record):
        """Handles the doorbell at the head of its buffer; False if it must wait."""
        queue = record.queue
        state = self.run[queue]
        below_limit = self.count[queue] < DELIVER_LIMIT
        if state == RUN and not self.replaying(record.function()):
            if below_limit:
                self.deliver(record)
                return True
            return False
        if self.free_entries() > 0:
            self.shadow.append(Entry(record))
            return True
        if state == STOPPED:
            return False

        # full shadow: STOPPING, or RUN while replaying
        oldest = self.oldest_of_queue(queue)
        if not below_limit:
            return False
        if oldest is not None:
            self.deliver(self.shadow.pop(oldest).record)
            self.shadow.append(Entry(record))
        else:
            self.deliver(record)
        return True

    def handle_completion(self, record):
        queue = record.queue
        if self.count[queue] == 0:
            self.protocol_errors = min(self.protocol_errors + 1, PROTOCOL_ERRORS_MAX)
            return
        self.count[queue] -= 1
        if self.run[queue] == RUN and not self.replaying(record.function()):
            self.deliver(record)
            return
        if self.free_entries() > 0:
            self.shadow.append(Entry(record))
            return
        oldest = self.oldest_of_queue(queue)
        if oldest is not None:
            self.deliver(self.shadow.pop(oldest).record)
            self.shadow.append(Entry(record))
        else:
            self.deliver(record)

    def replay_step(self):
        """Delivers the oldest replayable record of each kind; True if any moved."""
        moved = False
        for kind in (DOORBELL, COMPLETION):
            for index, entry in enumerate(self.shadow):
                if entry.record.kind != kind or entry.restoring:
                    continue
                if not self.replaying(entry.record.function()):
                    continue
                if self.run[entry.record.queue] == RUN and self.count[entry.record.queue] < DELIVER_LIMIT:
                    self.shadow.pop(index)
                    self.deliver(entry.record)
                    moved = True
                break
        return moved

    def settle(self):
        """Runs buffers, replay and quiesce until nothing changes."""
        while True:
            moved = False
            while self.completion_buffer:
                self.handle_completion(self.completion_buffer.popleft())
                moved = True
            if self.doorbell_buffer and self.handle_doorbell(self.doorbell_buffer[0]):
                self.doorbell_buffer.popleft()
                moved = True
            if self.replay_step():
                moved = True
            for queue in range(LOCAL_QUEUES):
                if self.run[queue] == STOPPING and self.count[queue] == 0:
                    self.run[queue] = STOPPED
            if not moved:
                return

    # SLICE COMMANDS

    def queues_of(self, function):
        first = QUEUES_PER_SLICE_FUNCTION * function
        return range(first, first + QUEUES_PER_SLICE_FUNCTION)

    def stop(self, function):
        self.stopped_functions.add(function)
        for queue in self.queues_of(function):
            if self.run[queue] == RUN:
                self.run[queue] = STOPPING
        self.settle()

    def quiesced(self, function):
        return all(self.run[queue] == STOPPED for queue in self.queues_of(function))

    def resume(self, function):
        self.stopped_functions.discard(function)
        for queue in self.queues_of(function):
            self.run[queue] = RUN
        for entry in self.shadow:
            if entry.record.function() == function:
                entry.saved = False
        self.settle()

    def save(self, function=None):
        """Records that a SAVE takes, in arrival order, now marked saved."""
        records = []
        for entry in self.shadow:
            if entry.restoring:
                continue
            if function is None or entry.record.function() == function:
                entry.saved = True
                records.append(entry.record)
        return records

    def discard_refused(self, function):
        unsaved = any(entry.record.function() == function and not entry.saved for entry in self.shadow)
        waiting = any(record.function() == function for record in self.doorbell_buffer)
        return unsaved or waiting

    def discard(self, function):
        self.shadow = [entry for entry in self.shadow
                       if not (entry.record.function() == function and entry.saved)]
        self.settle()

    def reserve(self, count):
        if self.free_entries() < count:
            return False
        self.reserved += count
        return True

    def restore_record(self, record):
        assert self.reserved > 0
        self.reserved -= 1
        self.shadow.append(Entry(record, from_image=True, restoring=True))

    def restore_end(self):
        for entry in self.shadow:
            entry.restoring = False
        self.reserved = 0
        self.settle()

    def release(self):
        self.shadow = [entry for entry in self.shadow if not entry.restoring]
        self.reserved = 0
        self.settle()

    def restore_queue(self, queue, context, handle):
        self.contexts[queue] = context & MASK_128
        self.handles[queue] = handle & MASK_64
        self.run[queue] = STOPPED
        self.count[queue] = 0


# DEVICE

class CommandError(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


@dataclass
class Device:
    shadow_depth: int = SHADOW_DEPTH
    slices: list = field(default_factory=list)
    function_state: list = field(default_factory=lambda: [FUNCTION_IDLE] * FUNCTIONS)
    msix: list = field(default_factory=lambda: [0] * MSIX_VECTORS)

    def __post_init__(self):
        if not self.slices:
            self.slices = [Slice(shadow_depth=self.shadow_depth) for _ in range(SLICES)]

    # ROUTING

    @staticmethod
    def locate(queue):
        return queue % SLICES, queue // SLICES

    def doorbell(self, queue, data):
        slice_index, local = self.locate(queue)
        return self.slices[slice_index].offer(Record(local, DOORBELL, data))

    def completion(self, queue, data):
        slice_index, local = self.locate(queue)
        return self.slices[slice_index].offer(Record(local, COMPLETION, data))

    def request(self, operation, queue, data=0):
        slice_index, local = self.locate(queue)
        return self.slices[slice_index].request(operation, local, data)

    # COMMANDS

    def command(self, code, function=0, image=None, crcs=None):
        """Runs one command; returns (error code, image beats or None)."""
        try:
            handler = {
                CMD_STOP: self._stop,
                CMD_SAVE: self._save,
                CMD_DISCARD: self._discard,
                CMD_RESUME: self._resume,
                CMD_RESTORE: self._restore,
                CMD_DEVICE_SAVE: self._device_save,
                CMD_DEVICE_RESTORE: self._device_restore,
            }[code]
        except KeyError:
            return ERROR_BAD_STATE, None
        try:
            return ERROR_NONE, handler(function, image, crcs)
        except CommandError as error:
            return error.code, None

    def _require(self, condition):
        if not condition:
            raise CommandError(ERROR_BAD_STATE)

    def _update_stopping(self, function):
        if self.function_state[function] == FUNCTION_STOPPING:
            if all(slice_.quiesced(function) for slice_ in self.slices):
                self.function_state[function] = FUNCTION_STOPPED

    def poll(self):
        """Lets every STOP that can end, end."""
        for slice_ in self.slices:
            slice_.settle()
        for function in range(FUNCTIONS):
            self._update_stopping(function)

    def _stop(self, function, image, crcs):
        self._require(self.function_state[function] == FUNCTION_IDLE)
        self.function_state[function] = FUNCTION_STOPPING
        for slice_ in self.slices:
            slice_.stop(function)
        self._update_stopping(function)

    def _save(self, function, image, crcs):
        self._require(self.function_state[function] in (FUNCTION_STOPPED, FUNCTION_SAVED))
        beats = self.function_image(function)
        self.function_state[function] = FUNCTION_SAVED
        return beats

    def _discard(self, function, image, crcs):
        self._require(self.function_state[function] == FUNCTION_SAVED)
        if any(slice_.discard_refused(function) for slice_ in self.slices):
            raise CommandError(ERROR_RECORD_AFTER_SAVE)
        for slice_ in self.slices:
            slice_.discard(function)
        self.function_state[function] = FUNCTION_STOPPED

    def _resume(self, function, image, crcs):
        self._require(self.function_state[function] in (FUNCTION_STOPPED, FUNCTION_SAVED))
        self.function_state[function] = FUNCTION_IDLE
        for slice_ in self.slices:
            slice_.resume(function)

    def _device_save(self, function, image, crcs):
        self._require(all(state in (FUNCTION_STOPPED, FUNCTION_SAVED) for state in self.function_state))
        beats = self.device_image()
        self.function_state = [FUNCTION_SAVED] * FUNCTIONS
        return beats

    # FUNCTION IMAGE

    def function_image(self, function):
        records = [slice_.save(function) for slice_ in self.slices]
        counts = [len(slice_records) for slice_records in records]
        beats = [header_beat(IMAGE_KIND_FUNCTION, function, self.shadow_depth, counts,
                             function_image_beats(counts))]
        for slice_records in records:
            beats.extend(record_beats(slice_records))
        queues = list(self.slices[0].queues_of(function))
        for slice_ in self.slices:
            beats.append(pack_fields([slice_.contexts[queue] for queue in queues], 128))
        for slice_ in self.slices:
            handles = pack_fields([slice_.handles[queue] for queue in queues], 64)
            states = pack_fields([state_byte(slice_.run[queue], slice_.count[queue]) for queue in queues], 8)
            beats.append(handles | (states << 256))
        beats.append(pack_fields(self.msix[4 * function:4 * function + 4], 128))
        return beats

    def _check_crcs(self, image, crcs):
        if crcs is None:
            crcs = [beat_crc(beat) for beat in image]
        for beat, crc in zip(image, crcs):
            if beat_crc(beat) != crc:
                return False
        return len(crcs) == len(image)

    def _restore(self, function, image, crcs):
        self._require(self.function_state[function] == FUNCTION_STOPPED)
        if not image:
            raise CommandError(ERROR_HEADER)

        # every check comes before the first write
        if not self._check_crcs(image, crcs):
            raise CommandError(ERROR_CRC)
        header = parse_header(image[0])
        counts = header["record_counts"]
        if not header_valid(header, IMAGE_KIND_FUNCTION, len(image)):
            raise CommandError(ERROR_HEADER)
        if any(slice_.free_entries() < count for slice_, count in zip(self.slices, counts)):
            raise CommandError(ERROR_NO_ROOM)

        # writes
        position = 1
        for slice_, count in zip(self.slices, counts):
            beat_count = record_beat_count(count)
            slice_.reserve(count)
            for record in unpack_record_beats(image[position:position + beat_count], count):
                slice_.restore_record(Record(record.queue % QUEUES_PER_SLICE_FUNCTION
                                             + QUEUES_PER_SLICE_FUNCTION * function, record.kind, record.data))
            position += beat_count
        queues = list(self.slices[0].queues_of(function))
        for slice_index, slice_ in enumerate(self.slices):
            contexts = unpack_fields(image[position + slice_index], 128, 4)
            handles = unpack_fields(image[position + SLICES + slice_index], 64, 4)
            for offset, queue in enumerate(queues):
                slice_.restore_queue(queue, contexts[offset], handles[offset])
        vectors = unpack_fields(image[position + 2 * SLICES], 128, 4)
        self.msix[4 * function:4 * function + 4] = vectors
        for slice_ in self.slices:
            slice_.restore_end()

    # DEVICE IMAGE

    def slice_body(self, slice_):
        beats = []
        for group in range(LOCAL_QUEUES // 8):
            first = 8 * group
            beats.append(pack_fields(slice_.contexts[first:first + 4], 128))
            beats.append(pack_fields(slice_.contexts[first + 4:first + 8], 128))
            beats.append(pack_fields(slice_.handles[first:first + 8], 64))
        for block in range(4):
            first = 64 * block
            beats.append(pack_fields([state_byte(slice_.run[queue], slice_.count[queue])
                                      for queue in range(first, first + 64)], 8))
        return beats

    def device_image(self):
        records = [slice_.save() for slice_ in self.slices]
        counts = [len(slice_records) for slice_records in records]
        beats = [header_beat(IMAGE_KIND_DEVICE, 0, self.shadow_depth, counts, device_image_beats(counts))]
        for slice_records in records:
            beats.extend(record_beats(slice_records))
        sources = {index: iter(self.slice_body(slice_)) for index, slice_ in enumerate(self.slices)}
        sources["msix"] = iter(pack_fields(self.msix[4 * beat:4 * beat + 4], 128) for beat in range(MSIX_BEATS))
        for source in device_body_schedule():
            beats.append(next(sources[source]))
        return beats

    def _device_restore(self, function, image, crcs):
        self._require(all(state == FUNCTION_STOPPED for state in self.function_state))
        self._require(all(not slice_.shadow and slice_.reserved == 0 for slice_ in self.slices))
        if crcs is None:
            crcs = [beat_crc(beat) for beat in image]

        # the image is written as it arrives, so a bad beat stops it part way
        def fail(code):
            for slice_ in self.slices:
                slice_.release()
            raise CommandError(code)

        if not image or beat_crc(image[0]) != crcs[0]:
            fail(ERROR_CRC)
        header = parse_header(image[0])
        counts = header["record_counts"]
        if not header_valid(header, IMAGE_KIND_DEVICE, len(image)):
            fail(ERROR_HEADER)
        if not all(slice_.reserve(count) for slice_, count in zip(self.slices, counts)):
            fail(ERROR_NO_ROOM)

        position = 1
        for slice_, count in zip(self.slices, counts):
            beat_count = record_beat_count(count)
            for offset in range(beat_count):
                if beat_crc(image[position + offset]) != crcs[position + offset]:
                    fail(ERROR_CRC)
            for record in unpack_record_beats(image[position:position + beat_count], count):
                slice_.restore_record(record)
            position += beat_count

        taken = {index: 0 for index in range(SLICES)}
        msix_taken = 0
        for source in device_body_schedule():
            beat = image[position]
            if beat_crc(beat) != crcs[position]:
                fail(ERROR_CRC)
            if source == "msix":
                self.msix[4 * msix_taken:4 * msix_taken + 4] = unpack_fields(beat, 128, 4)
                msix_taken += 1
            else:
                self._restore_body_beat(self.slices[source], taken[source], beat)
                taken[source] += 1
            position += 1
        for slice_ in self.slices:
            slice_.restore_end()

    @staticmethod
    def _restore_body_beat(slice_, index, beat):
        if index >= 96:
            first = 64 * (index - 96)
            for queue in range(first, first + 64):
                slice_.run[queue] = STOPPED
                slice_.count[queue] = 0
            return
        group, part = divmod(index, 3)
        first = 8 * group
        if part == 2:
            slice_.handles[first:first + 8] = unpack_fields(beat, 64, 8)
        else:
            start = first + 4 * part
            slice_.contexts[start:start + 4] = unpack_fields(beat, 128, 4)
