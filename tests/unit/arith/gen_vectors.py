#!/usr/bin/env python3
"""Vectors of the window-arithmetic testbench"""

import argparse
import os
import random
import sys

ROOT_DIR = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT_DIR, "model"))

import txs_arith as arith  # noqa: E402

KIND_ACK = 0
KIND_DOORBELL = 1
KIND_SCAN = 2

LINE_BITS = 848
MASK16 = arith.MASK16
MASK24 = arith.MASK24
MASK32 = arith.MASK32


# Random fields

class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, width):
        return self.random.getrandbits(width)

    def pick(self, values):
        return self.random.choice(values)

    def chance(self, probability):
        return self.random.random() < probability

    def between(self, low, high):
        return self.random.randint(low, high)

    def sequence(self):
        # Bias toward the wrap of the 32-bit sequence space
        if self.chance(0.25):
            return (MASK32 - self.between(0, 1 << 20) + 1) & MASK32
        return self.bits(32)

    def window(self):
        return self.pick((0, 1, 2, self.between(0, 64), self.between(0, 4096), self.bits(16), MASK16, MASK16 - 1))

    def cfg(self):
        if self.chance(0.5):
            cfg = arith.cfg_from_registers()
        else:
            mss = self.between(1, (1 << 14) - 1)
            cfg = {
                "mss": mss,
                "init_cwnd": self.window(),
                "cubic_c": self.pick((0, 1, 410, self.bits(16), MASK16)),
                "beta": self.pick((0, 128, 179, 255, self.bits(8))),
                "cubic_kf": self.pick((0, 1, 640, self.bits(16), MASK16)),
                "gain": self.pick((0, 1, 16, 20, 255, self.bits(8))),
                "burst": self.pick((0, 1, 1460, 8192, self.bits(16), MASK16)),
                "mss_u2": (2 * arith.mss_units(mss)) & MASK16,
            }
            if self.chance(0.1):
                cfg["mss_u2"] = self.bits(16)
        return cfg

    def cb(self, state=None):
        """A control block with snd_una <= snd_nxt <= data_end and an edge nearby."""
        una = self.sequence()
        nxt = (una + self.pick((0, 0, self.between(1, 1 << 12), self.between(1, 1 << 20)))) & MASK32
        data_end = (nxt + self.pick((0, self.between(1, 1 << 12), self.between(1, 1 << 22)))) & MASK32
        edge = (una + self.pick((0, self.between(1, 1 << 16), self.between(1, 1 << 24), -self.between(1, 1 << 12)))) & MASK32
        cwnd = self.window()
        cb = {
            "snd_una": una,
            "snd_nxt": nxt,
            "data_end": data_end,
            "edge": edge,
            "state": self.pick((0, 1, 1, 1, 2, 2)) if state is None else state,
            "dupacks": self.between(0, 3),
            "cwnd": cwnd,
            "ssthresh": self.pick((MASK16, self.window(), cwnd, (cwnd + 1) & MASK16)),
            "w_max": self.window(),
            "epoch": self.pick((0, 1, self.bits(12))),
            "k": self.pick((0, self.bits(12), self.between(0, 64))),
            "srtt": self.pick((0, 1, self.bits(12), 0xFFF, self.between(1, 256))),
            "next_send": self.bits(16),
            "recover": (nxt + self.pick((0, -1, 1, self.between(-4096, 4096)))) & MASK24,
        }
        return cb

    def any_cb(self):
        """A control block of random bits, reachable or not."""
        cb = arith.unpack_cb(self.bits(128), self.bits(128))
        cb["state"] = self.pick((0, 1, 2))
        return cb


