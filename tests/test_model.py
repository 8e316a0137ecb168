# Tests of the reference model against the interface rules.

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import qsr_model as qsr  # noqa: E402
from qsr_model import Record  # noqa: E402

VECTORS = ROOT / "tests" / "cases" / "crc_vectors.hex"


def bitwise_crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
    return value ^ 0xFFFFFFFF


def stopped_device(shadow_depth=qsr.SHADOW_DEPTH):
    device = qsr.Device(shadow_depth=shadow_depth)
    for function in range(qsr.FUNCTIONS):
        assert device.command(qsr.CMD_STOP, function)[0] == qsr.ERROR_NONE
    device.poll()
    return device


def fill_shadows(device, per_slice):
    for slice_ in device.slices:
        for index in range(per_slice):
            queue = index % qsr.LOCAL_QUEUES
            slice_.shadow.append(qsr.Entry(Record(queue, index % 2, 0xA000 + index)))


# CRC-32C

def test_crc_check_value():
    assert qsr.crc32c(b"123456789") == 0xE3069283


def test_crc_of_64_zero_bytes():
    assert qsr.crc32c(bytes(64)) == bitwise_crc32c(bytes(64)) == 0x03C8EB67
    assert qsr.beat_crc(0) == 0x03C8EB67


def test_crc_iscsi_vectors():
    # Internet Small Computer Systems Interface (iSCSI), appendix B.4
    assert qsr.crc32c(bytes(32)) == 0x8A9136AA
    assert qsr.crc32c(b"\xff" * 32) == 0x62A8AB43
    assert qsr.crc32c(bytes(range(32))) == 0x46DD794E


def test_beat_byte_order():
    assert qsr.beat_bytes(0x1234) == b"\x34\x12" + bytes(62)
    assert qsr.beat_crc(1 << 511) == qsr.crc32c(bytes(63) + b"\x80")


def test_crc_vector_file_is_current(tmp_path):
    fresh = tmp_path / "crc_vectors.hex"
    subprocess.run([sys.executable, str(ROOT / "model" / "make_crc_vectors.py"), str(fresh)], check=True)
    assert fresh.read_text() == VECTORS.read_text()


def test_crc_vector_file_values():
    lines = [line for line in VECTORS.read_text().splitlines() if line and not line.startswith("//")]
    assert len(lines) >= 8
    for line in lines:
        beat_text, crc_text = line.split("_")
        assert len(beat_text) == 128 and len(crc_text) == 8
        beat = int(beat_text, 16)
        assert int(crc_text, 16) == bitwise_crc32c(beat.to_bytes(64, "little"))


# RECORD PACKING

def test_record_fields():
    record = Record(queue=0xA5, kind=qsr.COMPLETION, data=0xDEADBEEF)
    bits = qsr.pack_record(record)
    assert bits == (1 << 40) | (0xA5 << 32) | 0xDEADBEEF
    assert bits < 1 << 41
    assert qsr.unpack_record(bits) == record


def test_record_beats():
    records = [Record(queue, queue % 2, 0x100 + queue) for queue in range(13)]
    beats = qsr.record_beats(records)
    assert len(beats) == 2
    assert (beats[0] >> (41 * 11)) & ((1 << 41) - 1) == qsr.pack_record(records[11])
    assert beats[0] >> (41 * 12) == 0
    assert beats[1] == qsr.pack_record(records[12])
    assert qsr.unpack_record_beats(beats, 13) == records
    assert [qsr.record_beat_count(count) for count in (0, 1, 12, 13, 32, 48)] == [0, 1, 1, 2, 3, 4]


def test_header_fields():
    beat = qsr.header_beat(qsr.IMAGE_KIND_FUNCTION, 37, 32, [1, 2, 3, 4], 14)
    assert beat & 0xFFFFFFFF == 0x51535249
    assert (beat >> 32) & 0xF == 1
    assert (beat >> 40) & 0xFF == 37
    assert (beat >> 48) & 0xFF == 32
    assert [(beat >> shift) & 0xFF for shift in (64, 72, 80, 88)] == [1, 2, 3, 4]
    assert (beat >> 96) & 0xFFFF == 14
    assert qsr.parse_header(beat)["other_bits"] == 0
    assert beat >> 112 == 0


