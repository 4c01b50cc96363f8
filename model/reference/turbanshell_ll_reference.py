#!/usr/bin/env python3

import os
import random
import sys

# FLIT FORMAT

FLIT_BITS = 528
PAYLOAD_BITS = 512
SLOT_BITS = 128
SLOT0_AREA_BITS = 96

CTL_LLCRD = 0
CTL_RETRY_REQ = 1
CTL_RETRY_ACK = 2
CTL_RETRY_FRAME = 3
CTL_INIT_PARAM = 4

FMT_EMPTY = 0
FMT_M2S_REQ = 1
FMT_M2S_RWD = 2
FMT_S2M_NDR = 3
FMT_S2M_DRS = 4
FMT_DATA = 5

INIT_VERSION = 0x01

# RETRY RULES

RETRY_FRAMES = 5
SEQUENCE_SPACE = 256
MAX_UNACKED = 255
MAX_UNACKED_PROTOCOL = 253                 # a new protocol flit needs unacked <= 253 before it
MAX_UNACKED_LLCRD = 254
FIRST_REPLAY_CYCLE = 10                    # lclk cycles from the RETRY.Req at the RX FIFO read data
RETRY_LATENCY_LIMIT = 11
TX_STOP_LEVEL = 16

# Retry pipeline, cycle by cycle, from the RETRY.Req flit at the RX FIFO read data.
LATENCY_TABLE = [
    (0, "RETRY.Req flit at the RX FIFO read data"),
    (1, "RX input register"),
    (2, "CRC lane partials"),
    (3, "CRC fold and compare, flit decode"),
    (4, "request taken, window checked, first RETRY.Frame written"),
    (5, "replay pointer loaded"),
    (6, "retry buffer read"),
    (7, "read data registered, parity checked"),
    (9, "RETRY.Ack written"),
    (10, "first replayed flit written"),
]

# CRC-16

CRC_POLY = 0x1F053
CRC_INIT = 0xFFFF
LANES = 8
LANE_BITS = 64


