"""SHUFFLE-TXS reference model checks"""

import os
import subprocess
import sys
from collections import defaultdict

import pytest

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL_DIR)

import gen_cases  # noqa: E402
import txs_arith as arith  # noqa: E402
from txs_model import Model, TimingDependent  # noqa: E402

CFG = arith.cfg_from_registers()


def opened(isn=1000, rwnd=1024, end=None):
    cb = arith.doorbell_update(arith.closed_cb(), {"op": 1, "value": isn, "rwnd": rwnd}, 0, 0, CFG)
    if end is not None:
        cb = arith.doorbell_update(cb, {"op": 0, "value": end}, 0, 0, CFG)
    return cb


def ack(number, acked=0, rwnd=1024, dups=0, rto=0, rtt=0):
    return {"ack": number, "acked": acked, "dups": dups, "rto": rto, "rwnd": rwnd, "rtt": rtt}


# Serial numbers and layout

def test_serial_after():
    assert arith.serial_after(1, 0)
    assert not arith.serial_after(0, 1)
    assert not arith.serial_after(5, 5)
    assert arith.serial_after(0, 0xFFFFFFFF)
    assert not arith.serial_after(0x80000000, 0)
    assert arith.serial_after(0x7FFFFFFF, 0)
    assert arith.serial_after(3, 0xFFFE, bits=16)


def test_control_block_layout():
    cb = arith.closed_cb()
    cb.update(snd_una=0x11111111, edge=0x44444444, state=2, dupacks=3, cwnd=0x1234,
              ssthresh=0xFFFF, epoch=0xABC, next_send=0xBEEF, recover=0x123456)
    word0, word1 = arith.pack_cb(cb)
    assert word0 == 0x44444444 << 96 | 0x11111111
    assert (word1 >> 4) & 0xFFFF == 0x1234
    assert word1 & 0xF == 0xE
    assert word1 >> 104 == 0x123456
    assert (word1 >> 88) & 0xFFFF == 0xBEEF
    assert arith.unpack_cb(word0, word1) == cb
    assert arith.pack_cb(arith.closed_cb()) == (0, 0)


def test_configuration():
    assert CFG["mss_u2"] == 46
    assert CFG["burst"] == 8192 and CFG["init_cwnd"] == 228
    assert arith.cfg_from_registers({"MSS": 1000})["mss_u2"] == 32
    assert arith.cfg_from_registers({0x010: 64})["mss_u2"] == 2
    assert arith.cfg_from_registers({"MSS": 65})["mss_u2"] == 4
    word = arith.pack_cfg(CFG)
    assert word & 0xFFFF == 228
    assert word >> 80 == 46
    assert word < (1 << arith.CFG_WIDTH)
    assert arith.unpack_cfg(word) == {name: value for name, value in CFG.items() if name != "mss"}


# Tables and roots

def test_root_table_corners():
    assert arith.ROOT[0][0] == 256
    assert arith.ROOT[1][0] == 322
    assert arith.ROOT[2][0] == 406
    assert arith.ROOT[0][61] == 320
    assert arith.ROOT[1][44] == 384


def test_root_table_is_floor_of_cube_root():
    for r in range(3):
        for m in range(64):
            y = arith.ROOT[r][m]
            bound = 256 ** 3 * (64 + m) * 2 ** r
            assert y ** 3 * 64 <= bound < (y + 1) ** 3 * 64, (r, m, y)


def test_reciprocal_table():
    assert arith.RECIP[0] == 4096
    assert arith.RECIP[7] == 3692
    assert arith.RECIP[63] == 2064


def test_cubic_k():
    assert arith.cubic_k(0, 640) == 0
    assert arith.cubic_k(1, 1) == 1
    assert arith.cubic_k(27, 1) == 3
    assert arith.cubic_k(100, 640) == 40
    # Mantissa truncation gives 1620 where the exact root is 1625.5
    assert arith.cubic_k(0xFFFF, 0xFFFF) == 1620


def test_cubic_target():
    epoch = 5
    assert arith.cubic_target(300, 1000, 0, 10, 1 << 20, 410) == 300
    assert arith.cubic_target(300, 1000, epoch, 10, (epoch + 20) << 10, 410) == 1000
    assert arith.cubic_target(300, 1000, epoch, 0, (epoch + 1000) << 10, 410) == 1095
    assert arith.cubic_target(300, 1000, epoch, 1000, epoch << 10, 410) == 904
    assert arith.cubic_target(300, 10, epoch, 4095, epoch << 10, 0xFFFF) == 0
    assert arith.cubic_target(300, 0xFF00, epoch, 0, (epoch + 4095) << 10, 0xFFFF) == 0xFFFF


