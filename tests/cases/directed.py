#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from zcp_ref import (BUFFER_BASE, CHUNK_BASE, FORMAT_LEADER, FORMAT_PAYLOAD, FORMAT_TRAILER, KNOB_AR_READY,
                     KNOB_READ_LATENCY, PAGE_BYTES, PT_BASE_0, PT_BASE_1, PT_LENGTH_DEFAULT, STREAM_REGISTER_BASE,
                     CaseBuilder, Packet, payload_bytes, standard_setup)

FILES = ("cfg", "stim", "mem", "evt", "pt", "burst", "ar")


def set_bases(case, stream, buffer_base, chunk_base):
    base = STREAM_REGISTER_BASE[stream]
    case.write_registers([(base + BUFFER_BASE, buffer_base), (base + CHUNK_BASE, chunk_base)])


def settled_writes(case):
    return {address: list(expectation.writes) for address, expectation in case.image.bytes.items()}


def restore_writes(case, settled):
    for address, writes in settled.items():
        case.image.bytes[address].writes = writes


def case_bind_wait():
    case = CaseBuilder("bind_wait", 81)
    case.watchdog_cycles = 60000
    geometry = dict(width=64, height=4, bytes_per_pixel=1, stride=64, payload_size=64, packet_count=4,
                    buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    rounds = [8] + list(range(2, 14)) * 2
    case.map_region(0, geometry["buffer_base"], 256 * len(rounds), PT_BASE_0)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry)],
                   enable=1)

    # DROPS AHEAD OF A NEW FRAME
    # Leaders of the disabled stream 1 fill the event queue just before the
    # leader of stream 0, and the frame's packets follow with no gap. Each
    # round has a buffer and a block of its own.
    for number, drops in enumerate(rounds):
        set_bases(case, 0, geometry["buffer_base"] + 256 * number, geometry["chunk_base"])
        case.quiet(100)
        for index in range(drops):
            case.send(Packet(1, FORMAT_LEADER, 0x960 + index, 0))
        case.send_all(case.frame_packets(0, 0x46 + number, 4, 64))
        case.quiet(100)
    return case


def case_late_block():
    case = CaseBuilder("late_block", 82)
    case.watchdog_cycles = 60000
    geometry = dict(width=64, height=2, bytes_per_pixel=1, stride=64, payload_size=64, packet_count=2,
                    buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    buffers = iter(range(0x0010_0000, 0x0010_2000, 0x100))
    case.map_region(0, 0x0010_0000, 0x2000, PT_BASE_0)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry)],
                   enable=1)

    def next_buffer():
        set_bases(case, 0, next(buffers), geometry["chunk_base"])

    # LATE PACKETS OF A COMPLETED AND AN OLDER BLOCK
    next_buffer()
    frame_20 = case.frame_packets(0, 0x20, 2, 64)
    case.send_all(frame_20)
    next_buffer()
    frame_21 = case.frame_packets(0, 0x21, 2, 64)
    case.send_all(frame_21[:2])
    next_buffer()
    frame_22 = case.frame_packets(0, 0x22, 2, 64)
    case.send(frame_22[0])
    case.send(frame_20[1])
    case.send(case.payload_packet(0, 0x1F, 2, 64))
    case.send_all(frame_21[2:])
    case.send_all(frame_22[1:])
    case.quiet()

    # A PCIE RESET FORGETS THE BLOCKS SEEN
    # Every write has its B response before the reset, so the bytes keep the
    # final values that the model's reset would drop.
    settled = settled_writes(case)
    case.reset("pcie", cycles=64, wait_for_miss=False)
    case.wait_reset()
    restore_writes(case, settled)
    next_buffer()
    case.send_all(case.frame_packets(0, 0x20, 2, 64, version=1))
    case.quiet()

    # STANDARD IDS ACROSS THE WRAP
    # 0x8010 is 32,752 ahead of 0x20 and 0xFFFE is 32,750 ahead of 0x8010.
    # 0x8002 lies exactly 32,768 from block 2 and is not newer, 0x8001 is.
    for block in (0x8010, 0xFFFE, 0xFFFF, 0x0001, 0x0002):
        next_buffer()
        case.send_all(case.frame_packets(0, block, 2, 64))
    case.send(case.payload_packet(0, 0xFFFF, 1, 64))
    case.send(case.payload_packet(0, 0xFFF0, 1, 64))
    case.send(case.payload_packet(0, 0x8002, 1, 64))
    next_buffer()
    case.send_all(case.frame_packets(0, 0x8001, 2, 64))
    case.quiet()

    # EXTENDED IDS
    # Block 0x100 is newer than 0x1_0000_0005 in its low 16 bits only, and
    # block 2^63 is newer only as an unsigned number. The last packet's block
    # is newer than every ended block but not than 2^63.
    extended = dict(geometry, buffer_base=0x0030_0000, chunk_base=0x0040_0000)
    case.map_region(1, 0x0030_0000, 0x400, PT_BASE_1)
    standard_setup(case, [case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **extended)])
    case.send_all(case.frame_packets(1, 0x0000_0001_0000_0005, 2, 64, extended=True))
    case.send(case.payload_packet(1, 0x0000_0000_0000_0100, 1, 64, extended=True))
    set_bases(case, 1, 0x0030_0100, extended["chunk_base"])
    case.send_all(case.frame_packets(1, 0x8000_0000_0000_0000, 2, 64, extended=True))
    case.send(case.payload_packet(1, 0x0000_0001_0000_0006, 1, 64, extended=True))
    return case