class Writer:
    def __init__(self):
        self.lines = []
        self.counts = [0, 0, 0, 0]
        self.sends = 0
        self.eligible = 0

    # One line per update, low bit first: kind 1:0, conn 10:2, word0 138:11,
    # word1 266:139, event 362:267, now 394:363, slot_now 410:395, cfg 506:411,
    # expected word0 634:507, word1 762:635, cand_valid 763, cand 843:764
    # ({edge, seq, len}) and eligible 844. The first line holds the count.
    def add(self, kind, conn, cb_in, event, now, slot_now, cfg, cb_out, cand):
        word0, word1 = arith.pack_cb(cb_in)
        out0, out1 = arith.pack_cb(cb_out)
        eligible = int(arith.eligible(cb_out))
        cand_word = 0
        if cand is not None:
            cand_word = (cand["edge"] << 48) | (cand["seq"] << 16) | cand["len"]
            self.sends += 1
        fields = (
            (kind, 2), (conn, 9), (word0, 128), (word1, 128), (event, 96),
            (now, 32), (slot_now, 16), (arith.pack_cfg(cfg), arith.CFG_WIDTH),
            (out0, 128), (out1, 128), (int(cand is not None), 1), (cand_word, 80), (eligible, 1),
        )
        line = 0
        shift = 0
        for value, width in fields:
            assert 0 <= value < (1 << width)
            line |= value << shift
            shift += width
        self.lines.append(line)
        self.counts[kind] += 1
        self.eligible += eligible

    def write(self, path):
        digits = LINE_BITS // 4
        with open(path, "w") as handle:
            handle.write("%0*x\n" % (digits, len(self.lines)))
            for line in self.lines:
                handle.write("%0*x\n" % (digits, line))


# ACK updates

def ack_case(src, writer, mode):
    cfg = src.cfg()
    cb = src.cb(state=arith.OPEN if mode not in ("closed", "recovery", "random") else None)
    now = src.bits(32)
    slot_now = src.bits(16)
    ack = {
        "ack": cb["snd_una"],
        "acked": src.pick((0, src.between(1, 1 << 16), src.bits(24), MASK24)),
        "dups": 0,
        "rto": 0,
        "rwnd": src.window(),
        "rtt": src.pick((0, 0, 1, src.bits(8), 0xFF)),
    }

    # Place the ACK against snd_una and snd_nxt
    placement = src.pick(("dup", "dup", "inside", "at_nxt", "past_nxt", "before", "far"))
    if placement == "inside":
        span = (cb["snd_nxt"] - cb["snd_una"]) & MASK32
        ack["ack"] = (cb["snd_una"] + src.between(1, max(span, 1))) & MASK32
    elif placement == "at_nxt":
        ack["ack"] = cb["snd_nxt"]
    elif placement == "past_nxt":
        ack["ack"] = (cb["snd_nxt"] + src.between(1, 1 << 20)) & MASK32
    elif placement == "before":
        ack["ack"] = (cb["snd_una"] - src.between(1, 1 << 20)) & MASK32
    elif placement == "far":
        ack["ack"] = (cb["snd_una"] + src.pick((1 << 31, (1 << 31) - 1, (1 << 31) + 1))) & MASK32

    if mode == "rto":
        ack["rto"] = 1
        cb["state"] = src.pick((arith.OPEN, arith.RECOVERY, 3))
    elif mode == "three_dups":
        ack["ack"] = cb["snd_una"]
        cb["dupacks"] = src.between(0, 3)
        ack["dups"] = src.pick((src.between(0, 3), 3 - cb["dupacks"], 3))
        ack["acked"] = 0
    elif mode == "recovery":
        cb["state"] = arith.RECOVERY
        cb["recover"] = (cb["snd_una"] + src.between(-64, 1 << 12)) & MASK24
        if src.chance(0.5):
            ack["ack"] = (cb["snd_una"] + src.between(0, 1 << 13)) & MASK32
        ack["rto"] = int(src.chance(0.1))
    elif mode == "slow_start":
        cb["cwnd"] = src.pick((0, 1, src.bits(16), MASK16 - 1, MASK16))
        cb["ssthresh"] = src.pick((MASK16, (cb["cwnd"] + src.between(1, 4096)) & MASK16))
    elif mode == "avoid":
        # CUBIC before and after K, with the target below cwnd, inside the cap and above it
        cb["ssthresh"] = src.pick((0, cb["cwnd"], src.bits(16) & cb["cwnd"]))
        cb["epoch"] = src.pick((0, 1, src.bits(12), src.bits(12)))
        cb["k"] = src.pick((0, src.between(0, 200), src.bits(12)))
        ack["acked"] = src.pick((0, 64, src.between(0, 1 << 14), src.between(0, 1 << 20), src.bits(24), MASK24))
        units = min(ack["acked"] >> 6, MASK16)
        cb["w_max"] = src.pick((
            cb["cwnd"], src.bits(16), MASK16, 0,
            (cb["cwnd"] + src.between(0, 512)) & MASK16,
            min(cb["cwnd"] + src.between(1, max(units, 1)), MASK16),
        ))
        near = src.pick((0, 1, -1, src.between(-40, 40), src.between(-300, 300), src.bits(12)))
        elapsed = (cb["k"] + near) % 4096
        now_high = (cb["epoch"] + elapsed) % 4096
        now = (src.bits(10) << 22) | (now_high << 10) | src.bits(10)
        ack["ack"] = (cb["snd_una"] + src.pick((0, src.between(1, 1 << 16)))) & MASK32
        if src.chance(0.1):
            cb["cwnd"] = 0
            cb["ssthresh"] = 0
    elif mode == "wrap":
        cb["snd_una"] = (MASK32 - src.between(0, 4096)) & MASK32
        cb["snd_nxt"] = (cb["snd_una"] + src.between(0, 8192)) & MASK32
        cb["data_end"] = (cb["snd_nxt"] + src.between(0, 8192)) & MASK32
        ack["ack"] = (cb["snd_una"] + src.between(0, 8192)) & MASK32
    elif mode == "closed":
        cb["state"] = arith.CLOSED
        if src.chance(0.5):
            cb = arith.closed_cb()
        ack["rto"] = int(src.chance(0.3))
    elif mode == "shrink":
        ack["ack"] = cb["snd_una"]
        ack["rwnd"] = src.pick((0, 1, src.between(0, 16)))
    elif mode == "random":
        cb = src.any_cb()
        ack = {
            "ack": src.bits(32), "acked": src.bits(24), "dups": src.bits(2),
            "rto": src.bits(1), "rwnd": src.bits(16), "rtt": src.bits(8),
        }
        now = src.bits(32)

    if mode != "random" and src.chance(0.05):
        cb["srtt"] = 0xFFF
        ack["rtt"] = 0xFF

    out = arith.ack_update(cb, ack, now, slot_now, cfg)
    writer.add(KIND_ACK, src.bits(9), cb, arith.pack_ack_event(ack), now, slot_now, cfg, out, None)