def crc16_serial(payload):
    """Bit-serial definition: flit bit 0 first, no reflection, no final XOR."""
    crc = CRC_INIT
    for i in range(PAYLOAD_BITS):
        feedback = ((crc >> 15) & 1) ^ ((payload >> i) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY & 0xFFFF
    return crc


def _build_matrix():
    constant = crc16_serial(0)
    columns = [crc16_serial(1 << i) ^ constant for i in range(PAYLOAD_BITS)]
    return constant, columns


CRC_CONSTANT, CRC_COLUMNS = _build_matrix()


def crc16_lane_partial(payload, lane):
    partial = 0
    base = lane * LANE_BITS
    word = (payload >> base) & ((1 << LANE_BITS) - 1)
    for i in range(LANE_BITS):
        if (word >> i) & 1:
            partial ^= CRC_COLUMNS[base + i]
    return partial


def crc16(payload):
    """Two stages as in the RTL: eight 64-bit lane partials, then the fold with the constant."""
    result = CRC_CONSTANT
    for lane in range(LANES):
        result ^= crc16_lane_partial(payload, lane)
    return result


def seal(payload, invert=False):
    crc = crc16(payload)
    if invert:
        crc ^= 0xFFFF
    return payload | (crc << PAYLOAD_BITS)


def crc_good(flit):
    payload = flit & ((1 << PAYLOAD_BITS) - 1)
    return (flit >> PAYLOAD_BITS) == crc16(payload)


# HEADER AND SLOTS

def header(flit_type, ctl=0, ack=0, crd0=0, crd1=0, fmts=(0, 0, 0, 0)):
    value = flit_type & 1
    value |= (ctl & 0x7) << 1
    value |= (ack & 0xFF) << 4
    value |= (crd0 & 0xF) << 12
    value |= (crd1 & 0xF) << 16
    for slot, fmt in enumerate(fmts):
        value |= (fmt & 0x7) << (20 + 3 * slot)
    return value


def parse_header(flit):
    return {
        "type": flit & 1,
        "ctl": (flit >> 1) & 0x7,
        "ack": (flit >> 4) & 0xFF,
        "crd0": (flit >> 12) & 0xF,
        "crd1": (flit >> 16) & 0xF,
        "fmts": tuple((flit >> (20 + 3 * slot)) & 0x7 for slot in range(4)),
    }


def control_flit(ctl, ack=0, crd0=0, crd1=0, field_a=0, field_b=0, invert=False):
    payload = header(1, ctl, ack, crd0, crd1)
    if ctl == CTL_RETRY_REQ:
        payload |= (field_a & 0xFF) << 32
        payload |= (field_b & 0xFF) << 40
    elif ctl == CTL_RETRY_ACK:
        payload |= (field_a & 0xFF) << 32
        payload |= (field_b & 0x1) << 40
    elif ctl == CTL_INIT_PARAM:
        payload |= (field_a & 0xFF) << 32
    return seal(payload, invert)


def protocol_flit(ack, crd0, crd1, fmts, areas):
    """areas: slot-0 area (96 bits) and slots 1 to 3 (128 bits each)."""
    payload = header(0, 0, ack, crd0, crd1, fmts)
    payload |= (areas[0] & ((1 << SLOT0_AREA_BITS) - 1)) << 32
    for slot in range(1, 4):
        payload |= (areas[slot] & ((1 << SLOT_BITS) - 1)) << (SLOT_BITS * slot)
    return seal(payload)


def slot_area(flit, slot):
    if slot == 0:
        return (flit >> 32) & ((1 << SLOT0_AREA_BITS) - 1)
    return (flit >> (SLOT_BITS * slot)) & ((1 << SLOT_BITS) - 1)


# MESSAGE LAYOUTS

def _place(fields):
    value = 0
    for field, low, width in fields:
        value |= (field & ((1 << width) - 1)) << low
    return value


def m2s_req(opcode, snp_type, meta_field, meta_value, tag, addr, ld_id, tc):
    return _place([(opcode, 0, 4), (snp_type, 4, 3), (meta_field, 7, 2), (meta_value, 9, 2),
                   (tag, 11, 16), (addr, 27, 46), (ld_id, 73, 4), (tc, 77, 2)])


def m2s_rwd(opcode, snp_type, meta_field, meta_value, tag, addr, ld_id, tc, poison):
    return m2s_req(opcode, snp_type, meta_field, meta_value, tag, addr, ld_id, tc) | ((poison & 1) << 79)


def s2m_ndr(opcode, meta_field, meta_value, tag, ld_id, dev_load):
    return _place([(opcode, 0, 3), (meta_field, 3, 2), (meta_value, 5, 2), (tag, 7, 16),
                   (ld_id, 23, 4), (dev_load, 27, 2)])


def s2m_drs(opcode, meta_field, meta_value, tag, poison, ld_id, dev_load):
    return _place([(opcode, 0, 3), (meta_field, 3, 2), (meta_value, 5, 2), (tag, 7, 16),
                   (poison, 23, 1), (ld_id, 24, 4), (dev_load, 28, 2)])


def data_chunks(data):
    return [(data >> (128 * k)) & ((1 << 128) - 1) for k in range(4)]


# RETRY WINDOW AND SEQUENCES

def retry_window(wr_ptr, oldest, eseq):
    """Return (in_window, empty, replay_count) for a received RETRY.Req."""
    outstanding = (wr_ptr - oldest) % SEQUENCE_SPACE
    distance = (eseq - oldest) % SEQUENCE_SPACE
    if distance > outstanding:
        return False, False, 0
    return True, distance == outstanding, outstanding - distance


def ack_sequence(buffer, wr_ptr, oldest, eseq):
    """Flits sent for a RETRY.Req: frames, RETRY.Ack, then the stored words in order."""
    in_window, empty, count = retry_window(wr_ptr, oldest, eseq)
    if not in_window:
        return []
    flits = [control_flit(CTL_RETRY_FRAME)] * RETRY_FRAMES
    flits.append(control_flit(CTL_RETRY_ACK, field_a=eseq, field_b=int(empty)))
    for k in range(count):
        flits.append(buffer[(eseq + k) % SEQUENCE_SPACE])
    return flits


def req_sequence(eseq, retry_count):
    return [control_flit(CTL_RETRY_FRAME)] * RETRY_FRAMES + [control_flit(CTL_RETRY_REQ, field_a=eseq, field_b=retry_count)]


def byte_parity(flit):
    parity = 0
    for i in range(FLIT_BITS // 8):
        byte = (flit >> (8 * i)) & 0xFF
        parity |= (bin(byte).count("1") & 1) << i
    return parity


# VECTOR FILES

GENERATOR = "model/reference/turbanshell_ll_reference.py"


def _hex(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def _banner(handle, what):
    handle.write("# generated by {}, do not edit: {}\n".format(GENERATOR, what))


def crc_payloads(rng):
    payloads = [0, (1 << PAYLOAD_BITS) - 1]
    payloads += [1 << i for i in (0, 1, 15, 16, 63, 64, 255, 256, 510, 511)]
    payloads += [((1 << LANE_BITS) - 1) << (LANE_BITS * lane) for lane in range(LANES)]
    payloads += [rng.getrandbits(PAYLOAD_BITS) for _ in range(40)]
    return payloads


def write_crc_vectors(path, rng):
    with open(path, "w") as handle:
        _banner(handle, "CRC-16 of 512-bit payloads (payload, crc)")
        for payload in crc_payloads(rng):
            handle.write("crc {} {}\n".format(_hex(payload, PAYLOAD_BITS), _hex(crc16(payload), 16)))


def write_flit_vectors(path, rng):
    with open(path, "w") as handle:
        _banner(handle, "control and protocol flit images, message layouts")

        controls = [
            (CTL_LLCRD, 0, 0, 0, 0, 0),
            (CTL_LLCRD, 255, 15, 15, 0, 0),
            (CTL_LLCRD, 17, 4, 3, 0, 0),
            (CTL_RETRY_REQ, 0, 0, 0, 0x00, 0),
            (CTL_RETRY_REQ, 0, 0, 0, 0xA5, 3),
            (CTL_RETRY_REQ, 0, 0, 0, 0xFF, 0xFF),
            (CTL_RETRY_ACK, 0, 0, 0, 0x00, 1),
            (CTL_RETRY_ACK, 0, 0, 0, 0x7E, 0),
            (CTL_RETRY_FRAME, 0, 0, 0, 0, 0),
            (CTL_INIT_PARAM, 0, 0, 0, INIT_VERSION, 0),
        ]
        for _ in range(6):
            controls.append((CTL_LLCRD, rng.getrandbits(8), rng.getrandbits(4), rng.getrandbits(4), 0, 0))
            controls.append((CTL_RETRY_REQ, 0, 0, 0, rng.getrandbits(8), rng.getrandbits(8)))
            controls.append((CTL_RETRY_ACK, 0, 0, 0, rng.getrandbits(8), rng.getrandbits(1)))
        for ctl, ack, crd0, crd1, field_a, field_b in controls:
            image = control_flit(ctl, ack, crd0, crd1, field_a, field_b)
            handle.write("control {:x} {:02x} {:x} {:x} {:02x} {:02x} {}\n".format(
                ctl, ack, crd0, crd1, field_a, field_b, _hex(image, FLIT_BITS)))

        image = control_flit(CTL_RETRY_FRAME, invert=True)
        handle.write("frame_inverted {}\n".format(_hex(image, FLIT_BITS)))

        for _ in range(24):
            fmts = [rng.choice((FMT_EMPTY, FMT_M2S_REQ, FMT_M2S_RWD, FMT_S2M_NDR, FMT_S2M_DRS))]
            fmts += [rng.choice((FMT_EMPTY, FMT_M2S_REQ, FMT_M2S_RWD, FMT_S2M_NDR, FMT_S2M_DRS, FMT_DATA)) for _ in range(3)]
            areas = [rng.getrandbits(SLOT0_AREA_BITS)] + [rng.getrandbits(SLOT_BITS) for _ in range(3)]
            ack, crd0, crd1 = rng.getrandbits(8), rng.getrandbits(4), rng.getrandbits(4)
            image = protocol_flit(ack, crd0, crd1, fmts, areas)
            handle.write("protocol {:02x} {:x} {:x} {:x} {:x} {:x} {:x} {} {} {} {} {}\n".format(
                ack, crd0, crd1, *fmts, _hex(areas[0], SLOT0_AREA_BITS),
                *[_hex(area, SLOT_BITS) for area in areas[1:]], _hex(image, FLIT_BITS)))

        for _ in range(8):
            fields = [rng.getrandbits(width) for width in (4, 3, 2, 2, 16, 46, 4, 2)]
            handle.write("m2s_req {} {}\n".format(" ".join("{:x}".format(f) for f in fields), _hex(m2s_req(*fields), 79)))
            fields.append(rng.getrandbits(1))
            handle.write("m2s_rwd {} {}\n".format(" ".join("{:x}".format(f) for f in fields), _hex(m2s_rwd(*fields), 80)))
            fields = [rng.getrandbits(width) for width in (3, 2, 2, 16, 4, 2)]
            handle.write("s2m_ndr {} {}\n".format(" ".join("{:x}".format(f) for f in fields), _hex(s2m_ndr(*fields), 29)))
            fields = [rng.getrandbits(width) for width in (3, 2, 2, 16, 1, 4, 2)]
            handle.write("s2m_drs {} {}\n".format(" ".join("{:x}".format(f) for f in fields), _hex(s2m_drs(*fields), 30)))


def write_window_vectors(path, rng):
    cases = []
    for outstanding in (0, 1, 2, 253, 254, 255):
        for oldest in (0, 1, 128, 254, 255):
            wr_ptr = (oldest + outstanding) % SEQUENCE_SPACE
            for eseq in {oldest, wr_ptr, (wr_ptr + 1) % 256, (oldest - 1) % 256, (oldest + outstanding // 2) % 256}:
                cases.append((wr_ptr, oldest, eseq))
    for _ in range(64):
        oldest = rng.getrandbits(8)
        wr_ptr = (oldest + rng.randrange(MAX_UNACKED + 1)) % SEQUENCE_SPACE
        cases.append((wr_ptr, oldest, rng.getrandbits(8)))
    with open(path, "w") as handle:
        _banner(handle, "RETRY.Req window rule (wr_ptr, oldest, eseq, in_window, empty, replay_count)")
        for wr_ptr, oldest, eseq in cases:
            in_window, empty, count = retry_window(wr_ptr, oldest, eseq)
            handle.write("window {:02x} {:02x} {:02x} {:x} {:x} {:02x}\n".format(
                wr_ptr, oldest, eseq, int(in_window), int(empty), count))


def write_retry_rules(path):
    with open(path, "w") as handle:
        _banner(handle, "retry sequence and latency rules (name, value)")
        for name, value in (("retry_frames", RETRY_FRAMES),
                            ("max_unacked", MAX_UNACKED),
                            ("max_unacked_protocol", MAX_UNACKED_PROTOCOL),
                            ("max_unacked_llcrd", MAX_UNACKED_LLCRD),
                            ("first_replay_cycle", FIRST_REPLAY_CYCLE),
                            ("retry_latency_limit", RETRY_LATENCY_LIMIT),
                            ("tx_stop_level", TX_STOP_LEVEL),
                            ("init_version", INIT_VERSION)):
            handle.write("rule {} {:x}\n".format(name, value))


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(0x7E5A)
    write_crc_vectors(os.path.join(directory, "crc_vectors.txt"), rng)
    write_flit_vectors(os.path.join(directory, "flit_vectors.txt"), rng)
    write_window_vectors(os.path.join(directory, "window_vectors.txt"), rng)
    write_retry_rules(os.path.join(directory, "retry_rules.txt"))


if __name__ == "__main__":
    generate(sys.argv[1] if len(sys.argv) > 1 else "tests/cases")