# IMAGE LAYOUT

def test_device_image_473_beats_at_build_depth():
    device = stopped_device()
    fill_shadows(device, 16)
    error, image = device.command(qsr.CMD_DEVICE_SAVE)
    assert error == qsr.ERROR_NONE
    assert len(image) == 473
    header = qsr.parse_header(image[0])
    assert header["beats"] == 473
    assert header["record_counts"] == [16, 16, 16, 16]
    assert header["shadow_depth"] == 16


def test_device_image_lengths():
    assert qsr.device_image_beats([0, 0, 0, 0]) == 465
    assert qsr.device_image_beats([48, 48, 48, 48]) == 481
    assert qsr.function_image_beats([0, 0, 0, 0]) == 10
    assert qsr.function_image_beats([48, 48, 48, 48]) == 26


def test_device_body_schedule():
    schedule = qsr.device_body_schedule()
    assert len(schedule) == 464
    assert schedule[:10] == [0, 1, 2, 3, "msix", 0, 1, 2, 3, "msix"]
    assert schedule[320:324] == [0, 1, 2, 3]
    assert schedule.count("msix") == 64
    assert all(schedule.count(slice_index) == 100 for slice_index in range(4))


def test_device_body_beats():
    device = stopped_device()
    slice_ = device.slices[2]
    slice_.contexts[8:16] = [0x1000 + queue for queue in range(8)]
    slice_.handles[8:16] = [0x2000 + queue for queue in range(8)]
    device.msix[4:8] = [0x3000 + vector for vector in range(4)]
    image = device.command(qsr.CMD_DEVICE_SAVE)[1]

    # group 1 of slice 2 is its beats 3 to 5, in body slots 17, 22 and 27
    body = image[1:]
    assert qsr.unpack_fields(body[5 * 3 + 2], 128, 4) == [0x1000, 0x1001, 0x1002, 0x1003]
    assert qsr.unpack_fields(body[5 * 4 + 2], 128, 4) == [0x1004, 0x1005, 0x1006, 0x1007]
    assert qsr.unpack_fields(body[5 * 5 + 2], 64, 8) == [0x2000 + queue for queue in range(8)]
    assert qsr.unpack_fields(body[5 * 1 + 4], 128, 4) == [0x3000, 0x3001, 0x3002, 0x3003]

    # state beats are the last four of each slice, every queue STOPPED with a zero count
    assert body[-1] == qsr.pack_fields([qsr.state_byte(qsr.STOPPED, 0)] * 64, 8)


def test_function_image_layout():
    device = stopped_device()
    function = 5
    for slice_index, slice_ in enumerate(device.slices):
        for offset in range(4):
            queue = 4 * function + offset
            slice_.contexts[queue] = (slice_index << 8) | offset
            slice_.handles[queue] = 0x100 + offset
    slice_ = device.slices[1]
    for index in range(13):
        slice_.shadow.append(qsr.Entry(Record(4 * function + index % 4, qsr.DOORBELL, index)))
    slice_.shadow.append(qsr.Entry(Record(0, qsr.DOORBELL, 99)))
    image = device.command(qsr.CMD_SAVE, function)[1]
    assert len(image) == 12
    header = qsr.parse_header(image[0])
    assert header["record_counts"] == [0, 13, 0, 0]
    assert header["function"] == function
    assert [record.data for record in qsr.unpack_record_beats(image[1:3], 13)] == list(range(13))
    assert qsr.unpack_fields(image[3 + 1], 128, 4) == [0x100, 0x101, 0x102, 0x103]
    handles_and_states = image[3 + 4 + 2]
    assert qsr.unpack_fields(handles_and_states, 64, 4) == [0x100, 0x101, 0x102, 0x103]
    assert qsr.unpack_fields(handles_and_states >> 256, 8, 4) == [qsr.state_byte(qsr.STOPPED, 0)] * 4
    assert handles_and_states >> 288 == 0