def case_short_extended():
    case = CaseBuilder("short_extended", 83)
    case.watchdog_cycles = 40000
    geometry = dict(width=64, height=2, bytes_per_pixel=1, stride=64, payload_size=64, packet_count=2,
                    buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    case.map_frame(0, PT_BASE_0, **geometry)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry)],
                   enable=1)

    # HEADERS THAT END BEFORE BYTE 20
    # The bytes cut off still show beyond tkeep, so byte 19 of the second
    # leader reads 0x5c.
    case.send(Packet(0, FORMAT_LEADER, 9, 0, extended=True, length=19))
    case.send(Packet(0, FORMAT_LEADER, 0x65, 0x5C, extended=True, length=19))
    case.send(Packet(0, FORMAT_LEADER, 0x66, 0, extended=True, length=16))
    case.quiet()

    # CUT PAYLOAD PACKET OF A LIVE FRAME
    # Its packet ID bytes name packet 2, which must stay missing until the
    # whole packet 2 arrives after the trailer.
    frame = case.frame_packets(0, 0x70, 2, 64, extended=True)
    case.send_all(frame[:2])
    case.send(Packet(0, FORMAT_PAYLOAD, 0x70, 2, payload_bytes(0, 0x70, 2, 64, 1), extended=True, length=19))
    case.send(Packet(0, FORMAT_PAYLOAD, 0x70, 2, payload_bytes(0, 0x70, 2, 64, 2), extended=True, length=17))
    case.send(frame[3])
    case.quiet()
    case.send(frame[2])
    return case


def case_drop_order():
    case = CaseBuilder("drop_order", 84)
    case.watchdog_cycles = 40000
    geometry = dict(width=100, height=4, bytes_per_pixel=1, stride=128, payload_size=100, packet_count=4,
                    buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    case.map_frame(0, PT_BASE_0, **geometry)
    standard_setup(case, [case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **geometry)],
                   enable=1)

    # WRONG IDS WITH THE BAD FLAG
    frame = case.frame_packets(0, 0x30, 4, 100)
    case.send_all(frame[:2])
    case.send(case.payload_packet(0, 0x30, 0, 100, version=1, bad=True))
    case.send(case.payload_packet(0, 0x30, 9, 100, version=1, bad=True))
    case.send(case.payload_packet(0, 0x30, 0x2009, 100, version=1, bad=True))
    case.send(Packet(0, FORMAT_LEADER, 0x30, 3, bad=True))
    case.send(Packet(0, FORMAT_TRAILER, 0x30, 2, bad=True))
    case.send_all(frame[2:])
    return case


def case_reset_read():
    case = CaseBuilder("reset_read", 85)
    case.watchdog_cycles = 120000
    case.knobs[KNOB_READ_LATENCY] = 4
    table = 0x0F00_0000
    geometry = dict(width=200, height=12, bytes_per_pixel=2, stride=512, payload_size=600, packet_count=8,
                    buffer_base=0x0100_0000, chunk_base=0x0200_0000)
    setup = [case.configure_stream(0, pt_base=table, pt_length=0x1010, **geometry)]
    case.map_frame(0, table, **geometry)

    # MAC RESET BEHIND A MISS
    # Packet 1 misses page 0x1000 and reads page 0x1001 ahead. The pin falls
    # 0 to 47 clk cycles after its last beat, so that every step of the two
    # reads meets the reset in some round. Whether the lookup and its reads
    # still happen depends on that timing, so they are optional, and only a
    # read that the model does not predict can fail.
    for delay in range(48):
        standard_setup(case, setup, enable=1)
        first_read = len(case.table_reads.reads)
        case.send_all(case.frame_packets(0, 0x50 + delay, 8, 600, version=delay)[:2])
        if delay:
            case.idle(delay)
        case.reset("mac", cycles=16, wait_for_miss=False)
        case.wait_reset()
        for read in case.table_reads.reads[first_read:]:
            read.minimum = 0
        case.quiet(100)

    # THE SAME UNDER AR BACK-PRESSURE
    # Reads then wait for arready, so the reset also meets reads whose
    # address is formed and reads still waiting for an ID. Their order is free.
    case.knob(KNOB_AR_READY, 30)
    for round_index, delay in enumerate(range(0, 48, 3)):
        standard_setup(case, setup, enable=1)
        first_read = len(case.table_reads.reads)
        case.send_all(case.frame_packets(0, 0x80 + round_index, 8, 600, version=100 + delay)[:2])
        if delay:
            case.idle(delay)
        case.reset("mac", cycles=16, wait_for_miss=False)
        case.wait_reset()
        for read in case.table_reads.reads[first_read:]:
            read.minimum = 0
            read.after = None
        case.quiet(100)
    case.knob(KNOB_AR_READY, 100)

    # A WHOLE FRAME AFTERWARDS
    standard_setup(case, setup, enable=1)
    case.send_all(case.frame_packets(0, 0x90, 8, 600, version=99))
    return case


CASES = {
    "bind_wait": case_bind_wait,
    "late_block": case_late_block,
    "short_extended": case_short_extended,
    "drop_order": case_drop_order,
    "reset_read": case_reset_read,
}


def write(name, directory):
    case = CASES[name]()
    case.write_case(directory)
    for file in FILES:
        path = os.path.join(directory, file + ".hex")
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if not line.startswith("//")]
        with open(path, "w") as handle:
            handle.write("// generated by python3 tests/cases/directed.py\n")
            handle.write("".join(line + "\n" for line in lines))
    print(f"{name}: {len(case.stimulus)} stimulus lines, {len(case.image.bytes)} bytes, "
          f"{len(case.events.entries)} events")


if __name__ == "__main__":
    here = os.path.dirname(os.path.abspath(__file__))
    for name in sys.argv[1:] or list(CASES):
        write(name, os.path.join(here, name))