def test_pacing_gap():
    assert arith.pacing_gap(8192, 0, 228, 20) == 0
    assert arith.pacing_gap(8192, 100, 228, 20) == 360
    assert arith.pacing_slots(8192, 100, 228, 20) == 15
    assert arith.pacing_gap(1000, 64, 1, 16) == 8000
    assert arith.pacing_slots(0xFFFF, 0xFFF, 1, 1) == 1023
    assert arith.advance_next_send(10, 20, 3) == 23
    assert arith.advance_next_send(0xFFFF, 20, 3) == 23
    assert arith.advance_next_send(0xFFFE, 0xFFF0, 3) == 1


# Updates

def test_open_and_append():
    cb = opened(isn=0xFFFFFF00, rwnd=4)
    assert cb["state"] == arith.OPEN
    assert cb["snd_una"] == cb["snd_nxt"] == cb["data_end"] == 0xFFFFFF00
    assert cb["edge"] == 0x00000300
    assert cb["cwnd"] == 228 and cb["ssthresh"] == 0xFFFF and cb["epoch"] == 0
    cb = arith.doorbell_update(cb, {"op": 0, "value": 0x100}, 0, 0, CFG)
    assert cb["data_end"] == 0x100
    stale = arith.doorbell_update(cb, {"op": 0, "value": 0xFFFFFFF0}, 0, 0, CFG)
    assert stale["data_end"] == 0x100
    assert arith.doorbell_update(cb, {"op": 2, "value": 0}, 0, 0, CFG) == arith.closed_cb()


def test_slow_start_growth():
    cb = opened(end=1000 + 100000)
    assert arith.ack_update(cb, ack(2000, 1000), 0, 0, CFG)["cwnd"] == 228 + 15
    assert arith.ack_update(cb, ack(2000, 8192), 0, 0, CFG)["cwnd"] == 228 + 46


def test_ack_sequence_and_edge():
    cb = opened(end=1000 + 100000)
    cb["snd_nxt"] = 9000
    moved = arith.ack_update(cb, ack(5000, 4000, rwnd=10), 0, 0, CFG)
    assert moved["snd_una"] == 5000 and moved["snd_nxt"] == 9000
    assert moved["edge"] == 5000 + 2560
    past = arith.ack_update(cb, ack(12000, 11000), 0, 0, CFG)
    assert past["snd_una"] == past["snd_nxt"] == 12000
    old = arith.ack_update(moved, ack(4000, rwnd=1), 0, 0, CFG)
    assert old["edge"] == moved["edge"]
    closed = arith.closed_cb()
    assert arith.ack_update(closed, ack(5000, 4000), 0, 0, CFG) == closed


def test_fast_retransmit():
    cb = opened(end=1000 + 100000)
    cb.update(snd_una=3920, snd_nxt=21392, cwnd=273)
    for count in (1, 2):
        cb = arith.ack_update(cb, ack(3920, dups=1), 3 << 10, 0, CFG)
        assert cb["dupacks"] == count and cb["state"] == arith.OPEN
    cb = arith.ack_update(cb, ack(3920, dups=1), 3 << 10, 0, CFG)
    assert cb["state"] == arith.RECOVERY
    assert cb["w_max"] == 273
    assert cb["ssthresh"] == cb["cwnd"] == 190
    assert cb["snd_nxt"] == 3920 and cb["recover"] == 21392 and cb["dupacks"] == 0
    assert cb["epoch"] == 3
    assert cb["k"] == arith.cubic_k(83, 640) == 37


def test_merged_duplicates_fire_once():
    cb = opened(end=1000 + 100000)
    cb["snd_nxt"] = 5000
    merged = ack(1000, dups=1)
    for _ in range(2):
        merged = arith.merge_acks(merged, ack(1000, dups=1))
    assert merged["dups"] == 3
    cb = arith.ack_update(cb, merged, 0, 0, CFG)
    assert cb["state"] == arith.RECOVERY and cb["epoch"] == 1