# CONTEXT PORT

def test_port_operations():
    slice_ = qsr.Slice()
    assert slice_.request(qsr.WRITE_CONTEXT, 7, 0x1234) == (qsr.STATUS_OK, 0)
    assert slice_.request(qsr.READ_CONTEXT, 7) == (qsr.STATUS_OK, 0x1234)
    assert slice_.request(qsr.WRITE_ISSUE, 7, 0xABCD) == (qsr.STATUS_OK, 0)
    assert slice_.request(qsr.READ_HANDLE, 7) == (qsr.STATUS_OK, 0xABCD)
    assert slice_.count[7] == 1
    assert slice_.request(5, 7) == (qsr.STATUS_ERROR, 0)
    assert slice_.request(qsr.WRITE_RETIRE, 8, 1) == (qsr.STATUS_ERROR, 0)
    assert slice_.contexts[8] == 0


def test_issue_refused_at_48():
    slice_ = qsr.Slice()
    for _ in range(48):
        assert slice_.request(qsr.WRITE_ISSUE, 3, 1)[0] == qsr.STATUS_OK
    assert slice_.request(qsr.WRITE_ISSUE, 3, 2) == (qsr.STATUS_BUSY, 0)
    assert slice_.count[3] == 48
    assert slice_.handles[3] == 1


def test_doorbells_delivered_only_below_32():
    slice_ = qsr.Slice()
    for index in range(34):
        assert slice_.offer(Record(3, qsr.DOORBELL, index))
    assert len(slice_.delivered) == 32
    assert slice_.count[3] == 32
    assert len(slice_.doorbell_buffer) == 2
    slice_.request(qsr.WRITE_RETIRE, 3, 0)
    assert len(slice_.delivered) == 33
    assert slice_.count[3] == 32


def test_count_never_passes_48():
    slice_ = qsr.Slice()
    for _ in range(16):
        slice_.request(qsr.WRITE_ISSUE, 3, 0)
    for index in range(40):
        slice_.offer(Record(3, qsr.DOORBELL, index))
    for _ in range(60):
        slice_.request(qsr.WRITE_ISSUE, 3, 0)
    assert slice_.count[3] == 48
    assert len(slice_.delivered) == 16


def test_write_to_stopped_queue_dropped():
    slice_ = qsr.Slice()
    slice_.request(qsr.WRITE_CONTEXT, 4, 0x55)
    slice_.stop(1)
    assert slice_.run[4] == qsr.STOPPED
    for operation in (qsr.WRITE_CONTEXT, qsr.WRITE_RETIRE, qsr.WRITE_ISSUE):
        assert slice_.request(operation, 4, 0x66) == (qsr.STATUS_STOPPED, 0)
    assert slice_.request(qsr.READ_CONTEXT, 4) == (qsr.STATUS_OK, 0x55)
    assert slice_.count[4] == 0


def test_completion_with_zero_count_is_protocol_error():
    slice_ = qsr.Slice()
    slice_.offer(Record(9, qsr.COMPLETION, 1))
    assert slice_.protocol_errors == 1
    assert not slice_.delivered


# QUIESCE

def test_delivered_record_holds_stop_until_retired():
    # a doorbell delivered before STOP keeps the queue STOPPING until its retiring write
    slice_ = qsr.Slice()
    slice_.offer(Record(4, qsr.DOORBELL, 1))
    assert slice_.request(qsr.READ_CONTEXT, 4)[0] == qsr.STATUS_OK
    slice_.stop(1)
    assert slice_.run[4] == qsr.STOPPING
    assert slice_.request(qsr.WRITE_RETIRE, 4, 0x77) == (qsr.STATUS_OK, 0)
    assert slice_.run[4] == qsr.STOPPED
    assert slice_.contexts[4] == 0x77


