#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from zcp_ref import (CaseBuilder, Packet, FORMAT_PAYLOAD, PAGE_BYTES, PT_BASE, PT_BASE_0, PT_BASE_1, PT_LENGTH,
                     PT_LENGTH_DEFAULT, REG_XLATE_INVALIDATE, STREAM_REGISTER_BASE, standard_setup,
                     virtual_address)

# BENCH EXTENSIONS
FLAG_TEST_MODE = 32            # test_mode is checked during the first power-on reset
KNOB_WRITE_STALL = 10          # AW and W ready held low for this many clk_h cycles
OP_CAPACITY = 10               # write stall that counts the ingress beats taken during it
OP_EVENT_FENCE = 11            # events and a host page of the traffic before a PCIe reset expire

# A 1,536-byte packet and 3,840-byte packets on 96-byte lines, see doc/interface.rst
INGRESS_CAPACITY_BEATS = 182

PT_BASE_SHORT = 0x0000_00C0_0000_0000


def empty_packet(stream, block, packet_id):
    return Packet(stream, FORMAT_PAYLOAD, block, packet_id, b"")


def case_corners():
    case = CaseBuilder("corners", 71)
    case.flags = FLAG_TEST_MODE
    case.watchdog_cycles = 200000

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
        # Stream 1's IDs take a high word above the line-gap frames' 0x77, so that they are newer.
        number = block + (0x78 << 32 if stream == 1 else 0)
        frame = case.frame_packets(stream, number, 8, 1024, extended=stream == 1)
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
    case.quiet()

    pcie_reset_sweep(case)
    ingress_capacity(case)
    return case


def event_fence(case, page_address=0):
    case.emit(OP_EVENT_FENCE, 0, (page_address << 64) | len(case.events.entries))


def pcie_reset_sweep(case):
    # Every packet of the sweep has six one-word bursts, and each round uses
    # packets 16 apart, so that the packet cut by the reset has a page that
    # nothing writes later.
    rounds = ([(False, "beat", j) for j in range(1, 13)] + [(False, "after", k) for k in range(81)]
              + [(True, "beat", j) for j in range(1, 13)] + [(True, "after", k) for k in range(71)]
              + [(False, "stalled", k) for k in (80, 120, 160)])

    # The buffer starts at page 0x4000, clear of the two-page frames near page
    # 0x1000 of the same table, because pt.hex keeps only the last mapping of
    # an entry and the earlier frames would be placed through this one.
    lines = dict(width=8, height=96 * len(rounds), bytes_per_pixel=4, stride=64, payload_size=192,
                 packet_count=16 * len(rounds), buffer_base=0x0400_0000, chunk_base=0x0500_0000)
    case.map_frame(0, PT_BASE_0, **lines)
    case.write_registers(case.configure_stream(0, **lines))
    geometry = case.registers.streams[0]

    for number, (bad, phase, offset) in enumerate(rounds):
        block = 0x7000 + number
        case.send(case.payload_packet(0, block, 16 * number + 1, 192))
        case.quiet(40)
        settled = {address: list(expectation.writes) for address, expectation in case.image.bytes.items()}

        packet = case.payload_packet(0, block, 16 * number + 2, 192, bad=bad)
        first = virtual_address(192 * (16 * number + 1), geometry, lines["buffer_base"], lines["chunk_base"])
        last = virtual_address(192 * (16 * number + 2) - 1, geometry, lines["buffer_base"], lines["chunk_base"])
        assert first // PAGE_BYTES == last // PAGE_BYTES
        page = case.page_tables.lookup(geometry, first // PAGE_BYTES)
        beats = packet.beats()
        raised = len(case.events.entries)

        if phase == "stalled":
            case.knob(KNOB_WRITE_STALL, 200)
        if phase == "beat":
            case.emit_beats(beats[:offset])
        else:
            case.emit_beats(beats)
            if offset:
                case.idle(offset)
        case.receive(packet)
        for entry in case.events.entries[raised:]:
            entry.minimum = 0
        case.reset("pcie", cycles=64, wait_for_miss=False)
        if phase == "beat":
            case.emit_beats(beats[offset:])
        case.wait_reset(settle=0)
        event_fence(case, page)
        if phase == "stalled":
            case.knob(KNOB_WRITE_STALL, 0)
        case.idle(48)
        for address, writes in settled.items():
            case.image.bytes[address].writes = writes


def capacity_probe(case, stall_cycles, beats):
    case.emit(OP_CAPACITY, 0, (beats << 32) | stall_cycles)


def ingress_capacity(case):
    ladder = dict(width=16, height=2048, bytes_per_pixel=4, stride=128, payload_size=1024,
                  packet_count=128, buffer_base=0x00C0_0000, chunk_base=0x00D0_0000)
    case.map_frame(0, PT_BASE_0, **ladder)
    case.write_registers(case.configure_stream(0, **ladder))
    block = 0x6600

    # SLOTS RETURNED BY LANE 1
    # A packet with the bad flag in lane 1, whose page-table read the host
    # holds back, gives every slot it took back to staging unused. Lane 0 and
    # the write master hold the slots below it, so that lane 1 returns each
    # slot number but 15 in one of the rounds. In the first round a write of
    # lane 0 keeps slot 0 busy only until lane 0's next packet has taken slot 1.
    def delayed(packet_id):
        page = (ladder["buffer_base"] + 2048 * (packet_id - 1)) // PAGE_BYTES
        address = PT_BASE_0 + 8 * page
        case.preload_page_table(address, case.page_tables.words[address], delay=600)

    def spare_round(index, stalled, held_lines, slot_zero=False):
        first = 1 + 16 * index
        case.send(case.payload_packet(0, block, first, 64))
        case.quiet()
        if slot_zero:
            case.knob(KNOB_WRITE_STALL, 80)
            case.send(case.payload_packet(0, block, first + 1, 64))
            case.idle(100)
            delayed(first + 8)
            case.send(case.payload_packet(0, block, first + 8, 64 * held_lines))
        elif stalled:
            case.knob(KNOB_WRITE_STALL, 1500)
            case.send(case.payload_packet(0, block, first + 1, 384))
            case.idle(200)
            case.send(case.payload_packet(0, block, first + 2, 64 * held_lines))
        else:
            delayed(first + 8)
            case.send(case.payload_packet(0, block, first + 8, 64 * held_lines))
        case.idle(200)
        delayed(first + 12)
        case.send(case.payload_packet(0, block, first + 12, 256, bad=True))
        case.idle(400)
        case.knob(KNOB_WRITE_STALL, 0)
        case.quiet()

    spare_round(0, False, 1, slot_zero=True)
    spare_round(1, False, 1)
    spare_round(2, False, 3)
    spare_round(3, True, 0)
    spare_round(4, True, 3)
    spare_round(5, True, 8)

    # CAPACITY
    full = dict(width=24, height=2560, bytes_per_pixel=4, stride=128, payload_size=3840,
                packet_count=64, buffer_base=0x00E0_0000, chunk_base=0x00F0_0000)
    case.map_frame(0, PT_BASE_0, **full)
    case.write_registers(case.configure_stream(0, **full))
    frame = case.frame_packets(0, 0x6700, 64, 3840)
    case.send(frame[1])
    case.quiet()
    capacity_probe(case, 1500, INGRESS_CAPACITY_BEATS)
    case.send(case.payload_packet(0, 0x6700, 2, 1536))
    case.send_all(frame[3:13])
    case.quiet()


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