# Doorbells

def doorbell_case(src, writer, mode):
    cfg = src.cfg()
    cb = src.any_cb() if mode == "random" else src.cb()
    now = src.bits(32)
    slot_now = src.bits(16)
    db = {"op": 0, "value": 0, "rwnd": src.window()}
    if mode == "open":
        db["op"] = arith.OP_OPEN
        db["value"] = src.sequence()
    elif mode == "close":
        db["op"] = arith.OP_CLOSE
        db["value"] = src.bits(32)
    elif mode == "append":
        db["op"] = arith.OP_APPEND
        offset = src.pick((0, 1, -1, src.between(1, 1 << 20), -src.between(1, 1 << 20), 1 << 31, (1 << 31) - 1))
        db["value"] = (cb["data_end"] + offset) & MASK32
    elif mode == "other":
        db["op"] = src.between(3, 15)
        db["value"] = src.bits(32)
    else:
        db["op"] = src.bits(4)
        db["value"] = src.bits(32)
        db["rwnd"] = src.bits(16)
    out = arith.doorbell_update(cb, db, now, slot_now, cfg)
    event = arith.pack_doorbell_event(db) | (src.bits(44) << 52 if mode == "random" else 0)
    writer.add(KIND_DOORBELL, src.bits(9), cb, event, now, slot_now, cfg, out, None)


# Scan hits