def test_stop_waits_for_open_dma():
    device = qsr.Device()
    device.request(qsr.WRITE_ISSUE, 17, 0x10)
    device.command(qsr.CMD_STOP, 1)
    assert device.function_state[1] == qsr.FUNCTION_STOPPING
    device.poll()
    assert device.function_state[1] == qsr.FUNCTION_STOPPING
    device.completion(17, 0xC0)
    slice_, local = device.slices[1], 4
    assert slice_.shadow[0].record == Record(local, qsr.COMPLETION, 0xC0)
    assert slice_.run[local] == qsr.STOPPED
    device.poll()
    assert device.function_state[1] == qsr.FUNCTION_STOPPED


# SHADOW ORDER

def test_resume_replays_in_arrival_order_before_new_records():
    slice_ = qsr.Slice()
    slice_.stop(1)
    slice_.offer(Record(4, qsr.DOORBELL, 1))
    slice_.offer(Record(5, qsr.DOORBELL, 2))
    slice_.offer(Record(4, qsr.DOORBELL, 3))
    assert [entry.record.data for entry in slice_.shadow] == [1, 2, 3]
    slice_.resume(1)
    assert [record.data for record in slice_.delivered] == [1, 2, 3]
    slice_.offer(Record(4, qsr.DOORBELL, 4))
    assert [record.data for record in slice_.delivered] == [1, 2, 3, 4]


def test_replay_waits_at_delivery_limit_and_new_records_queue_behind():
    slice_ = qsr.Slice(shadow_depth=48)
    slice_.stop(1)
    for index in range(40):
        slice_.offer(Record(4, qsr.DOORBELL, index))
    slice_.resume(1)
    assert len(slice_.delivered) == 32
    assert len(slice_.shadow) == 8

    # a new doorbell joins the shadow behind the replay, even for another queue of the function
    slice_.offer(Record(4, qsr.DOORBELL, 100))
    slice_.offer(Record(5, qsr.DOORBELL, 101))
    assert len(slice_.delivered) == 32
    assert [record.data for record in slice_.delivered][-1] == 31
    for _ in range(9):
        slice_.request(qsr.WRITE_RETIRE, 4, 0)
    assert [record.data for record in slice_.delivered] == list(range(40)) + [100, 101]
    assert not slice_.shadow


def test_full_shadow_ejects_oldest_record_of_same_queue():
    slice_ = qsr.Slice(shadow_depth=16)
    for _ in range(2):
        slice_.request(qsr.WRITE_ISSUE, 4, 0)
    slice_.stop(1)
    for index in range(16):
        slice_.offer(Record(4 + index % 2, qsr.DOORBELL, index))
    assert len(slice_.shadow) == 16
    assert slice_.run[4] == qsr.STOPPING and slice_.run[5] == qsr.STOPPED
    slice_.offer(Record(4, qsr.DOORBELL, 100))
    assert [record.data for record in slice_.delivered] == [0]
    assert slice_.shadow[-1].record.data == 100
    assert [entry.record.data for entry in slice_.shadow if entry.record.queue == 4] == [2, 4, 6, 8, 10, 12, 14, 100]

    # a STOPPED queue never ejects, its doorbell waits
    slice_.offer(Record(5, qsr.DOORBELL, 101))
    assert list(slice_.doorbell_buffer) == [Record(5, qsr.DOORBELL, 101)]


def test_eject_of_doorbell_respects_delivery_limit():
    # found by the protocol model: without the limit, doorbells arriving at a
    # STOPPING queue with a full shadow push its count past 48
    slice_ = qsr.Slice(shadow_depth=16)
    for _ in range(40):
        slice_.request(qsr.WRITE_ISSUE, 4, 0)
    slice_.stop(1)
    for index in range(16):
        slice_.offer(Record(4, qsr.DOORBELL, index))
    for index in range(16, 30):
        slice_.offer(Record(4, qsr.DOORBELL, index))
    assert slice_.count[4] == 40
    assert not slice_.delivered
    assert len(slice_.doorbell_buffer) == 2

    # a completion still ejects, because its DMA leaves the count
    slice_.offer(Record(4, qsr.COMPLETION, 0xC))
    assert [record.data for record in slice_.delivered] == [0]
    assert slice_.count[4] == 40