def test_rto_and_floor():
    cb = opened(end=1000 + 100000)
    cb.update(snd_nxt=2000, cwnd=50)
    reduced = arith.ack_update(cb, ack(1000, rto=1), 0, 0, CFG)
    assert reduced["cwnd"] == reduced["ssthresh"] == 46
    assert reduced["k"] == arith.cubic_k(4, 640) == 13
    floored = arith.ack_update(dict(cb, cwnd=40), ack(1000, rto=1), 0, 0, CFG)
    assert floored["cwnd"] == 46 and floored["w_max"] == 40 and floored["k"] == 0


def test_recovery_exit():
    cb = opened(end=1000 + 100000)
    cb.update(state=arith.RECOVERY, snd_una=1000, snd_nxt=5000, recover=9000, cwnd=100, ssthresh=100)
    partial = arith.ack_update(cb, ack(4000, 3000), 0, 0, CFG)
    assert partial["state"] == arith.RECOVERY and partial["cwnd"] == 100
    done = arith.ack_update(cb, ack(9000, 8000), 0, 0, CFG)
    assert done["state"] == arith.OPEN and done["cwnd"] == 100


def test_srtt():
    cb = opened()
    cb = arith.ack_update(cb, ack(1000, rtt=10), 0, 0, CFG)
    assert cb["srtt"] == 80
    cb = arith.ack_update(cb, ack(1000, rtt=20), 0, 0, CFG)
    assert cb["srtt"] == 80 - 10 + 20


def test_scan_hit_and_rewind():
    cb = opened(end=1000 + 20000)
    cb, cand = arith.scan_hit(cb, 0, 0, CFG)
    assert cand == {"seq": 1000, "len": 8192, "edge": 1000 + 262144}
    cb, cand = arith.scan_hit(cb, 0, 0, CFG)
    assert cand["len"] == 6400 and not arith.eligible(cb)
    waiting = dict(cb, next_send=5)
    assert arith.scan_hit(waiting, 0, 4, CFG) == (waiting, None)

    issued, cmpl = arith.gate(cand, 1000 + 10000)
    assert issued == 1808 and cmpl["short"] == 1
    rewound = arith.rewind(cb, cmpl)
    assert rewound["snd_nxt"] == 1000 + 10000
    assert arith.rewind(dict(cb, snd_nxt=1000), cmpl)["snd_nxt"] == 1000


def test_scan_hit_paced():
    cb = opened(end=1000 + 20000)
    cb.update(srtt=100, next_send=7)
    cb, cand = arith.scan_hit(cb, 0, 10, CFG)
    assert cand["len"] == 8192 and cb["next_send"] == 10 + 15


# Transaction-level model

def test_model_refuses_rtt_samples():
    model = Model()
    model.open(1, 0, 1024)
    model.append(1, 50000)
    model.quiesce()
    model.ack(1, 8192, 8192, 1024)
    model.ack(1, 8192, 0, 1024, rtt=3)
    with pytest.raises(TimingDependent):
        model.quiesce()


def test_model_refuses_merge_sensitive_phase():
    model = Model()
    model.open(1, 0, 4096)
    model.append(1, 500000)
    model.quiesce()
    model.ack(1, 4096, 4096, 4096)
    model.ack(1, 8192, 4096, 4096)
    with pytest.raises(TimingDependent):
        model.quiesce()


def test_cases_generate(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"),
                             "--out", str(tmp_path)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    names = sorted(path.name for path in tmp_path.iterdir())
    assert len(names) == len(gen_cases.CASES)
    for name in names:
        lines = (tmp_path / name).read_text().splitlines()
        assert lines[0].startswith("//") and "model/gen_cases.py" in lines[0]
        assert all(len(line) == 34 and int(line, 16) >= 0 for line in lines[1:])
        assert lines[-1] == "00" * 17
        assert lines[-2][:2] == "07"


@pytest.mark.parametrize("build", [gen_cases.window_shrink, gen_cases.rewind_reinsert])
def test_every_byte_once(build):
    case = build()
    covered = defaultdict(list)
    for phase in case.model.phases:
        for conn, seq, length in phase:
            covered[conn].append((seq, length))
    assert covered
    for conn, pieces in covered.items():
        pieces.sort()
        cb = case.model.cb(conn)
        position = pieces[0][0]
        for seq, length in pieces:
            assert seq == position, (conn, pieces)
            position += length
        assert position == cb["data_end"]
