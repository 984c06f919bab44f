#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from zcp_ref import (CaseBuilder, Packet, FORMAT_PAYLOAD, PAGE_BYTES, PT_BASE, PT_BASE_0, PT_BASE_1, PT_LENGTH,
                     PT_LENGTH_DEFAULT, REG_XLATE_INVALIDATE, STREAM_REGISTER_BASE, standard_setup)

# BENCH EXTENSIONS
FLAG_TEST_MODE = 32            # test_mode is checked during the first power-on reset
KNOB_WRITE_STALL = 10          # AW and W ready held low for this many clk_h cycles

PT_BASE_SHORT = 0x0000_00C0_0000_0000


def empty_packet(stream, block, packet_id):
    return Packet(stream, FORMAT_PAYLOAD, block, packet_id, b"")


def case_corners():
    case = CaseBuilder("corners", 71)
    case.flags = FLAG_TEST_MODE
    case.watchdog_cycles = 120000

    lanes = dict(width=256, height=16, bytes_per_pixel=4, stride=1024, payload_size=256,
                 packet_count=16, buffer_base=0x0010_0000, chunk_base=0x0020_0000)
    gap = dict(width=1000, height=12, bytes_per_pixel=1, stride=1016, payload_size=256,
               packet_count=47, buffer_base=0x0300_0000, chunk_base=0x0310_0000)
    case.map_frame(0, PT_BASE_0, **lanes)
    case.map_frame(1, PT_BASE_1, **gap)
    standard_setup(case, [
        case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **lanes),
        case.configure_stream(1, pt_base=PT_BASE_1, pt_length=PT_LENGTH_DEFAULT, **gap)])

    # EMPTY AND ONE-BEAT PACKETS ON EACH LANE
    # Lane 0 takes a packet that finds the port quiet, and lane 1 one that
    # follows another at once. Packet 2 carries no payload, then comes again
    # as a duplicate, and packet 5 is one beat with the bad flag.
    frame = case.frame_packets(0, 0x6000, 16, 256)
    case.send_all(frame[:2])
    case.quiet()
    case.send(empty_packet(0, 0x6000, 2))
    case.quiet()
    case.send(frame[3])
    case.send(empty_packet(0, 0x6000, 2))
    case.quiet()
    case.send(frame[4])
    case.send(case.payload_packet(0, 0x6000, 5, 8, version=5, bad=True))
    case.quiet()
    case.send_all(frame[5:])
    case.quiet()

    # LINE GAP WITH STRIDE BIT 3
    case.send_all(case.frame_packets(1, 0x0000_0077_0000_6100, 47, 256, extended=True, last_size=224))
    case.quiet()

    # EVEN PAGE-TABLE LENGTH
    # The image fills pages 0xC to 0xF and the chunk region starts at page
    # 0x10, the first beyond the table, so packet 5 faults and entry 0x10 is
    # never read.
    short = dict(width=1024, height=4, bytes_per_pixel=1, stride=4096, payload_size=1024,
                 packet_count=5, buffer_base=0x0000_C000, chunk_base=0x0001_0000)
    case.map_frame(0, PT_BASE_SHORT, **short)
    case.write_registers(case.configure_stream(0, pt_base=PT_BASE_SHORT, pt_length=0x10, **short))
    case.send_all(case.frame_packets(0, 0x6200, 5, 1024))
    case.quiet()

    # INVALIDATION OF THE STREAM THAT READ LAST
    # Stream 0 made the last page-table reads, and its invalidation must leave
    # stream 1's pages of the line-gap frame in place, so its next frame reads
    # no entry.
    case.write_registers([(REG_XLATE_INVALIDATE, 1)])
    case.send_all(case.frame_packets(1, 0x0000_0077_0000_6101, 47, 256, extended=True, last_size=224))
    case.quiet()

    # READ-AHEAD MARKS IN BOTH WAYS
    # Each frame covers two pages and ends in the page read ahead, so the page
    # after it is read only by the read-ahead at that page's first use, and a
    # lost read-ahead mark shows as a missing read. Stream 0 takes way 0 of
    # sets 0x06, 0x07, 0x85 and 0x86, which puts stream 1's pages of those sets
    # in way 1, once before and once after an invalidation of stream 1. Then
    # stream 0 reads page 0x10EF ahead, and stream 1 misses page 0x2084, whose
    # next page is cached, before page 0x10EF is first used.
    two_pages = dict(width=1024, height=8, bytes_per_pixel=1, stride=1024, payload_size=1024,
                     packet_count=8, chunk_base=0x0700_0000)
    block = 0x6210

    def two_page_frame(stream, page):
        nonlocal block
        case.write_registers(case.configure_stream(stream, **two_pages, buffer_base=page * PAGE_BYTES))
        frame = case.frame_packets(stream, block, 8, 1024, extended=stream == 1)
        block += 1
        return frame

    for page in (0x1085, 0x1006, 0x10EE):
        case.map_frame(0, PT_BASE_0, **two_pages, buffer_base=page * PAGE_BYTES)
    for page in (0x2084, 0x2006):
        case.map_frame(1, PT_BASE_1, **two_pages, buffer_base=page * PAGE_BYTES)
    case.write_registers([(STREAM_REGISTER_BASE[0] + PT_BASE, PT_BASE_0),
                          (STREAM_REGISTER_BASE[0] + PT_LENGTH, PT_LENGTH_DEFAULT)])
    for page in (0x1085, 0x1006):
        case.send_all(two_page_frame(0, page))
        case.quiet()
    for repeat in range(2):
        for page in (0x2085, 0x2006):
            case.send_all(two_page_frame(1, page))
            case.quiet()
        if repeat == 0:
            case.write_registers([(REG_XLATE_INVALIDATE, 2)])
    last_read_ahead = two_page_frame(0, 0x10EE)
    case.send_all(last_read_ahead[:5])
    case.quiet()
    case.send_all(two_page_frame(1, 0x2084))
    case.quiet()
    case.send_all(last_read_ahead[5:])
    case.quiet()

    # READ-AHEAD ANSWERED AFTER AN INVALIDATION
    # The read-ahead of page 0x5001 is held by the host past the invalidation
    # and the page is then moved. Packet 3 comes only after the old answer.
    lone = dict(width=4096, height=2, bytes_per_pixel=1, stride=4096, payload_size=2048,
                packet_count=4, buffer_base=0x0500_0000, chunk_base=0x0600_0000)
    pages = case.physical.take(3)
    case.preload_page_table(PT_BASE_1 + 8 * 0x5000, (pages[0] << 12) | 1)
    case.preload_page_table(PT_BASE_1 + 8 * 0x5001, (pages[1] << 12) | 1, delay=500)
    case.map_region(1, 0x0600_0000, PAGE_BYTES, PT_BASE_1)
    case.write_registers(case.configure_stream(1, **lone))
    frame_lone = case.frame_packets(1, 0x6300, 4, 2048)
    case.send_all(frame_lone[:3])
    case.write_registers([(REG_XLATE_INVALIDATE, 2)])
    case.pt_write(PT_BASE_1 + 8 * 0x5001, (pages[2] << 12) | 1)
    case.quiet()
    case.send_all(frame_lone[3:])
    case.quiet()

    # EVERY STAGING SLOT IN USE
    # Writes stall while short bursts fill the slots, so that a lane asks for
    # a slot when none is free.
    narrow = dict(width=8, height=512, bytes_per_pixel=4, stride=64, payload_size=1024,
                  packet_count=16, buffer_base=0x0080_0000, chunk_base=0x0090_0000)
    case.map_frame(0, PT_BASE_0, **narrow)
    case.write_registers(case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **narrow))
    frame_narrow = case.frame_packets(0, 0x6400, 16, 1024)
    case.send_all(frame_narrow[:3])
    case.quiet()
    case.knob(KNOB_WRITE_STALL, 1500)
    case.send_all(frame_narrow[3:])
    case.quiet()

    # PACKET CUT BY A PCIE RESET
    # Lane 0 is reset after 20 beats of packet 2 and sinks the rest, which
    # follow the release at once. The lane takes the last of them in the cycle
    # in which packet 1 of the next frame is dispatched to it, and that packet
    # must still be placed.
    cut = dict(width=1024, height=16, bytes_per_pixel=1, stride=1024, payload_size=4096,
               packet_count=4, buffer_base=0x00A0_0000, chunk_base=0x00B0_0000)
    case.map_frame(0, PT_BASE_0, **cut)
    case.write_registers(case.configure_stream(0, pt_base=PT_BASE_0, pt_length=PT_LENGTH_DEFAULT, **cut))
    frame_cut = case.frame_packets(0, 0x6500, 4, 4096)
    case.send_all(frame_cut[:2])
    case.quiet()

    # Every earlier write has its B response before the reset, so those bytes
    # keep their final values, which the model's reset would drop.
    settled = {address: list(expectation.writes) for address, expectation in case.image.bytes.items()}
    packet = case.payload_packet(0, 0x6500, 2, 4096)
    beats = packet.beats()
    case.emit_beats(beats[:20])
    case.receive(packet)
    case.reset("pcie", cycles=16, wait_for_miss=False)
    case.wait_reset(settle=0)
    for address, writes in settled.items():
        case.image.bytes[address].writes = writes

    case.emit_beats(beats[20:])
    frame_next = case.frame_packets(0, 0x6501, 4, 4096)
    case.send_all(frame_next[1:] + frame_next[:1])
    return case


def write(directory):
    case = case_corners()
    case.write_case(directory)
    for name in ("cfg", "stim", "mem", "evt", "pt", "burst", "ar"):
        path = os.path.join(directory, name + ".hex")
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if not line.startswith("//")]
        with open(path, "w") as handle:
            handle.write("// generated by python3 tests/cases/corners.py\n")
            handle.write("".join(line + "\n" for line in lines))
    print(f"corners: {len(case.stimulus)} stimulus lines, {len(case.image.bytes)} bytes, "
          f"{len(case.events.entries)} events")


if __name__ == "__main__":
    write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "corners"))