def test_full_shadow_without_same_queue_delivers_completion():
    slice_ = qsr.Slice(shadow_depth=16)
    slice_.request(qsr.WRITE_ISSUE, 4, 0)
    slice_.stop(1)
    for index in range(16):
        slice_.offer(Record(5, qsr.DOORBELL, index))
    slice_.offer(Record(4, qsr.COMPLETION, 0xC))
    assert list(slice_.delivered) == [Record(4, qsr.COMPLETION, 0xC)]
    assert slice_.count[4] == 1


def test_stopped_doorbell_waits_for_free_entry():
    slice_ = qsr.Slice(shadow_depth=16)
    slice_.stop(1)
    for index in range(18):
        slice_.offer(Record(4, qsr.DOORBELL, index))
    assert len(slice_.shadow) == 16
    assert len(slice_.doorbell_buffer) == 2
    assert not slice_.offer(Record(8, qsr.DOORBELL, 99))
    assert slice_.offer(Record(8, qsr.COMPLETION, 98))
    assert slice_.protocol_errors == 1


def test_almost_full_at_depth_less_8():
    slice_ = qsr.Slice(shadow_depth=32)
    slice_.stop(1)
    for index in range(23):
        slice_.offer(Record(4, qsr.DOORBELL, index))
    assert not slice_.almost_full()
    slice_.offer(Record(4, qsr.DOORBELL, 23))
    assert slice_.almost_full()


# SAVE, DISCARD AND RESTORE

def test_discard_refused_after_record_after_save():
    device = stopped_device()
    device.doorbell(16 * 3, 1)
    device.command(qsr.CMD_SAVE, 3)
    device.doorbell(16 * 3 + 4, 2)
    assert device.command(qsr.CMD_DISCARD, 3)[0] == qsr.ERROR_RECORD_AFTER_SAVE
    image = device.command(qsr.CMD_SAVE, 3)[1]
    assert qsr.parse_header(image[0])["record_counts"] == [2, 0, 0, 0]
    assert device.command(qsr.CMD_DISCARD, 3)[0] == qsr.ERROR_NONE
    assert not device.slices[0].shadow


def test_discard_refused_while_doorbell_waits_in_buffer():
    # found by the protocol model: the waiting doorbell would land after DISCARD
    device = stopped_device(shadow_depth=16)
    for index in range(17):
        device.doorbell(16 * 2, index)
    assert len(device.slices[0].doorbell_buffer) == 1
    device.command(qsr.CMD_SAVE, 2)
    assert device.command(qsr.CMD_DISCARD, 2)[0] == qsr.ERROR_RECORD_AFTER_SAVE


def test_function_migration_round_trip():
    source = stopped_device()
    function = 6
    queue = 16 * function + 5
    source.request(qsr.WRITE_CONTEXT, queue, 0xFEED)
    source.command(qsr.CMD_RESUME, function)
    source.request(qsr.WRITE_CONTEXT, queue, 0xFEED)
    source.request(qsr.WRITE_ISSUE, queue, 0xBEEF)
    source.command(qsr.CMD_STOP, function)
    source.completion(queue, 0xC1)
    source.doorbell(queue, 0xD1)
    source.doorbell(queue, 0xD2)
    source.poll()
    assert source.function_state[function] == qsr.FUNCTION_STOPPED
    error, image = source.command(qsr.CMD_SAVE, function)
    assert error == qsr.ERROR_NONE
    assert source.command(qsr.CMD_DISCARD, function)[0] == qsr.ERROR_NONE

    target = stopped_device()
    assert target.command(qsr.CMD_RESTORE, function, image)[0] == qsr.ERROR_NONE
    slice_index, local = qsr.Device.locate(queue)
    slice_ = target.slices[slice_index]
    assert slice_.contexts[local] == 0xFEED
    assert slice_.handles[local] == 0xBEEF
    assert slice_.run[local] == qsr.STOPPED and slice_.count[local] == 0
    assert all(entry.from_image and not entry.saved for entry in slice_.shadow)
    target.command(qsr.CMD_RESUME, function)
    doorbells = [record.data for record in slice_.delivered if record.kind == qsr.DOORBELL]
    completions = [record.data for record in slice_.delivered if record.kind == qsr.COMPLETION]
    assert doorbells == [0xD1, 0xD2]
    assert completions == [0xC1]