def scan_case(src, writer, mode):
    cfg = src.cfg()
    cb = src.cb(state=src.pick((1, 1, 1, 1, 2, 2, 0)))
    now = src.bits(32)
    slot_now = src.bits(16)

    # Send now unless a case waits on the lap count
    cb["next_send"] = (slot_now - src.pick((0, 0, 1, src.between(0, 1 << 15)))) & MASK16
    if mode == "lap_wait":
        cb["next_send"] = (slot_now + src.pick((1, src.between(1, (1 << 15) - 1), (1 << 15) - 1, 1 << 15))) & MASK16
    elif mode == "limited":
        # Let each of cwnd, edge and data end be the least
        base = cb["snd_nxt"]
        cb["cwnd"] = src.pick((0, 1, src.between(1, 2048), src.bits(16)))
        cb["snd_una"] = (base - src.pick((0, src.between(0, 1 << 16)))) & MASK32
        cb["edge"] = (base + src.pick((0, -1, 1, src.between(-4096, 1 << 17)))) & MASK32
        cb["data_end"] = (base + src.pick((0, -1, 1, src.between(-4096, 1 << 17)))) & MASK32
    elif mode == "burst":
        room = src.pick((cfg["burst"], cfg["burst"] + 1, max(cfg["burst"] - 1, 0), src.bits(16)))
        cb["snd_una"] = cb["snd_nxt"]
        cb["cwnd"] = MASK16
        cb["edge"] = (cb["snd_nxt"] + room) & MASK32
        cb["data_end"] = (cb["snd_nxt"] + room + src.pick((0, 1, 100000))) & MASK32
    elif mode == "pacing":
        # Gaps from none to the 1,023-slot limit
        cfg["gain"] = src.pick((0, 1, 16, 20, src.bits(8), 255))
        cfg["burst"] = src.pick((MASK16, 8192, src.bits(16)))
        cb["srtt"] = src.pick((0, 1, src.bits(12), 0xFFF))
        cb["cwnd"] = src.pick((0, 1, 2, src.bits(16), MASK16))
        cb["snd_una"] = cb["snd_nxt"]
        span = src.pick((src.between(1, 1 << 16), 1 << 20))
        cb["edge"] = (cb["snd_nxt"] + span) & MASK32
        cb["data_end"] = (cb["snd_nxt"] + span) & MASK32
    elif mode == "wrap":
        cb["snd_nxt"] = (MASK32 - src.between(0, 4096)) & MASK32
        cb["snd_una"] = (cb["snd_nxt"] - src.between(0, 4096)) & MASK32
        cb["edge"] = (cb["snd_nxt"] + src.between(-100, 20000)) & MASK32
        cb["data_end"] = (cb["snd_nxt"] + src.between(-100, 20000)) & MASK32
    elif mode == "random":
        cb = src.any_cb()
        now = src.bits(32)
    out, cand = arith.scan_hit(cb, now, slot_now, cfg)
    event = src.bits(96)
    writer.add(KIND_SCAN, src.bits(9), cb, event, now, slot_now, cfg, out, cand)


ACK_MODES = (
    "rto", "three_dups", "three_dups", "recovery", "slow_start", "avoid", "avoid", "avoid",
    "wrap", "closed", "shrink", "random", "plain",
)
DOORBELL_MODES = ("open", "close", "append", "append", "other", "random")
SCAN_MODES = ("plain", "lap_wait", "limited", "limited", "burst", "pacing", "pacing", "wrap", "random")


def main():
    parser = argparse.ArgumentParser(description="Write the window-arithmetic vectors.")
    parser.add_argument("--out", default=os.path.join(ROOT_DIR, "tests", "cases", "arith_vectors.hex"))
    parser.add_argument("--per-kind", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    src = Source(args.seed)
    writer = Writer()
    for index in range(args.per_kind):
        ack_case(src, writer, ACK_MODES[index % len(ACK_MODES)])
        doorbell_case(src, writer, DOORBELL_MODES[index % len(DOORBELL_MODES)])
        scan_case(src, writer, SCAN_MODES[index % len(SCAN_MODES)])
        if (index + 1) % 500 == 0:
            print("gen_vectors: %d of %d per kind" % (index + 1, args.per_kind))

    writer.write(args.out)
    print("gen_vectors: %d vectors (ACK %d, doorbell %d, scan %d), %d sends, %d eligible, in %s" % (
        len(writer.lines), *writer.counts[:3], writer.sends, writer.eligible, os.path.relpath(args.out)))


if __name__ == "__main__":
    main()