def test_restore_refused_without_room_has_no_effect():
    source = stopped_device(shadow_depth=32)
    for index in range(20):
        source.doorbell(16 * 4, index)
    image = source.command(qsr.CMD_SAVE, 4)[1]
    target = stopped_device(shadow_depth=16)
    before = [list(slice_.contexts) for slice_ in target.slices]
    assert target.command(qsr.CMD_RESTORE, 4, image)[0] == qsr.ERROR_NO_ROOM
    assert [list(slice_.contexts) for slice_ in target.slices] == before
    assert all(not slice_.shadow and slice_.reserved == 0 for slice_ in target.slices)


def test_restore_with_bad_crc_writes_nothing():
    source = stopped_device()
    source.doorbell(16 * 4, 1)
    source.slices[0].contexts[16] = 0x99
    image = source.command(qsr.CMD_SAVE, 4)[1]
    crcs = [qsr.beat_crc(beat) for beat in image]
    crcs[3] ^= 1
    target = stopped_device()
    assert target.command(qsr.CMD_RESTORE, 4, image, crcs)[0] == qsr.ERROR_CRC
    assert target.slices[0].contexts[16] == 0
    assert not target.slices[0].shadow


def test_restore_checks_header():
    source = stopped_device()
    image = source.command(qsr.CMD_SAVE, 4)[1]
    target = stopped_device()
    bad = [image[0] ^ 1] + image[1:]
    assert target.command(qsr.CMD_RESTORE, 4, bad)[0] == qsr.ERROR_HEADER
    assert target.command(qsr.CMD_RESTORE, 4, image[:-1])[0] == qsr.ERROR_HEADER


def test_device_restore_failure_removes_image_records():
    source = stopped_device(shadow_depth=32)
    fill_shadows(source, 20)
    image = source.command(qsr.CMD_DEVICE_SAVE)[1]
    crcs = [qsr.beat_crc(beat) for beat in image]
    crcs[100] ^= 0x10
    target = stopped_device(shadow_depth=32)
    assert target.command(qsr.CMD_DEVICE_RESTORE, 0, image, crcs)[0] == qsr.ERROR_CRC
    assert all(not slice_.shadow and slice_.reserved == 0 for slice_ in target.slices)
    assert all(state == qsr.FUNCTION_STOPPED for state in target.function_state)

    # the retry replays every record exactly once
    assert target.command(qsr.CMD_DEVICE_RESTORE, 0, image)[0] == qsr.ERROR_NONE
    assert [len(slice_.shadow) for slice_ in target.slices] == [20] * 4
    assert target.device_image()[1:] == image[1:]


def test_commands_in_wrong_state():
    device = qsr.Device()
    for code in (qsr.CMD_SAVE, qsr.CMD_DISCARD, qsr.CMD_RESUME, qsr.CMD_RESTORE, qsr.CMD_DEVICE_SAVE,
                 qsr.CMD_DEVICE_RESTORE, 7):
        assert device.command(code, 0)[0] == qsr.ERROR_BAD_STATE
    assert device.function_state[0] == qsr.FUNCTION_IDLE


@pytest.mark.parametrize("depth", [16, 32, 48])
def test_shadow_depth_range(depth):
    device = stopped_device(shadow_depth=depth)
    fill_shadows(device, depth)
    image = device.command(qsr.CMD_DEVICE_SAVE)[1]
    assert len(image) == 465 + 4 * qsr.record_beat_count(depth)
